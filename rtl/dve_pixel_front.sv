module dve_pixel_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        span_start,
  input  logic [1:0]  span_ctx,
  input  logic        span_frame,
  input  logic        span_ctx_valid,
  input  logic [2:0]  span_beats,
  input  logic [47:0] span_hu,
  input  logic [47:0] span_hv,
  input  logic [47:0] span_hw,
  input  logic [31:0] span_du,
  input  logic [31:0] span_dv,
  input  logic [31:0] span_dw,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] span_eu,
  input  logic [31:0] span_ev,
  input  logic [31:0] span_ew,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  span_tiles_w,
  input  logic [9:0]  span_tiles_h,
  input  logic [3:0]  span_levels,
  input  logic [7:0]  span_bias,
  output logic        pix_valid,
  output logic [1:0]  pix_ctx,
  output logic        pix_frame,
  output logic        pix_nosrc,
  output logic        pix_last,
  output logic [2:0]  pix_level,
  output logic [3:0]  pix_f,
  output logic [13:0] pix_a_c0,
  output logic [13:0] pix_a_c1,
  output logic [13:0] pix_a_r0,
  output logic [13:0] pix_a_r1,
  output logic [3:0]  pix_a_fu,
  output logic [3:0]  pix_a_fv,
  output logic [13:0] pix_b_c0,
  output logic [13:0] pix_b_c1,
  output logic [13:0] pix_b_r0,
  output logic [13:0] pix_b_r1,
  output logic [3:0]  pix_b_fu,
  output logic [3:0]  pix_b_fv
);

  logic        issue;
  logic        issue_last;
  logic [47:0] hu;
  logic [47:0] hv;
  logic [47:0] hw;
  logic        write;
  logic [1:0]  slot;
  logic [1:0]  next_slot;
  logic [15:1] first;
  logic [1:0]  entry_0;
  logic [1:0]  entry [1:15];
  logic [15:1] last;
  logic [15:1] no_source;
  logic [19:0] weight_x [2];
  logic [19:0] weight_y [2];
  logic [27:0] step_ux [2];
  logic [27:0] step_uy [2];
  logic [27:0] step_vx [2];
  logic [27:0] step_vy [2];
  logic [27:0] step_x_7;
  logic [27:0] step_y_7;
  logic [9:0]  tiles_w [4];
  logic [9:0]  tiles_h [4];
  logic [2:0]  last_level [4];
  logic [7:0]  bias [4];
  logic [1:0]  ctx [4];
  logic        frame [4];
  logic        w_ok;
  logic [3:0]  s;
  logic [18:0] rcp;
  logic [8:0]  rcp_high;
  logic [21:0] uv;
  logic        uv_ok;
  logic [3:0]  s_held;
  logic [18:0] rcp_6;
  logic [3:0]  s_6;
  logic [19:0] weight_x_6;
  logic [19:0] weight_y_6;
  logic [8:0]  lambda;
  logic [2:0]  level;
  logic [3:0]  fraction;
  logic [21:0] u_7;
  logic [43:0] pair_8;
  logic [43:0] pair_10;
  logic [43:0] pair_12;
  logic [43:0] pair_14;
  logic        in_picture;
  logic [4:0]  pair_load;
  logic [4:0]  pair_clk;
  logic        reciprocal_clk;

  dve_stepper u_stepper (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .span_start (span_start),
    .span_beats (span_beats),
    .span_hu    (span_hu),
    .span_hv    (span_hv),
    .span_hw    (span_hw),
    .span_du    (span_du),
    .span_dv    (span_dv),
    .span_dw    (span_dw),
    .issue      (issue),
    .issue_last (issue_last),
    .hu         (hu),
    .hv         (hv),
    .hw         (hw)
  );

  // span tables: a pixel still reads its span's entry after the next span has started, the
  // matrix terms up to one span later and the sizes up to three
  assign write = span_start && span_beats != 3'd0;
  assign next_slot = slot + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (write) begin
      slot <= next_slot;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_matrix
    logic        matrix_clk;
    logic [19:0] matrix_weight_x;
    logic [19:0] matrix_weight_y;
    logic [27:0] matrix_step_ux;
    logic [27:0] matrix_step_uy;
    logic [27:0] matrix_step_vx;
    logic [27:0] matrix_step_vy;

    dve_clock_gate u_matrix_gate (
      .clk(clk),
      .en(write && next_slot[0] == 1'(i)),
      .test_en(test_mode),
      .gated_clk(matrix_clk)
    );

    always_ff @(posedge matrix_clk) begin
      matrix_weight_x <= span_dw[31:12];
      matrix_weight_y <= span_ew[31:12];
      matrix_step_ux <= 28'($signed(span_du[31:6])) + (28'($signed(span_dw[31:12])) <<< 7);
      matrix_step_uy <= 28'($signed(span_eu[31:6])) + (28'($signed(span_ew[31:12])) <<< 7);
      matrix_step_vx <= 28'($signed(span_dv[31:6])) + (28'($signed(span_dw[31:12])) <<< 7);
      matrix_step_vy <= 28'($signed(span_ev[31:6])) + (28'($signed(span_ew[31:12])) <<< 7);
    end

    assign weight_x[i] = matrix_weight_x;
    assign weight_y[i] = matrix_weight_y;
    assign step_ux[i] = matrix_step_ux;
    assign step_uy[i] = matrix_step_uy;
    assign step_vx[i] = matrix_step_vx;
    assign step_vy[i] = matrix_step_vy;
  end

  for (genvar i = 0; i < 4; i++) begin : g_size
    logic       size_clk;
    logic [9:0] size_tiles_w;
    logic [9:0] size_tiles_h;
    logic [2:0] size_last_level;
    logic [7:0] size_bias;
    logic [1:0] size_ctx;
    logic       size_frame;

    dve_clock_gate u_size_gate (
      .clk(clk),
      .en(write && next_slot == 2'(i)),
      .test_en(test_mode),
      .gated_clk(size_clk)
    );

    always_ff @(posedge size_clk) begin
      size_tiles_w <= span_tiles_w == 10'd0 ? 10'd1 : span_tiles_w;
      size_tiles_h <= span_tiles_h == 10'd0 ? 10'd1 : span_tiles_h;
      size_last_level <= span_levels == 4'd0 ? 3'd0 : span_levels > 4'd8 ? 3'd7 : 3'(span_levels - 4'd1);
      size_bias <= span_bias;
      size_ctx <= span_ctx;
      size_frame <= span_frame;
    end

    assign tiles_w[i] = size_tiles_w;
    assign tiles_h[i] = size_tiles_h;
    assign last_level[i] = size_last_level;
    assign bias[i] = size_bias;
    assign ctx[i] = size_ctx;
    assign frame[i] = size_frame;
  end

  // pixel tokens: first[j] marks a pixel's first cycle at stage j
  assign entry_0 = span_start ? next_slot : slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 15'd0;
    end else begin
      first <= {first[14:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    entry[1] <= entry_0;
    for (int j = 2; j < 16; j++) begin
      entry[j] <= entry[j - 1];
    end
    last <= {last[14:1], issue_last};
    no_source[15:9] <= no_source[14:8];
    no_source[8] <= no_source[7] || !uv_ok;
    no_source[7:6] <= no_source[6:5];
    no_source[5] <= no_source[4] || !w_ok;
    no_source[4:2] <= no_source[3:1];
    no_source[1] <= !span_ctx_valid;
  end

  // reciprocal and projection
  dve_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_first (issue),
    .hw       (hw),
    .w_ok     (w_ok),
    .s        (s),
    .rcp      (rcp),
    .rcp_high (rcp_high)
  );

  dve_project u_project (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_first (issue),
    .hu       (hu),
    .hv       (hv),
    .rcp      (rcp),
    .rcp_high (rcp_high),
    .s        (s),
    .uv       (uv),
    .uv_ok    (uv_ok),
    .s_held   (s_held)
  );

  // derivatives and level of detail, weight and step terms read a cycle ahead
  dve_clock_gate u_reciprocal_gate (
    .clk(clk),
    .en(first[5]),
    .test_en(test_mode),
    .gated_clk(reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    rcp_6 <= rcp;
    s_6 <= s_held;
  end

  always_ff @(posedge clk) begin
    weight_x_6 <= weight_x[entry[5][0]];
    weight_y_6 <= weight_y[entry[5][0]];
    step_x_7 <= first[6] ? step_ux[entry[6][0]] : step_vx[entry[6][0]];
    step_y_7 <= first[6] ? step_uy[entry[6][0]] : step_vy[entry[6][0]];
  end

  dve_derivatives u_derivatives (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_first  (first[6]),
    .uv        (uv[19:0]),
    .weight_x  (weight_x_6),
    .weight_y  (weight_y_6),
    .step_x    (step_x_7),
    .step_y    (step_y_7),
    .rcp       (rcp_6),
    .s         (s_6),
    .lambda    (lambda)
  );

  dve_lod u_lod (
    .clk        (clk),
    .in_first   (first[12]),
    .lambda     (lambda),
    .bias       (bias[entry[13]]),
    .last_level (last_level[entry[13]]),
    .level      (level),
    .fraction   (fraction)
  );

  // projected coordinates wait for the level, loaded once a pixel
  assign pair_load = {first[13], first[11], first[9], first[7], first[6]};

  for (genvar j = 0; j < 5; j++) begin : g_pair_gate
    dve_clock_gate u_pair_gate (
      .clk(clk),
      .en(pair_load[j]),
      .test_en(test_mode),
      .gated_clk(pair_clk[j])
    );
  end

  always_ff @(posedge pair_clk[0]) begin
    u_7 <= uv;
  end

  always_ff @(posedge pair_clk[1]) begin
    pair_8 <= {u_7, uv};
  end

  always_ff @(posedge pair_clk[2]) begin
    pair_10 <= pair_8;
  end

  always_ff @(posedge pair_clk[3]) begin
    pair_12 <= pair_10;
  end

  always_ff @(posedge pair_clk[4]) begin
    pair_14 <= pair_12;
  end

  dve_footprint u_footprint (
    .clk          (clk),
    .u            (pair_14[43:22]),
    .v            (pair_14[21:0]),
    .level        (level),
    .fraction     (fraction),
    .tiles_w      (tiles_w[entry[14]]),
    .tiles_h      (tiles_h[entry[14]]),
    .in_picture   (in_picture),
    .out_level    (pix_level),
    .out_fraction (pix_f),
    .a_c0         (pix_a_c0),
    .a_c1         (pix_a_c1),
    .a_r0         (pix_a_r0),
    .a_r1         (pix_a_r1),
    .a_fu         (pix_a_fu),
    .a_fv         (pix_a_fv),
    .b_c0         (pix_b_c0),
    .b_c1         (pix_b_c1),
    .b_r0         (pix_b_r0),
    .b_r1         (pix_b_r1),
    .b_fu         (pix_b_fu),
    .b_fv         (pix_b_fv)
  );

  // output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= first[15];
    end
  end

  always_ff @(posedge clk) begin
    pix_ctx <= ctx[entry[15]];
    pix_frame <= frame[entry[15]];
    pix_last <= first[15] && last[15];
    pix_nosrc <= first[15] && (no_source[15] || !in_picture);
  end

endmodule
