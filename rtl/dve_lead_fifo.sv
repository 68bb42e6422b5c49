module dve_lead_fifo #(
  parameter int LEAD_DELAY = 297
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [9:0]  now,

  input  logic        first_valid,
  input  logic [31:0] first_footprint,
  input  logic        first_late,
  input  logic [3:0]  first_f,
  input  logic        first_nosrc,
  input  logic        first_used,
  input  logic        second_valid,
  input  logic [31:0] second_footprint,
  input  logic        second_late,

  input  logic        span_start,
  input  logic [8:0]  span_delay,
  input  logic [1:0]  span_beats,

  output logic        read_pixel,
  output logic [31:0] read_first,
  output logic [31:0] read_second,
  output logic [3:0]  read_f,
  output logic        read_nosrc,
  output logic        read_late,
  output logic        read_used,
  output logic        read_record,
  output logic [9:0]  read_time,
  output logic [1:0]  read_beats
);

  // an entry written on even cycle t is read on odd cycle t + LEAD_DELAY, so
  // (LEAD_DELAY + 1) / 2 entries are in flight and the read address trails by that
  localparam int STAGES = (LEAD_DELAY + 1) / 2;
  localparam logic [7:0] TRAIL = 8'((LEAD_DELAY - 1) / 2);

  logic         even;
  logic         hold_clk;
  logic         hold_late;
  logic [31:0]  hold_footprint;
  logic [3:0]   hold_f;
  logic         hold_nosrc;
  logic         hold_used;
  logic         pixel_wait;
  logic         record_wait;
  logic         write_pixel;
  logic         write_record;
  logic [9:0]   record_time;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         shift_clk;
  logic [STAGES-1:0] present;
  logic         read_valid;

  assign even = !now[0];

  // level L result, held until the entry is written
  dve_clock_gate u_hold_gate (
    .clk(clk),
    .en(first_valid),
    .test_en(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_footprint <= first_footprint;
    hold_late <= first_late;
    hold_f <= first_f;
    hold_nosrc <= first_nosrc;
    hold_used <= first_used;
  end

  // a pixel completes with its level L+1 result and waits for an even cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_wait <= 1'b0;
      record_wait <= 1'b0;
    end else begin
      pixel_wait <= second_valid && !even;
      record_wait <= span_start && !even;
    end
  end

  // the record carries the cycle before the release of beat 0
  always_comb begin
    write_pixel = even && (second_valid || pixel_wait);
    write_record = even && (span_start || record_wait);
    record_time = now + 10'(span_delay) - (record_wait ? 10'd2 : 10'd1);
    ram_wdata = '0;
    ram_wdata[31:0] = hold_footprint;
    ram_wdata[63:32] = second_footprint;
    ram_wdata[67:64] = hold_f;
    ram_wdata[68] = hold_nosrc;
    ram_wdata[69] = hold_late || (hold_used && second_late);
    ram_wdata[70] = hold_used;
    ram_wdata[71] = write_pixel;
    ram_wdata[72] = write_record;
    ram_wdata[82:73] = record_time;
    ram_wdata[84:83] = span_beats - 2'd1;
    ram_ce = even ? write_pixel || write_record : present[STAGES-1];
    ram_we = even;
    ram_addr = even ? now[8:1] : now[8:1] - TRAIL;
  end

  dve_lead_ram u_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // entry valid flops, shifted with the write slots so a reset never releases an old entry
  dve_clock_gate u_shift_gate (
    .clk(clk),
    .en(even || !rst_n),
    .test_en(test_mode),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      present <= {present[STAGES-2:0], write_pixel || write_record};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= !even && present[STAGES-1];
    end
  end

  // read entry, in the cycle after the read
  always_comb begin
    read_pixel = read_valid && ram_rdata[71];
    read_first = ram_rdata[31:0];
    read_second = ram_rdata[63:32];
    read_f = ram_rdata[67:64];
    read_nosrc = ram_rdata[68];
    read_late = ram_rdata[69];
    read_used = ram_rdata[70];
    read_record = read_valid && ram_rdata[72];
    read_time = ram_rdata[82:73];
    read_beats = ram_rdata[84:83];
  end

`ifndef SYNTHESIS
  // Assertions hold from the first reset on. Gate-level simulation starts
  // from a random state, and at the top a lane runs released on that state
  // until the top's reset synchroniser passes the reset on.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(second_valid && pixel_wait));
    end
  end
`endif

endmodule
