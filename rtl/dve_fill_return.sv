module dve_fill_return #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  flush,
  input  logic                  cancel,
  input  logic                  withdraw,
  input  logic                  return_valid,
  input  logic [264:0]          return_data,
  input  logic                  return_next_valid,
  input  logic [7:0]            return_next,
  output logic                  return_pop,
  output logic [1:0]            close_valid,
  output logic [1:0][6:0]       close_id,
  output logic [6:0]            look_id,
  output logic [127:0]          look_select,
  output logic                  look_take,
  output logic                  look_last,
  input  logic [LANES-1:0]      look_dest,
  input  logic [LANES-1:0][4:0] look_slot,
  input  logic [2:0]            look_row,
  input  logic                  look_half,
  input  logic [LANES-1:0]      fill_credit,
  output logic [LANES-1:0]      fill_valid,
  output logic [LANES-1:0][4:0] fill_slot,
  output logic [2:0]            fill_row,
  output logic                  fill_half,
  output logic                  fill_error,
  output logic [255:0]          fill_data,
  output logic                  fill_cancel,
  output logic                  error_seen
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic                  head_valid;
  logic [6:0]            head_id;
  logic                  head_last;
  logic [127:0]          head_select;
  logic [7:0]            head_next;
  logic                  head_load;
  logic                  head_clk;
  logic                  move;
  logic                  ready_valid;
  logic [LANES-1:0]      ready_dest;
  logic [LANES-1:0][4:0] ready_slot;
  logic [2:0]            ready_row;
  logic                  ready_half;
  logic                  ready_error;
  logic [255:0]          ready_data;
  logic [LANES-1:0][3:0] credit;
  logic [LANES-1:0]      credit_left;
  logic [LANES-1:0]      credit_ok;
  logic                  send;
  logic                  direct;
  logic [2:0]            credit_hold;
  logic                  ready_clk;
  logic                  fill_clk;

  // the bursts at the head of the return FIFO and behind it close for merging
  assign close_valid = {return_next_valid, return_valid};
  assign close_id = {return_next[6:0], return_data[6:0]};

  // registered copy of the head's id, so that the table is read from a
  // register; the beat leaves the FIFO when its lookup is taken
  assign move = head_valid && (!ready_valid || send) && !flush;
  assign return_pop = move;
  assign look_id = head_id;
  assign look_select = head_select;
  assign look_last = head_last;
  assign look_take = move;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
    end else if (move) begin
      head_valid <= return_next_valid;
    end else if (!head_valid) begin
      head_valid <= return_valid;
    end
  end

  // the id is also kept decoded, so that the table read starts from one
  // register bit for each entry
  assign head_load = move || !head_valid;
  assign head_next = move ? return_next : return_data[7:0];

  dve_clock_gate u_head_gate (
    .clk      (clk),
    .en       (head_load),
    .test_en  (test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_last, head_id} <= head_next;
    for (int e = 0; e < 128; e++) begin
      head_select[e] <= (head_next[6:0] == 7'(e));
    end
  end

  // A beat whose lanes all have a credit goes from the lookup straight to
  // the fill bus. Otherwise it waits in the ready register until each lane
  // that it goes to has a credit. A beat spends its credits one edge after
  // it is sent, so the checks count the beats of the previous edge.
  for (genvar i = 0; i < LANES; i++) begin : g_credit_ok
    assign credit_left[i] = (credit[i] > 4'(fill_valid[i]));
    assign credit_ok[i] = !ready_dest[i] || credit_left[i];
  end

  assign send = ready_valid && (credit_ok == '1) && !flush;
  assign direct = head_valid && !ready_valid && (credit_left == '1) && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || withdraw) begin
      ready_valid <= 1'b0;
    end else if (!ready_valid || send) begin
      ready_valid <= move && !direct;
    end
  end

  // the wide registers take gated clocks instead of hold multiplexers
  dve_clock_gate u_ready_gate (
    .clk      (clk),
    .en       (move && !direct),
    .test_en  (test_mode),
    .gated_clk(ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    ready_dest <= look_dest;
    ready_slot <= look_slot;
    ready_row <= look_row;
    ready_half <= look_half;
    ready_error <= return_data[8];
    ready_data <= return_data[264:9];
  end

  // fill bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_cancel <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      fill_valid <= send ? ready_dest : (direct ? look_dest : '0);
      fill_cancel <= cancel || withdraw;
      error_seen <= send ? ready_error : (direct && return_data[8]);
    end
  end

  dve_clock_gate u_fill_gate (
    .clk      (clk),
    .en       (send || direct),
    .test_en  (test_mode),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (send) begin
      fill_slot <= ready_slot;
      fill_row <= ready_row;
      fill_half <= ready_half;
      fill_error <= ready_error;
      fill_data <= ready_data;
    end else begin
      fill_slot <= look_slot;
      fill_row <= look_row;
      fill_half <= look_half;
      fill_error <= return_data[8];
      fill_data <= return_data[264:9];
    end
  end

  // credits; held full until the lanes have been through their own reset
  always_ff @(posedge clk) begin
    credit_hold <= {credit_hold[1:0], rst_n};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n || (credit_hold != 3'b111)) begin
        credit[i] <= CREDITS;
      end else if (fill_valid[i] && !fill_credit[i]) begin
        credit[i] <= credit[i] - 1'b1;
      end else if (!fill_valid[i] && fill_credit[i] && (credit[i] != CREDITS)) begin
        credit[i] <= credit[i] + 1'b1;
      end
    end
  end

endmodule
