module dve_project (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_first,
  input  logic [47:0] hu,
  input  logic [47:0] hv,
  input  logic [18:0] rcp,
  input  logic [8:0]  rcp_high,
  input  logic [3:0]  s,
  output logic [21:0] uv,
  output logic        uv_ok,
  output logic [3:0]  s_held
);

  logic        first_1;
  logic        first_2;
  logic        first_3;
  logic        first_4;
  logic        first_5;
  logic        first_6;
  logic [32:0] hu_2;
  logic [32:0] hv_2;
  logic        ok_2;
  logic [32:0] hv_4;
  logic        ok_4;
  logic        ok_5;
  logic        ok_6;
  logic [32:0] operand;
  logic [41:0] high_product;
  logic [41:0] low_product;
  logic [41:0] part_high;
  logic [41:0] part_low;
  logic [18:0] rcp_5;
  logic signed [51:0] product;
  logic signed [29:0] shifted;
  logic        range_ok;
  logic        in_range;
  logic        u_in_range;
  logic        numerator_clk;
  logic        wait_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      first_4 <= 1'b0;
      first_5 <= 1'b0;
      first_6 <= 1'b0;
    end else begin
      first_1 <= in_first;
      first_2 <= first_1;
      first_3 <= first_2;
      first_4 <= first_3;
      first_5 <= first_4;
      first_6 <= first_5;
    end
  end

  // numerators wait for the reciprocal, loaded once a pixel. A numerator beyond 33 bits
  // puts |U| above 2^23 and the pixel outside the picture, so 33 bits are kept.
  dve_clock_gate u_numerator_gate (
    .clk(clk),
    .en(first_1),
    .test_en(test_mode),
    .gated_clk(numerator_clk)
  );

  always_ff @(posedge numerator_clk) begin
    hu_2 <= {~hu[32], hu[31:0]};
    hv_2 <= {~hv[32], hv[31:0]};
    ok_2 <= (&hu[47:32] || hu[47:32] == 16'd0) && (&hv[47:32] || hv[47:32] == 16'd0);
  end

  dve_clock_gate u_wait_gate (
    .clk(clk),
    .en(first_3),
    .test_en(test_mode),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    hv_4 <= hv_2;
    ok_4 <= ok_2;
  end

  // U in the pixel's first cycle, V in its second. The numerator is offset by 2^32 to
  // multiply unsigned, and the sum takes the offset back.
  always_ff @(posedge clk) begin
    operand <= first_3 ? hu_2 : hv_4;
  end

  dve_multiply_add #(
    .WidthA (33),
    .WidthB (9),
    .WidthP (42)
  ) u_multiply_high (
    .a (operand),
    .b (rcp_high),
    .c (42'd0),
    .p (high_product)
  );

  dve_multiply_add #(
    .WidthA (33),
    .WidthB (9),
    .WidthP (42)
  ) u_multiply_low (
    .a (operand),
    .b (rcp[8:0]),
    .c (42'd0),
    .p (low_product)
  );

  always_ff @(posedge clk) begin
    part_high <= high_product;
    part_low <= low_product;
    rcp_5 <= rcp;
    s_held <= s;
    ok_5 <= ok_4;
    ok_6 <= ok_5;
  end

  assign product = $signed((rcp_5[18] ? {part_high, 10'd0} : {1'b0, part_high, 9'd0}) + {10'd0, part_low} - {1'b0, rcp_5, 32'd0});
  assign shifted = 30'(product >>> (5'd30 - 5'(s_held)));
  assign range_ok = &shifted[29:21] || shifted[29:21] == 9'd0;

  always_ff @(posedge clk) begin
    uv <= shifted[21:0];
    in_range <= range_ok;
  end

  always_ff @(posedge clk) begin
    if (first_6) begin
      u_in_range <= in_range;
    end
  end

  assign uv_ok = ok_6 && u_in_range && in_range;

endmodule
