module dve_reset_bridge (
  input  logic clk,
  input  logic rst_n,
  output logic main_flush,
  output logic main_cancel,
  output logic main_clear,
  input  logic aclk,
  input  logic arst_n,
  input  logic fabric_drained,
  input  logic main_cleared,
  output logic fabric_hold,
  output logic fabric_clear
);

  typedef enum logic [1:0] {
    REQUEST = 2'd0,
    RELEASE = 2'd1,
    RUN     = 2'd2,
    RESTART = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  state_t state_reset;
  logic   request;
  logic   request_seen;
  logic   alarm;
  logic   acknowledge;
  logic   alarm_seen;
  logic   acknowledge_seen;
  logic   request_held;

  // main side. The flush is a register of its own rather than a decode of
  // the state, because it fans out to the whole fill path.
  // A fabric reset shows up as the alarm; the main side then cancels its
  // outstanding work and runs the same request/acknowledge round as after
  // its own reset.
  assign request = (state == REQUEST);

  always_comb begin
    state_next = state;
    case (state)
      REQUEST: begin
        if (acknowledge_seen) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge_seen) begin
          state_next = RUN;
        end
      end
      RESTART: begin
        if (!acknowledge_seen) begin
          state_next = REQUEST;
        end
      end
      default: begin
        if (alarm_seen) begin
          state_next = REQUEST;
        end
      end
    endcase
  end

  // A reset that finds the acknowledge still seen after RELEASE waits in
  // RESTART for it to fall before it requests again. A request raised at
  // once would pass through RELEASE to RUN on the old acknowledge, while the
  // fabric side clears its pointers for the new request.
  always_comb begin
    state_reset = REQUEST;
    if ((state == RELEASE || state == RESTART) && acknowledge_seen) begin
      state_reset = RESTART;
    end
  end

  // The main side clears its FIFO pointers in RELEASE, where the
  // acknowledge shows the fabric side stopped. That side keeps the
  // acknowledge until it sees them at zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= state_reset;
      main_flush <= 1'b1;
      main_cancel <= 1'b0;
      main_clear <= 1'b0;
    end else begin
      state <= state_next;
      main_flush <= (state_next != RUN);
      main_cancel <= (state == RUN) && alarm_seen;
      main_clear <= (state_next == RELEASE);
    end
  end

  dve_sync #(
    .WIDTH(2)
  ) u_to_main (
    .clk(clk),
    .d  ({alarm, acknowledge}),
    .q  ({alarm_seen, acknowledge_seen})
  );

  // Fabric side. Its own reset only holds it and raises the alarm. Its FIFO
  // pointers are cleared while the request shows the main side stopped, and
  // the acknowledge rises only once they are at zero, and no earlier than
  // the second edge that sees the request. The main side's pointers last
  // move at the edge that raises the request, so by the time the fabric
  // side sees the request fall after its acknowledge, their synchronizers
  // show where they stopped, and zero there means cleared.
  dve_sync #(
    .WIDTH(1)
  ) u_to_fabric (
    .clk(aclk),
    .d  (request),
    .q  (request_seen)
  );

  always_ff @(posedge aclk) begin
    request_held <= request_seen;
  end

  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      alarm <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      if (request_seen) begin
        alarm <= 1'b0;
      end
      acknowledge <= request_seen ? (acknowledge || (request_held && fabric_drained)) : (acknowledge && !main_cleared);
    end
  end

  assign fabric_hold = alarm || request_seen || acknowledge;
  assign fabric_clear = request_seen;

endmodule
