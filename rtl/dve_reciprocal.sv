module dve_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_first,
  input  logic [47:0] hw,
  output logic        w_ok,
  output logic [3:0]  s,
  output logic [18:0] rcp,
  output logic [8:0]  rcp_high
);

  logic [3:0]  shift;
  logic [16:0] normal;
  logic        first_1;
  logic        first_2;
  logic        first_3;
  logic        result_clk;
  logic [7:0]  index_1;
  logic [8:0]  low_1;
  logic [3:0]  s_1;
  logic        ok_1;
  logic [15:0] seed;
  logic [23:0] offset;
  logic [15:0] seed_2;
  logic [3:0]  s_2;
  logic        ok_2;
  logic [3:0]  s_3;
  logic        ok_3;
  logic [11:0] factor;
  logic [36:0] addend;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  // normalize
  always_comb begin
    shift = 4'd8;
    for (int b = 0; b <= 8; b++) begin
      if (hw[22 + b]) begin
        shift = 4'(8 - b);
      end
    end
  end

  assign normal = 17'((hw[29:0] << shift) >> 13);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
    end else begin
      first_1 <= in_first;
      first_2 <= first_1;
      first_3 <= first_2;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= normal[16:9];
    low_1 <= normal[8:0];
    s_1 <= shift;
    ok_1 <= hw[47:31] == 17'd0 && hw[30:22] != 9'd0;
  end

  // seed
  dve_seed_table u_seed_table (
    .index  (index_1),
    .seed   (seed),
    .offset (offset)
  );

  // one multiplier for both Newton-Raphson products: the first cycle forms
  // t - 2^20 + 2047 = (offset + seed * (511 - low)) >> 13, the second
  // rcp = (seed * (2^20 - 2047) + 2^18 + seed * (t - 2^20 + 2047)) >> 18
  always_ff @(posedge clk) begin
    seed_2 <= seed;
    factor <= first_1 ? {3'd0, ~low_1} : product[24:13];
    addend <= first_1 ? {13'd0, offset} : {1'b0, seed_2, 20'd0} - {10'd0, seed_2, 11'd0} + {21'd0, seed_2} + 37'h40000;
    s_2 <= s_1;
    ok_2 <= ok_1;
  end

  dve_multiply_add #(
    .WidthA (16),
    .WidthB (12),
    .WidthP (37)
  ) u_multiply (
    .a (seed_2),
    .b (factor),
    .c (addend),
    .p (product)
  );

  always_ff @(posedge clk) begin
    s_3 <= s_2;
    ok_3 <= ok_2;
    s <= s_3;
    w_ok <= ok_3;
  end

  dve_clock_gate u_result_gate (
    .clk(clk),
    .en(first_3),
    .test_en(test_mode),
    .gated_clk(result_clk)
  );

  // rcp reaches 2^18 only with its low bits zero, so its high part is also given as
  // nine bits, 256 standing for 512, to keep the multipliers at nine rows
  always_ff @(posedge result_clk) begin
    rcp <= product[36:18];
    rcp_high <= product[36] ? 9'h100 : product[35:27];
  end

endmodule
