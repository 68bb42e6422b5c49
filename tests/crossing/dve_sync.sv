// dve_sync for the crossing proof only. Each bit that changed in the step
// before an edge is caught at its old or new value, and the whole
// synchronizer may then resolve one edge earlier or later than two flip-flops
// would, but never goes back to an older value.
module dve_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] middle;
  logic [WIDTH-1:0] late;
  logic [1:0]       lag;
  (* anyseq *) logic [WIDTH-1:0] resolve;
  (* anyseq *) logic [1:0]       lag_choice;

  always @($global_clock) begin
    d_before <= d;
  end

  always_ff @(posedge clk) begin
    meta <= (d & resolve) | (d_before & ~resolve);
    middle <= meta;
    late <= middle;
    if (lag_choice > lag + 2'd1) begin
      lag <= lag + 2'd1;
    end else if (lag_choice == 2'd3) begin
      lag <= 2'd2;
    end else begin
      lag <= lag_choice;
    end
  end

  assign q = (lag == 2'd0) ? meta : ((lag == 2'd1) ? middle : late);

endmodule
