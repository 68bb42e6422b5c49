module dve_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_nosrc,
  input  logic        in_late,
  input  logic [31:0] t00,
  input  logic [31:0] t10,
  input  logic [31:0] t01,
  input  logic [31:0] t11,
  input  logic [3:0]  a_fu,
  input  logic [3:0]  a_fv,
  input  logic [3:0]  b_fu,
  input  logic [3:0]  b_fv,
  input  logic [3:0]  f,
  output logic        out_valid,
  output logic [63:0] out_pixel,
  output logic        out_late
);

  logic [5:0]   valid;
  logic [3:0]   late;
  logic [3:0]   keep;
  logic [3:0]   second_fu;
  logic [3:0]   second_fv;
  logic [127:0] texels;
  logic [3:0]   fu;
  logic [3:0]   fv_1;
  logic [3:0]   f_1;
  logic [3:0]   f_2;
  logic [3:0]   f_3;
  logic [11:0]  top_1 [4];
  logic [11:0]  bottom_1 [4];
  logic [15:0]  level_2 [4];
  logic [15:0]  first_3 [4];
  logic [63:0]  pixel_4;
  logic [63:0]  pixel_5;
  logic         late_5;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    late <= {late[2:0], in_late && !in_nosrc};
    keep <= {keep[2:0], !in_nosrc && !in_late};
    f_1 <= f;
    f_2 <= f_1;
    f_3 <= f_2;
  end

  // level L in the pixel's first cycle, level L+1 in its second: a pixel comes at most every
  // second cycle, so both levels share the filter
  always_ff @(posedge clk) begin
    if (in_valid) begin
      second_fu <= b_fu;
      second_fv <= b_fv;
    end
  end

  assign texels = {t11, t01, t10, t00};
  assign fu = in_valid ? a_fu : second_fu;

  always_ff @(posedge clk) begin
    fv_1 <= in_valid ? a_fv : second_fv;
  end

  // each blend a * (16 - w) + b * w is formed as a + sum over the bits of w of (w[i] ? b : a) * 2^i,
  // since 16 - w = ~w + 1 for a 4-bit w
  for (genvar c = 0; c < 4; c++) begin : g_component
    logic [7:0]  texel00;
    logic [7:0]  texel10;
    logic [7:0]  texel01;
    logic [7:0]  texel11;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] blended;
    /* verilator lint_on UNUSEDSIGNAL */

    assign texel00 = texels[8 * c +: 8];
    assign texel10 = texels[32 + 8 * c +: 8];
    assign texel01 = texels[64 + 8 * c +: 8];
    assign texel11 = texels[96 + 8 * c +: 8];

    // along the rows
    always_ff @(posedge clk) begin
      top_1[c] <= 12'(texel00) + 12'(fu[0] ? texel10 : texel00) + (12'(fu[1] ? texel10 : texel00) << 1)
                  + (12'(fu[2] ? texel10 : texel00) << 2) + (12'(fu[3] ? texel10 : texel00) << 3);
      bottom_1[c] <= 12'(texel01) + 12'(fu[0] ? texel11 : texel01) + (12'(fu[1] ? texel11 : texel01) << 1)
                     + (12'(fu[2] ? texel11 : texel01) << 2) + (12'(fu[3] ? texel11 : texel01) << 3);
    end

    // between the rows
    always_ff @(posedge clk) begin
      level_2[c] <= 16'(top_1[c]) + 16'(fv_1[0] ? bottom_1[c] : top_1[c]) + (16'(fv_1[1] ? bottom_1[c] : top_1[c]) << 1)
                    + (16'(fv_1[2] ? bottom_1[c] : top_1[c]) << 2) + (16'(fv_1[3] ? bottom_1[c] : top_1[c]) << 3);
      first_3[c] <= level_2[c];
    end

    // between the levels, rounded: level L is held while level L+1 is formed
    assign blended = 20'(first_3[c]) + 20'd8 + 20'(f_3[0] ? level_2[c] : first_3[c]) + (20'(f_3[1] ? level_2[c] : first_3[c]) << 1)
                     + (20'(f_3[2] ? level_2[c] : first_3[c]) << 2) + (20'(f_3[3] ? level_2[c] : first_3[c]) << 3);

    always_ff @(posedge clk) begin
      pixel_4[16 * c +: 16] <= blended[19:4];
    end
  end

  // output, one stage later so that the result keeps its cycle from the lead FIFO read
  always_ff @(posedge clk) begin
    pixel_5 <= valid[3] && keep[3] ? pixel_4 : 64'd0;
    late_5 <= valid[3] && late[3];
    out_pixel <= pixel_5;
    out_late <= late_5;
  end

  assign out_valid = valid[5];

endmodule
