module dve_line_setup #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [8:0]            cycle,
  input  logic                  queue_valid,
  input  logic [41:0]           queue_head,
  output logic                  queue_pop,
  output logic                  write_valid,
  output logic [2:0]            write_kind,
  output logic [1:0]            write_ctx,
  output logic [4:0]            write_register,
  output logic [31:0]           write_value,
  input  logic [3:0][8:0][31:0] matrix,
  input  logic [3:0][9:0]       tiles_w,
  input  logic [3:0][9:0]       tiles_h,
  input  logic [3:0][3:0]       levels,
  input  logic [3:0][7:0]       bias,
  input  logic [3:0]            ctx_valid,
  input  logic [3:0]            frame,
  input  logic [3:0]            pending,
  output logic [LANES-1:0]      span_valid,
  output logic                  span_flip,
  output logic [1:0]            span_ctx,
  output logic                  span_frame,
  output logic                  span_ctx_valid,
  output logic [2:0]            span_beats,
  output logic [8:0]            span_delay,
  output logic [47:0]           span_hu,
  output logic [47:0]           span_hv,
  output logic [47:0]           span_hw,
  output logic [31:0]           span_du,
  output logic [31:0]           span_dv,
  output logic [31:0]           span_dw,
  output logic [31:0]           span_eu,
  output logic [31:0]           span_ev,
  output logic [31:0]           span_ew,
  output logic [9:0]            span_tiles_w,
  output logic [9:0]            span_tiles_h,
  output logic [3:0]            span_levels,
  output logic [7:0]            span_bias
);

  localparam logic [2:0] KIND_SPAN = 3'd0;
  localparam logic [2:0] KIND_FLIP = 3'd1;
  localparam logic [2:0] KIND_COMMIT = 3'd3;
  localparam logic [2:0] KIND_LINE = 3'd4;
  localparam int LW = $clog2(LANES);

  // Latency from the edge n that captures a BEAT in the input register to the
  // edge n + 384 that loads its pixels into px, in main cycles:
  //   input and alignment registers, decode, span close, queue,
  //   stages a and b, dispatch register                8 (four beats, no wait)
  //   wait for a free lane                             up to 18
  //   span spine and lane input register (edge a)      2
  //   lane, beat j released at a + D + j               D, at least 350
  //   two merge stages and px register                 3
  // so D = n + 381 - a. The stamp is the cycle count while the first beat is
  // decoded (n + 1), and stage a holds the span in cycle a - 4, which gives
  // D = stamp + 376 - cycle in stage a. A span that waits longer still goes,
  // with D below 350.
  localparam logic [8:0] DELAY_OFFSET = 9'd376;

  logic                  reset_n;
  logic [LANES-1:0][4:0] busy;
  logic [LANES-1:0]      lane_free;
  logic [8:0]            column;
  logic [3:0]            column_fold;
  logic [LW-1:0]         column_lane;
  logic                  same_column;
  logic [LW-1:0]         run_next;
  logic [LW:0]           home_sum;
  logic [LW-1:0]         home_lane;
  logic                  last_valid;
  logic [1:0]            last_ctx;
  logic [8:0]            last_column;
  logic [LW-1:0]         run_length;
  logic [LANES-1:0]      last_taken;
  logic [LANES-1:0]      others_free;
  logic [LANES-1:0]      candidates;
  logic [LANES-1:0]      upper;
  logic [LANES-1:0]      ordered;
  logic [LANES-1:0]      pick_onehot;
  logic [LW-1:0]         pick;
  logic [2:0]            head_kind;
  logic [1:0]            head_ctx;
  logic                  head_span;
  logic                  head_stale;
  logic                  head_pending;
  logic                  refresh;
  logic                  refresh_load;
  logic [3:0]            stale;
  logic [3:0]            stale_next;
  logic                  line_next;
  logic                  hold_all;
  logic                  take_span;

  logic                  a_valid;
  logic [2:0]            a_kind;
  logic [1:0]            a_ctx;
  logic [36:0]           a_payload;
  logic [LW-1:0]         a_lane;
  logic                  a_span;
  logic                  a_line;
  logic [12:0]           a_factor;
  logic [2:0]            a_beats;
  logic [8:0]            a_stamp;

  logic                  select_span;
  logic                  forward;
  logic                  forward_partial;
  logic [12:0]           select_y;

  logic [3:0][12:0]      line_y;
  logic [3:0][2:0][47:0] line_base;
  logic [2:0][47:0]      line_result;

  logic                  b_span;
  logic                  b_flip;
  logic                  b_line;
  logic [1:0]            b_ctx;
  logic [LW-1:0]         b_lane;
  logic [2:0]            b_beats;
  logic [8:0]            b_delay;
  logic [2:0][47:0]      b_sum;
  logic [2:0][47:0]      b_carry;
  logic                  b_clk;
  logic                  dispatch_clk;

  logic [2:0][47:0]      reduced_sum;
  logic [2:0][47:0]      reduced_carry;
  logic [8:0][31:0]      select_matrix;
  logic [2:0][47:0]      select_line_base;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0][31:0]      b_matrix;
  /* verilator lint_on UNUSEDSIGNAL */

  // local copy of the main reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Lane choice. A lane counts down from 6*beats-1 after a span is given to
  // it and is free again at zero. The span's home lane is the lane of its tile
  // column, folded so that no stride of a few tiles lands on one lane, plus the
  // number of spans of the same context and tile column right before it
  // (modulo LANES). The span goes to its home lane, or to the next free lane
  // above it, wrapping round to lane 0. The lane taken last is passed over
  // while another lane is free. The k-th span of a tile column on one line
  // then finds the windows of the k-th span of that column on the line above,
  // and a run of spans in one tile column takes the lanes in turn. The time
  // since a lane's last span is not looked at, so one lane may take several
  // spans within the reuse delay of its windows while others idle.
  for (genvar i = 0; i < LANES; i++) begin : g_free
    assign lane_free[i] = (busy[i] == '0);
  end

  assign column = queue_head[12:4];
  assign column_fold = column[3:0] ^ column[7:4] ^ {3'd0, column[8]};
  assign column_lane = LW'(column_fold % 4'(LANES));
  assign same_column = last_valid && (last_ctx == head_ctx) && (last_column == column);
  assign run_next = (!same_column || (run_length == LW'(LANES - 1))) ? '0 : run_length + LW'(1);
  assign home_sum = {1'b0, column_lane} + {1'b0, run_next};
  assign home_lane = (home_sum >= (LW + 1)'(LANES)) ? LW'(home_sum - (LW + 1)'(LANES)) : LW'(home_sum);
  assign others_free = lane_free & ~last_taken;
  assign candidates = (others_free != '0) ? others_free : lane_free;

  for (genvar i = 0; i < LANES; i++) begin : g_upper
    assign upper[i] = candidates[i] && (LW'(i) >= home_lane);
  end

  assign ordered = (upper != '0) ? upper : candidates;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      pick_onehot[i] = ordered[i] && !found;
      found = found || ordered[i];
    end
  end

  always_comb begin
    pick = '0;
    for (int i = 0; i < LANES; i++) begin
      pick = pick | (pick_onehot[i] ? LW'(i) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_taken <= '0;
      last_valid <= 1'b0;
      run_length <= '0;
    end else if (take_span) begin
      last_taken <= pick_onehot;
      last_valid <= 1'b1;
      run_length <= run_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_span) begin
      last_ctx <= head_ctx;
      last_column <= column;
    end
  end

  // The operands are selected as a word leaves the queue, one cycle before
  // the context words ahead of it act, so no word leaves while a frame start
  // that applies a commit is in stage a. Whether it applies one is decided at
  // its pop, from the pending bit and the word ahead of it, to keep the pop
  // short. The new line base is stored at the end of stage b, so a span of
  // that context leaving while the line start is in stage b takes the sum of
  // stage b, and one leaving while it is in stage a takes the carry-save pair
  // of stage b into its own tree in the next cycle.
  assign head_kind = queue_head[41:39];
  assign head_ctx = queue_head[38:37];
  assign head_span = (head_kind == KIND_SPAN);
  assign head_pending = (a_valid && (a_kind == KIND_COMMIT) && (a_ctx == head_ctx)) || (pending[head_ctx] && !(a_valid && (a_kind == KIND_FLIP) && (a_ctx == head_ctx)));
  assign queue_pop = queue_valid && !hold_all && (!head_span || ((lane_free != '0) && !head_stale));
  assign take_span = queue_pop && head_span;
  assign line_next = (queue_pop && (head_kind == KIND_LINE)) || refresh_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_all <= 1'b0;
    end else begin
      hold_all <= queue_pop && (head_kind == KIND_FLIP) && head_pending;
    end
  end

  // A new matrix leaves the line base of its context stale. The first span of
  // that context that finds no line start before it waits for one cycle that
  // recomputes the line base from the current line.
  assign refresh = a_valid && (a_kind == KIND_FLIP) && pending[a_ctx];
  assign head_stale = stale[head_ctx];
  assign refresh_load = queue_valid && !hold_all && head_span && head_stale;

  for (genvar c = 0; c < 4; c++) begin : g_stale
    always_comb begin
      if (refresh && (a_ctx == 2'(c))) begin
        stale_next[c] = 1'b1;
      end else if (line_next && (head_ctx == 2'(c))) begin
        stale_next[c] = 1'b0;
      end else begin
        stale_next[c] = stale[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stale <= '0;
    end else begin
      stale <= stale_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (take_span && pick_onehot[i]) begin
          busy[i] <= 5'd6 * {3'd0, queue_head[14:13]} + 5'd5;
        end else if (busy[i] != '0) begin
          busy[i] <= busy[i] - 1'b1;
        end
      end
    end
  end

  // stage a: the word leaves the queue; context words act at the end of it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= queue_pop || refresh_load;
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_load) begin
      a_kind <= KIND_LINE;
      a_ctx <= head_ctx;
      a_payload <= {24'd0, line_y[head_ctx]};
    end else if (queue_pop) begin
      a_kind <= queue_head[41:39];
      a_ctx <= queue_head[38:37];
      a_payload <= queue_head[36:0];
      a_lane <= pick;
    end
  end

  assign write_valid = a_valid && (a_kind != KIND_SPAN) && (a_kind != KIND_LINE);
  assign write_kind = a_kind;
  assign write_ctx = a_ctx;
  assign write_register = a_payload[36:32];
  assign write_value = a_payload[31:0];

  assign a_span = (a_kind == KIND_SPAN);
  assign a_line = (a_kind == KIND_LINE);
  assign a_factor = a_payload[12:0];
  assign a_beats = {1'b0, a_payload[14:13]} + 3'd1;
  assign a_stamp = a_payload[23:15];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_y <= '0;
    end else if (a_valid && a_line) begin
      line_y[a_ctx] <= a_factor;
    end
  end

  // operands of the word that enters stage a
  assign select_span = head_span && !head_stale;
  assign select_matrix = matrix[head_ctx];
  assign forward = b_line && (b_ctx == head_ctx);
  assign forward_partial = a_valid && a_line && (a_ctx == head_ctx);
  assign select_line_base = forward ? line_result : line_base[head_ctx];
  assign select_y = (head_span && head_stale) ? line_y[head_ctx] : queue_head[12:0];

  // Start vector, one product a row in carry-save form at the end of stage a.
  // A line start computes m1*y + m2 into the line base of its context, and a
  // span adds m0*x0 to it. The factor m is taken as unsigned, and its sign
  // is paid back by -(v << 32) in two's complement (inverted v and a one).
  for (genvar r = 0; r < 3; r++) begin : g_row
    logic              operand_clk;
    logic [31:0]       factor_m;
    logic [47:0]       addend;
    logic [12:0]       factor_y;
    logic              partial;
    logic [15:0]       sign_term;
    logic [16:0][47:0] level0;
    logic [11:0][47:0] level1;
    logic [7:0][47:0]  level2;
    logic [5:0][47:0]  level3;
    logic [3:0][47:0]  level4;
    logic [2:0][47:0]  level5;

    // Each row keeps its own copy of the factor x0 or y, which drives 32
    // partial product gates. The rows have separate clock gates, so synthesis
    // does not merge the copies.
    dve_clock_gate u_gate (
      .clk      (clk),
      .en       (queue_pop || refresh_load),
      .test_en  (test_mode),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      factor_m <= select_span ? select_matrix[3*r] : select_matrix[3*r+1];
      addend <= select_span ? select_line_base[r] : {{16{select_matrix[3*r+2][31]}}, select_matrix[3*r+2]};
      factor_y <= select_y;
      partial <= select_span && forward_partial;
    end

    assign sign_term = factor_m[31] ? {3'd0, factor_y} : 16'd0;

    for (genvar j = 0; j < 13; j++) begin : g_term
      assign level0[j] = {16'd0, factor_m & {32{factor_y[j]}}} << j;
    end
    assign level0[13] = {~sign_term, 32'd0};
    assign level0[14] = 48'h0001_0000_0000;

    // A span behind a line start of its context in stage a takes that line
    // base as the carry-save pair now in stage b. The pair skips the first
    // compressor level, so the path from the stage b registers is no longer
    // than the one through a partial product.
    assign level0[15] = partial ? b_sum[r] : addend;
    assign level0[16] = b_carry[r] & {48{partial}};

    // 3:2 compressors, 17 -> 12 -> 8 -> 6 -> 4 -> 3 -> 2
    for (genvar g = 0; g < 5; g++) begin : g_level1
      assign level1[2*g] = level0[3*g] ^ level0[3*g+1] ^ level0[3*g+2];
      assign level1[2*g+1] = ((level0[3*g] & level0[3*g+1]) | (level0[3*g] & level0[3*g+2]) | (level0[3*g+1] & level0[3*g+2])) << 1;
    end
    assign level1[10] = level0[15];
    assign level1[11] = level0[16];

    for (genvar g = 0; g < 4; g++) begin : g_level2
      assign level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      assign level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
    end

    for (genvar g = 0; g < 2; g++) begin : g_level3
      assign level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      assign level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2]) | (level2[3*g+1] & level2[3*g+2])) << 1;
    end
    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    for (genvar g = 0; g < 2; g++) begin : g_level4
      assign level4[2*g] = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
      assign level4[2*g+1] = ((level3[3*g] & level3[3*g+1]) | (level3[3*g] & level3[3*g+2]) | (level3[3*g+1] & level3[3*g+2])) << 1;
    end

    assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
    assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    assign level5[2] = level4[3];

    assign reduced_sum[r] = level5[0] ^ level5[1] ^ level5[2];
    assign reduced_carry[r] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
  end

  // stage b
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_span <= 1'b0;
      b_flip <= 1'b0;
      b_line <= 1'b0;
    end else begin
      b_span <= a_valid && a_span;
      b_flip <= a_valid && (a_kind == KIND_FLIP);
      b_line <= a_valid && a_line;
    end
  end

  dve_clock_gate u_b_gate (
    .clk      (clk),
    .en       (a_valid),
    .test_en  (test_mode),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_ctx <= a_ctx;
    b_lane <= a_lane;
    b_beats <= a_beats;
    b_delay <= a_stamp + DELAY_OFFSET - cycle;
    b_sum <= reduced_sum;
    b_carry <= reduced_carry;
  end

  // carry-select halves keep the 48-bit add within stage b; the upper sum
  // with a carry in is a plain two-operand add with a one below each operand
  for (genvar r = 0; r < 3; r++) begin : g_add
    logic [24:0] low;
    logic [23:0] high;
    logic [23:0] high_carry;

    assign low = {1'b0, b_sum[r][23:0]} + {1'b0, b_carry[r][23:0]};
    assign high = b_sum[r][47:24] + b_carry[r][47:24];
    assign high_carry = 24'(({b_sum[r][47:24], 1'b1} + {b_carry[r][47:24], 1'b1}) >> 1);
    assign line_result[r] = {low[24] ? high_carry : high, low[23:0]};
  end

  // line bases, cleared through the data path during reset
  for (genvar c = 0; c < 4; c++) begin : g_line
    logic             base_clk;
    logic [2:0][47:0] base_q;

    dve_clock_gate u_gate (
      .clk      (clk),
      .en       (!reset_n || (b_line && (b_ctx == 2'(c)))),
      .test_en  (test_mode),
      .gated_clk(base_clk)
    );

    always_ff @(posedge base_clk) begin
      base_q <= reset_n ? line_result : '0;
    end

    assign line_base[c] = base_q;
  end

  // dispatch register; the context fields are read here, one stage after a
  // frame start has updated them, so that order follows the command stream
  assign b_matrix = matrix[b_ctx];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      span_valid <= '0;
      span_flip <= 1'b0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        span_valid[i] <= b_span && (b_lane == LW'(i));
      end
      span_flip <= b_flip;
    end
  end

  dve_clock_gate u_dispatch_gate (
    .clk      (clk),
    .en       (b_span || b_flip),
    .test_en  (test_mode),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    span_ctx <= b_ctx;
    span_frame <= frame[b_ctx];
    span_ctx_valid <= ctx_valid[b_ctx];
    span_beats <= b_beats;
    span_delay <= b_delay;
    span_hu <= line_result[0];
    span_hv <= line_result[1];
    span_hw <= line_result[2];
    span_du <= b_matrix[0];
    span_dv <= b_matrix[3];
    span_dw <= b_matrix[6];
    span_eu <= b_matrix[1];
    span_ev <= b_matrix[4];
    span_ew <= b_matrix[7];
    span_tiles_w <= tiles_w[b_ctx];
    span_tiles_h <= tiles_h[b_ctx];
    span_levels <= levels[b_ctx];
    span_bias <= bias[b_ctx];
  end

endmodule
