module dve_stepper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        span_start,
  input  logic [2:0]  span_beats,
  input  logic [47:0] span_hu,
  input  logic [47:0] span_hv,
  input  logic [47:0] span_hw,
  input  logic [31:0] span_du,
  input  logic [31:0] span_dv,
  input  logic [31:0] span_dw,
  output logic        issue,
  output logic        issue_last,
  output logic [47:0] hu,
  output logic [47:0] hv,
  output logic [47:0] hw
);

  logic        second;
  logic [4:0]  left;
  logic [4:0]  span_pixels;
  logic [47:0] next_hu;
  logic [47:0] next_hv;
  logic [47:0] next_hw;
  logic        step_clk;

  // issue control
  assign span_pixels = 5'(span_beats) * 5'd3;
  assign issue = span_start ? (span_beats != 3'd0) : (!second && left != 5'd0);
  assign issue_last = !span_start && !second && left == 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      left <= 5'd0;
    end else begin
      second <= issue;
      if (span_start) begin
        left <= span_pixels - 5'(span_beats != 3'd0);
      end else if (issue) begin
        left <= left - 5'd1;
      end
    end
  end

  // The vector of a pixel stays on the outputs for both of its cycles. The start vector
  // is read from the span register only when the span starts and is copied with no step.
  assign hu = span_start ? span_hu : next_hu;
  assign hv = span_start ? span_hv : next_hv;
  assign hw = span_start ? span_hw : next_hw;

  dve_clock_gate u_step_gate (
    .clk(clk),
    .en(second || span_start),
    .test_en(test_mode),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    next_hu <= hu + ({{16{span_du[31]}}, span_du} & {48{!span_start}});
    next_hv <= hv + ({{16{span_dv[31]}}, span_dv} & {48{!span_start}});
    next_hw <= hw + ({{16{span_dw[31]}}, span_dw} & {48{!span_start}});
  end

endmodule
