module dve_reset_bridge (
  input  logic clk,
  input  logic rst_n,
  output logic main_flush,
  output logic main_cancel,
  input  logic aclk,
  input  logic arst_n,
  input  logic fabric_drained,
  output logic fabric_hold
);

  typedef enum logic [1:0] {
    REQUEST = 2'd0,
    RELEASE = 2'd1,
    RUN     = 2'd2
  } state_t;

  state_t state;
  state_t state_next;
  logic   request;
  logic   request_seen;
  logic   alarm;
  logic   acknowledge;
  logic   alarm_seen;
  logic   acknowledge_seen;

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
      default: begin
        if (alarm_seen) begin
          state_next = REQUEST;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REQUEST;
      main_flush <= 1'b1;
      main_cancel <= 1'b0;
    end else begin
      state <= state_next;
      main_flush <= (state_next != RUN);
      main_cancel <= (state == RUN) && alarm_seen;
    end
  end

  dve_sync #(
    .WIDTH(2)
  ) u_to_main (
    .clk(clk),
    .d  ({alarm, acknowledge}),
    .q  ({alarm_seen, acknowledge_seen})
  );

  // fabric side
  dve_sync #(
    .WIDTH(1)
  ) u_to_fabric (
    .clk(aclk),
    .d  (request),
    .q  (request_seen)
  );

  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      alarm <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      if (request_seen) begin
        alarm <= 1'b0;
      end
      acknowledge <= request_seen && (acknowledge || fabric_drained);
    end
  end

  assign fabric_hold = alarm || request_seen || acknowledge;

endmodule
