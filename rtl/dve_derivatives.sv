module dve_derivatives (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_first,
  input  logic [19:0] uv,
  input  logic [19:0] weight_x,
  input  logic [19:0] weight_y,
  input  logic [27:0] step_x,
  input  logic [27:0] step_y,
  input  logic [18:0] rcp,
  input  logic [3:0]  s,
  output logic [8:0]  lambda
);

  logic        first_1;
  logic        shift_clk;
  logic        rcp_clk;
  logic [18:0] rcp_2;
  logic [8:0]  rcp_high_2;
  logic [3:0]  s_1;
  logic [3:0]  s_2;
  logic [3:0]  s_3;
  logic [3:0]  s_4;
  logic [19:0] coordinate;
  logic [19:0] weight_x_offset;
  logic [19:0] weight_y_offset;
  logic [29:0] weighted_x_high_product;
  logic [29:0] weighted_x_low_product;
  logic [29:0] weighted_y_high_product;
  logic [29:0] weighted_y_low_product;
  logic [29:0] weighted_x_high;
  logic [29:0] weighted_x_low;
  logic [29:0] weighted_y_high;
  logic [29:0] weighted_y_low;
  logic [19:0] coordinate_1;
  logic [18:0] rcp_3;
  logic signed [40:0] total_x;
  logic signed [40:0] total_y;
  logic signed [26:0] gradient_x;
  logic signed [26:0] gradient_y;
  logic [26:0] gradient_x_offset;
  logic [26:0] gradient_y_offset;
  logic [35:0] derivative_x_high_product;
  logic [35:0] derivative_x_low_product;
  logic [35:0] derivative_y_high_product;
  logic [35:0] derivative_y_low_product;
  logic [35:0] derivative_x_high;
  logic [35:0] derivative_x_low;
  logic [35:0] derivative_y_high;
  logic [35:0] derivative_y_low;
  logic signed [44:0] derivative_x;
  logic signed [44:0] derivative_y;
  logic [43:0] ones_x;
  logic [43:0] ones_y;
  logic [31:0] shifted_x;
  logic [31:0] shifted_y;
  logic        negative_x;
  logic        negative_y;
  logic [23:0] rho_x;
  logic [23:0] rho_y;
  logic [8:0]  lambda_x;
  logic [8:0]  lambda_y;

  // u derivatives in the pixel's first cycle, v derivatives in its second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
    end else begin
      first_1 <= in_first;
    end
  end

  dve_clock_gate u_shift_gate (
    .clk(clk),
    .en(in_first),
    .test_en(test_mode),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    s_1 <= s;
  end

  dve_clock_gate u_rcp_gate (
    .clk(clk),
    .en(first_1),
    .test_en(test_mode),
    .gated_clk(rcp_clk)
  );

  always_ff @(posedge rcp_clk) begin
    rcp_2 <= rcp;
    rcp_high_2 <= rcp[18] ? 9'h100 : rcp[17:9];
  end

  always_ff @(posedge clk) begin
    s_2 <= s_1;
    s_3 <= s_2;
    s_4 <= s_3;
  end

  // coordinate times the w weights, both offset by 2^19 to multiply unsigned; a footprint
  // inside the picture keeps U >>> 4 within 20 bits
  assign coordinate = {~uv[19], uv[18:0]};
  assign weight_x_offset = {~weight_x[19], weight_x[18:0]};
  assign weight_y_offset = {~weight_y[19], weight_y[18:0]};
  dve_multiply_add #(
    .WidthA (20),
    .WidthB (10),
    .WidthP (30)
  ) u_weight_x_high (
    .a (coordinate),
    .b (weight_x_offset[19:10]),
    .c (30'd0),
    .p (weighted_x_high_product)
  );

  dve_multiply_add #(
    .WidthA (20),
    .WidthB (10),
    .WidthP (30)
  ) u_weight_x_low (
    .a (coordinate),
    .b (weight_x_offset[9:0]),
    .c (30'd0),
    .p (weighted_x_low_product)
  );

  dve_multiply_add #(
    .WidthA (20),
    .WidthB (10),
    .WidthP (30)
  ) u_weight_y_high (
    .a (coordinate),
    .b (weight_y_offset[19:10]),
    .c (30'd0),
    .p (weighted_y_high_product)
  );

  dve_multiply_add #(
    .WidthA (20),
    .WidthB (10),
    .WidthP (30)
  ) u_weight_y_low (
    .a (coordinate),
    .b (weight_y_offset[9:0]),
    .c (30'd0),
    .p (weighted_y_low_product)
  );

  always_ff @(posedge clk) begin
    weighted_x_high <= weighted_x_high_product;
    weighted_x_low <= weighted_x_low_product;
    weighted_y_high <= weighted_y_high_product;
    weighted_y_low <= weighted_y_low_product;
    coordinate_1 <= coordinate;
  end

  // gradients of the numerators, m >>> 6 - floor(coordinate * weight / 2^12); the step input
  // carries m >>> 6 + weight * 2^7, which takes the weight's offset back, and the coordinate's
  // offset comes back as coordinate * 2^19
  assign total_x = 41'($signed({step_x, 12'hFFF})) - $signed({1'b0, weighted_x_high, 10'd0}) - $signed({11'd0, weighted_x_low}) + $signed({2'd0, coordinate_1, 19'd0});
  assign total_y = 41'($signed({step_y, 12'hFFF})) - $signed({1'b0, weighted_y_high, 10'd0}) - $signed({11'd0, weighted_y_low}) + $signed({2'd0, coordinate_1, 19'd0});

  always_ff @(posedge clk) begin
    gradient_x <= 27'(total_x >>> 12);
    gradient_y <= 27'(total_y >>> 12);
  end

  // times the reciprocal, gradient offset by 2^26
  assign gradient_x_offset = {~gradient_x[26], gradient_x[25:0]};
  assign gradient_y_offset = {~gradient_y[26], gradient_y[25:0]};
  dve_multiply_add #(
    .WidthA (27),
    .WidthB (9),
    .WidthP (36)
  ) u_derivative_x_high (
    .a (gradient_x_offset),
    .b (rcp_high_2),
    .c (36'd0),
    .p (derivative_x_high_product)
  );

  dve_multiply_add #(
    .WidthA (27),
    .WidthB (9),
    .WidthP (36)
  ) u_derivative_x_low (
    .a (gradient_x_offset),
    .b (rcp_2[8:0]),
    .c (36'd0),
    .p (derivative_x_low_product)
  );

  dve_multiply_add #(
    .WidthA (27),
    .WidthB (9),
    .WidthP (36)
  ) u_derivative_y_high (
    .a (gradient_y_offset),
    .b (rcp_high_2),
    .c (36'd0),
    .p (derivative_y_high_product)
  );

  dve_multiply_add #(
    .WidthA (27),
    .WidthB (9),
    .WidthP (36)
  ) u_derivative_y_low (
    .a (gradient_y_offset),
    .b (rcp_2[8:0]),
    .c (36'd0),
    .p (derivative_y_low_product)
  );

  always_ff @(posedge clk) begin
    derivative_x_high <= derivative_x_high_product;
    derivative_x_low <= derivative_x_low_product;
    derivative_y_high <= derivative_y_high_product;
    derivative_y_low <= derivative_y_low_product;
    rcp_3 <= rcp_2;
  end

  // the gradient's offset comes back as rcp * 2^26, and the high part is shifted one
  // place further when rcp = 2^18; |d >>> (20 - s)| is ((d ^ sign) >> (20 - s)) + sign
  assign derivative_x = $signed((rcp_3[18] ? {derivative_x_high[34:0], 10'd0} : {derivative_x_high, 9'd0}) - {rcp_3, 26'd0} + {9'd0, derivative_x_low});
  assign derivative_y = $signed((rcp_3[18] ? {derivative_y_high[34:0], 10'd0} : {derivative_y_high, 9'd0}) - {rcp_3, 26'd0} + {9'd0, derivative_y_low});

  always_ff @(posedge clk) begin
    ones_x <= derivative_x[43:0] ^ {44{derivative_x[44]}};
    ones_y <= derivative_y[43:0] ^ {44{derivative_y[44]}};
    negative_x <= derivative_x[44];
    negative_y <= derivative_y[44];
  end

  // saturated at 2^24 - 1
  assign shifted_x = 32'(ones_x >> (5'd20 - 5'(s_4)));
  assign shifted_y = 32'(ones_y >> (5'd20 - 5'(s_4)));

  always_ff @(posedge clk) begin
    rho_x <= shifted_x[31:24] != 8'd0 || &shifted_x[23:0] ? 24'hFFFFFF : shifted_x[23:0] + 24'(negative_x);
    rho_y <= shifted_y[31:24] != 8'd0 || &shifted_y[23:0] ? 24'hFFFFFF : shifted_y[23:0] + 24'(negative_y);
  end

  // log2 in Q.4, plus 128; rho = 0 gives 0 like rho = 1
  dve_log2 u_log2_x (
    .value  (rho_x),
    .result (lambda_x)
  );

  dve_log2 u_log2_y (
    .value  (rho_y),
    .result (lambda_y)
  );

  always_ff @(posedge clk) begin
    lambda <= lambda_x > lambda_y ? lambda_x : lambda_y;
  end

endmodule
