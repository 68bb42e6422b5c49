module dve_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         span_valid,
  input  logic         span_flip,
  input  logic [1:0]   span_ctx,
  input  logic         span_frame,
  input  logic         span_ctx_valid,
  input  logic [2:0]   span_beats,
  input  logic [8:0]   span_delay,
  input  logic [47:0]  span_hu,
  input  logic [47:0]  span_hv,
  input  logic [47:0]  span_hw,
  input  logic [31:0]  span_du,
  input  logic [31:0]  span_dv,
  input  logic [31:0]  span_dw,
  input  logic [31:0]  span_eu,
  input  logic [31:0]  span_ev,
  input  logic [31:0]  span_ew,
  input  logic [9:0]   span_tiles_w,
  input  logic [9:0]   span_tiles_h,
  input  logic [3:0]   span_levels,
  input  logic [7:0]   span_bias,

  input  logic         fill_valid,
  input  logic [4:0]   fill_slot,
  input  logic [2:0]   fill_row,
  input  logic         fill_half,
  input  logic         fill_error,
  input  logic [255:0] fill_data,
  input  logic         fill_cancel,
  output logic         fill_credit,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [4:0]   miss_slot,
  output logic [1:0]   miss_ctx,
  output logic         miss_frame,
  output logic [2:0]   miss_level,
  output logic [9:0]   miss_tile_x,
  output logic [12:0]  miss_row,
  output logic         miss_two,

  output logic         lpx_valid,
  output logic [191:0] lpx_data,
  output logic [2:0]   lpx_late,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [3:0]   scan_out
);

  // pipeline figures in main cycles
  localparam int FRONT_LATENCY = 16;
  localparam int FILTER_LATENCY = 5;
  localparam int LEAD_DELAY = 297;
  localparam int LANE_MIN_DELAY = 350;

  // The last read of a slot comes at most LEAD_DELAY + 5 cycles after the lookup that
  // referenced it (L+1 decided at p+3, entry written by p+5, L+1 granted at write + 300).
  localparam int REUSE_DELAY = LEAD_DELAY + 7;

  // For a span captured at edge a, pixel k leaves the front at a + 16 + 2k and both
  // lookups are decided 4 cycles later. The entry waits at most one cycle for an even
  // slot, the L grant register loads two cycles after the lead read, the filter starts
  // three cycles later, and the result is stored one cycle after the filter (329 in all).
  localparam int RESULT_LATENCY = FRONT_LATENCY + 5 + LEAD_DELAY + 5 + FILTER_LATENCY + 1;

  // Beat j is stored with pixel 3j + 2 and read from the store one cycle before its
  // release at a + D + j, so four beats need D >= RESULT_LATENCY + 20 (349).
  localparam int FOUR_BEAT_DELAY = RESULT_LATENCY + 4 + 5 * 3 + 1;

  logic         rst_q;
  logic [9:0]   now;

  // input register
  logic         span_valid_q;
  logic         span_flip_q;
  logic         fill_valid_q;
  logic         fill_cancel_q;
  logic         miss_ready_q;
  logic [1:0]   span_ctx_q;
  logic         span_frame_q;
  logic         span_ctx_valid_q;
  logic [2:0]   span_beats_q;
  logic [8:0]   span_delay_q;
  logic [47:0]  span_hu_q;
  logic [47:0]  span_hv_q;
  logic [47:0]  span_hw_q;
  logic [31:0]  span_du_q;
  logic [31:0]  span_dv_q;
  logic [31:0]  span_dw_q;
  logic [31:0]  span_eu_q;
  logic [31:0]  span_ev_q;
  logic [31:0]  span_ew_q;
  logic [9:0]   span_tiles_w_q;
  logic [9:0]   span_tiles_h_q;
  logic [3:0]   span_levels_q;
  logic [7:0]   span_bias_q;
  logic [4:0]   fill_slot_q;
  logic [2:0]   fill_row_q;
  logic         fill_half_q;
  logic         fill_error_q;
  logic [255:0] fill_data_q;

  // front to tags
  logic         pix_valid;
  logic [1:0]   pix_ctx;
  logic         pix_frame;
  logic         pix_nosrc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         pix_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   pix_level;
  logic [3:0]   pix_f;
  logic [13:0]  pix_a_c0;
  logic [13:0]  pix_a_c1;
  logic [13:0]  pix_a_r0;
  logic [13:0]  pix_a_r1;
  logic [3:0]   pix_a_fu;
  logic [3:0]   pix_a_fv;
  logic [13:0]  pix_b_c0;
  logic [13:0]  pix_b_c1;
  logic [13:0]  pix_b_r0;
  logic [13:0]  pix_b_r1;
  logic [3:0]   pix_b_fu;
  logic [3:0]   pix_b_fv;

  // tags to the request queue and the lead FIFO
  logic [3:0]       queue_free;
  logic [3:0]       request_need;
  logic             request_commit;
  logic [3:0][4:0]  request_slot;
  logic [3:0][9:0]  request_column;
  logic [3:0][12:0] request_row;
  logic [3:0]       request_two;
  logic [1:0]       request_ctx;
  logic             request_frame;
  logic [2:0]       request_level;
  logic             first_valid;
  logic [31:0]      first_footprint;
  logic             first_late;
  logic [3:0]       first_f;
  logic             first_nosrc;
  logic             first_used;
  logic             second_valid;
  logic [31:0]      second_footprint;
  logic             second_late;
  logic [255:0]     row_valid;

  // lead FIFO read
  logic         read_pixel;
  logic [31:0]  read_first;
  logic [31:0]  read_second;
  logic [3:0]   read_f;
  logic         read_nosrc;
  logic         read_late;
  logic         read_used;
  logic         read_record;
  logic [9:0]   read_time;
  logic [1:0]   read_beats;

  // texel banks
  logic [3:0]          bank_read;
  logic [3:0][7:0]     bank_read_addr;
  logic [3:0]          bank_write;
  logic [3:0][7:0]     bank_write_addr;
  logic [3:0][127:0]   bank_write_data;
  logic [3:0][127:0]   bank_data;
  logic [1:0]          done_valid;
  logic [1:0][4:0]     done_slot;
  logic [1:0][1:0]     done_pair;
  logic [1:0]          done_half;

  // filter
  logic         filter_valid;
  logic         filter_nosrc;
  logic         filter_late;
  logic [31:0]  t00;
  logic [31:0]  t10;
  logic [31:0]  t01;
  logic [31:0]  t11;
  logic [3:0]   a_fu;
  logic [3:0]   a_fv;
  logic [3:0]   b_fu;
  logic [3:0]   b_fv;
  logic [3:0]   filter_f;
  logic         result_valid;
  logic [63:0]  result_pixel;
  logic         result_late;

  assign scan_out = 4'd0;

  // reset arrives synchronized and is registered once more at the lane edge
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      span_valid_q <= 1'b0;
      span_flip_q <= 1'b0;
      fill_valid_q <= 1'b0;
      fill_cancel_q <= 1'b0;
      miss_ready_q <= 1'b0;
    end else begin
      span_valid_q <= span_valid;
      span_flip_q <= span_flip;
      fill_valid_q <= fill_valid;
      fill_cancel_q <= fill_cancel;
      miss_ready_q <= miss_ready;
    end
  end

  // The span and fill registers take no clock gate, because a gate's enable from an input
  // pin would see the clock tree's insertion twice. Fields that the front reads only when
  // the span starts, and every fill field, are loaded in every cycle. The rest hold.
  always_ff @(posedge clk) begin
    span_ctx_q <= span_ctx;
    span_frame_q <= span_frame;
    span_hu_q <= span_hu;
    span_hv_q <= span_hv;
    span_hw_q <= span_hw;
    span_eu_q <= span_eu;
    span_ev_q <= span_ev;
    span_ew_q <= span_ew;
    span_tiles_w_q <= span_tiles_w;
    span_tiles_h_q <= span_tiles_h;
    span_levels_q <= span_levels;
    span_bias_q <= span_bias;
  end

  always_ff @(posedge clk) begin
    if (span_valid) begin
      span_ctx_valid_q <= span_ctx_valid;
      span_beats_q <= span_beats;
      span_delay_q <= span_delay;
      span_du_q <= span_du;
      span_dv_q <= span_dv;
      span_dw_q <= span_dw;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_q <= fill_slot;
    fill_row_q <= fill_row;
    fill_half_q <= fill_half;
    fill_error_q <= fill_error;
    fill_data_q <= fill_data;
  end

  // lane cycle count, even cycles write the lead FIFO and odd cycles read it
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      now <= 10'd0;
    end else begin
      now <= now + 10'd1;
    end
  end

  dve_pixel_front u_front (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .span_start(span_valid_q),
    .span_ctx(span_ctx_q),
    .span_frame(span_frame_q),
    .span_ctx_valid(span_ctx_valid_q),
    .span_beats(span_beats_q),
    .span_hu(span_hu_q),
    .span_hv(span_hv_q),
    .span_hw(span_hw_q),
    .span_du(span_du_q),
    .span_dv(span_dv_q),
    .span_dw(span_dw_q),
    .span_eu(span_eu_q),
    .span_ev(span_ev_q),
    .span_ew(span_ew_q),
    .span_tiles_w(span_tiles_w_q),
    .span_tiles_h(span_tiles_h_q),
    .span_levels(span_levels_q),
    .span_bias(span_bias_q),
    .pix_valid(pix_valid),
    .pix_ctx(pix_ctx),
    .pix_frame(pix_frame),
    .pix_nosrc(pix_nosrc),
    .pix_last(pix_last),
    .pix_level(pix_level),
    .pix_f(pix_f),
    .pix_a_c0(pix_a_c0),
    .pix_a_c1(pix_a_c1),
    .pix_a_r0(pix_a_r0),
    .pix_a_r1(pix_a_r1),
    .pix_a_fu(pix_a_fu),
    .pix_a_fv(pix_a_fv),
    .pix_b_c0(pix_b_c0),
    .pix_b_c1(pix_b_c1),
    .pix_b_r0(pix_b_r0),
    .pix_b_r1(pix_b_r1),
    .pix_b_fu(pix_b_fu),
    .pix_b_fv(pix_b_fv)
  );

  dve_lane_tags #(
    .REUSE_DELAY(REUSE_DELAY)
  ) u_tags (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .now(now[8:0]),
    .pix_valid(pix_valid),
    .pix_ctx(pix_ctx),
    .pix_frame(pix_frame),
    .pix_nosrc(pix_nosrc),
    .pix_level(pix_level),
    .pix_f(pix_f),
    .pix_a_c0(pix_a_c0),
    .pix_a_c1(pix_a_c1),
    .pix_a_r0(pix_a_r0),
    .pix_a_r1(pix_a_r1),
    .pix_a_fu(pix_a_fu),
    .pix_a_fv(pix_a_fv),
    .pix_b_c0(pix_b_c0),
    .pix_b_c1(pix_b_c1),
    .pix_b_r0(pix_b_r0),
    .pix_b_r1(pix_b_r1),
    .pix_b_fu(pix_b_fu),
    .pix_b_fv(pix_b_fv),
    .flip_valid(span_flip_q),
    .flip_ctx(span_ctx_q),
    .flip_frame(span_frame_q),
    .cancel(fill_cancel_q),
    .sent_valid(miss_valid),
    .sent_slot(miss_slot),
    .sent_row(miss_row[2:0]),
    .sent_two(miss_two),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_pair(done_pair),
    .done_half(done_half),
    .queue_free(queue_free),
    .request_need(request_need),
    .request_commit(request_commit),
    .request_slot(request_slot),
    .request_column(request_column),
    .request_row(request_row),
    .request_two(request_two),
    .request_ctx(request_ctx),
    .request_frame(request_frame),
    .request_level(request_level),
    .first_valid(first_valid),
    .first_footprint(first_footprint),
    .first_late(first_late),
    .first_f(first_f),
    .first_nosrc(first_nosrc),
    .first_used(first_used),
    .second_valid(second_valid),
    .second_footprint(second_footprint),
    .second_late(second_late),
    .row_valid(row_valid)
  );

  dve_lane_requests u_requests (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .push_need(request_need),
    .push_commit(request_commit),
    .push_slot(request_slot),
    .push_column(request_column),
    .push_row(request_row),
    .push_two(request_two),
    .push_ctx(request_ctx),
    .push_frame(request_frame),
    .push_level(request_level),
    .cancel(fill_cancel_q),
    .ready(miss_ready_q),
    .free(queue_free),
    .miss_valid(miss_valid),
    .miss_slot(miss_slot),
    .miss_ctx(miss_ctx),
    .miss_frame(miss_frame),
    .miss_level(miss_level),
    .miss_tile_x(miss_tile_x),
    .miss_row(miss_row),
    .miss_two(miss_two)
  );

  dve_lead_fifo #(
    .LEAD_DELAY(LEAD_DELAY)
  ) u_lead (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .now(now),
    .first_valid(first_valid),
    .first_footprint(first_footprint),
    .first_late(first_late),
    .first_f(first_f),
    .first_nosrc(first_nosrc),
    .first_used(first_used),
    .second_valid(second_valid),
    .second_footprint(second_footprint),
    .second_late(second_late),
    .span_start(span_valid_q),
    .span_delay(span_delay_q),
    .span_beats(span_beats_q[1:0]),
    .read_pixel(read_pixel),
    .read_first(read_first),
    .read_second(read_second),
    .read_f(read_f),
    .read_nosrc(read_nosrc),
    .read_late(read_late),
    .read_used(read_used),
    .read_record(read_record),
    .read_time(read_time),
    .read_beats(read_beats)
  );

  dve_texel_read u_read (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .entry_pixel(read_pixel),
    .entry_first(read_first),
    .entry_second(read_second),
    .entry_f(read_f),
    .entry_nosrc(read_nosrc),
    .entry_late(read_late),
    .entry_used(read_used),
    .row_valid(row_valid),
    .bank_read(bank_read),
    .bank_addr(bank_read_addr),
    .bank_data(bank_data),
    .filter_valid(filter_valid),
    .filter_nosrc(filter_nosrc),
    .filter_late(filter_late),
    .t00(t00),
    .t10(t10),
    .t01(t01),
    .t11(t11),
    .a_fu(a_fu),
    .a_fv(a_fv),
    .b_fu(b_fu),
    .b_fv(b_fv),
    .filter_f(filter_f)
  );

  dve_fill_window u_window (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .cancel(fill_cancel_q),
    .beat_valid(fill_valid_q),
    .beat_slot(fill_slot_q),
    .beat_row(fill_row_q),
    .beat_half(fill_half_q),
    .beat_error(fill_error_q),
    .beat_data(fill_data_q),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .write_addr(bank_write_addr),
    .write_data(bank_write_data),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_pair(done_pair),
    .done_half(done_half),
    .fill_credit(fill_credit)
  );

  // reads have the bank first, the window grants only banks that are not read
  for (genvar k = 0; k < 4; k++) begin : g_bank
    dve_texel_bank u_bank (
      .clk(clk),
      .ce(bank_read[k] || bank_write[k]),
      .we(bank_write[k]),
      .addr(bank_read[k] ? bank_read_addr[k] : bank_write_addr[k]),
      .wdata(bank_write_data[k]),
      .rdata(bank_data[k])
    );
  end

  dve_filter u_filter (
    .clk(clk),
    .rst_n(rst_q),
    .in_valid(filter_valid),
    .in_nosrc(filter_nosrc),
    .in_late(filter_late),
    .t00(t00),
    .t10(t10),
    .t01(t01),
    .t11(t11),
    .a_fu(a_fu),
    .a_fv(a_fv),
    .b_fu(b_fu),
    .b_fv(b_fv),
    .f(filter_f),
    .out_valid(result_valid),
    .out_pixel(result_pixel),
    .out_late(result_late)
  );

  dve_lane_output u_output (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .now(now),
    .record_valid(read_record),
    .record_time(read_time),
    .record_beats(read_beats),
    .result_valid(result_valid),
    .result_pixel(result_pixel),
    .result_late(result_late),
    .lpx_valid(lpx_valid),
    .lpx_data(lpx_data),
    .lpx_late(lpx_late)
  );

  always_ff @(posedge clk) begin
    assert (FOUR_BEAT_DELAY <= LANE_MIN_DELAY);
  end

endmodule
