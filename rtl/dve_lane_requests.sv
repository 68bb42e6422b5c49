module dve_lane_requests (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       push_need,
  input  logic             push_commit,
  input  logic [3:0][4:0]  push_slot,
  input  logic [3:0][9:0]  push_column,
  input  logic [3:0][12:0] push_row,
  input  logic [3:0]       push_two,
  input  logic [1:0]       push_ctx,
  input  logic             push_frame,
  input  logic [2:0]       push_level,
  input  logic             cancel,
  input  logic             ready,
  output logic [3:0]       free,

  output logic             miss_valid,
  output logic [4:0]       miss_slot,
  output logic [1:0]       miss_ctx,
  output logic             miss_frame,
  output logic [2:0]       miss_level,
  output logic [9:0]       miss_tile_x,
  output logic [12:0]      miss_row,
  output logic             miss_two
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 35;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [2:0]                  head;
  logic [2:0]                  tail;
  logic [2:0]                  total;
  logic [3:0]                  stage_need;
  logic [3:0][WIDTH-1:0]       stage;
  logic [3:0][2:0]             offset;
  logic [2:0]                  staged;
  logic                        pop;
  logic [3:0]                  free_stay;
  logic [3:0]                  free_take;
  logic [DEPTH-1:0]            entry_load;

  // room is taken when a lookup commits, and its requests enter the queue one cycle later
  always_comb begin
    total = 3'd0;
    for (int i = 0; i < 4; i++) begin
      total = total + 3'(push_need[i]);
    end
    staged = 3'd0;
    for (int i = 0; i < 4; i++) begin
      offset[i] = staged;
      staged = staged + 3'(stage_need[i]);
    end
    pop = ready && free + {1'b0, staged} != 4'(DEPTH);
    free_stay = free + 4'(pop);
    free_take = free_stay - {1'b0, total};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_need <= 4'd0;
    end else begin
      stage_need <= push_commit && !cancel ? push_need : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      stage[i] <= {push_slot[i], push_ctx, push_frame, push_level, push_column[i], push_row[i], push_two[i]};
    end
  end

  // staged requests packed behind the tail
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_next;
    logic [WIDTH-1:0] entry_data;

    always_comb begin
      entry_load[e] = 1'b0;
      entry_next = stage[0];
      for (int i = 0; i < 4; i++) begin
        if (stage_need[i] && tail + offset[i] == 3'(e)) begin
          entry_load[e] = 1'b1;
          entry_next = stage[i];
        end
      end
    end

    dve_clock_gate u_entry_gate (
      .clk(clk),
      .en(entry_load[e]),
      .test_en(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= entry_next;
    end

    assign entry[e] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      free <= 4'(DEPTH);
    end else begin
      if (cancel) begin
        free <= 4'(DEPTH);
      end else if (push_commit) begin
        free <= free_take;
      end else begin
        free <= free_stay;
      end
      if (cancel) begin
        head <= tail;
      end else begin
        if (pop) begin
          head <= head + 3'd1;
        end
        tail <= tail + staged;
      end
    end
  end

  // miss port: one request a cycle while the registered miss_ready is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= pop && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {miss_slot, miss_ctx, miss_frame, miss_level, miss_tile_x, miss_row, miss_two} <= entry[head];
    end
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
      assert (!push_commit || {1'b0, total} <= free);
    end
  end
`endif

endmodule
