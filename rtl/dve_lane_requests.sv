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

  // The queue holds lookups, not requests: the six lookups of one BEAT can
  // make 24 requests, and eight lookups cost little more than eight requests.
  // Requests 2j and 2j + 1 share column j's slot and tile column, request
  // 2j + 1 is always a one-row request of the lower row, and the upper row
  // (row - 1, when a request names it) is kept as one bit each.
  localparam int DEPTH = 8;
  localparam int WIDTH = 57;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [2:0]                  head;
  logic [2:0]                  tail;
  logic [3:0]                  used;
  logic                        take;
  logic                        stage_valid;
  logic [WIDTH-1:0]            stage;
  logic [WIDTH-1:0]            head_entry;
  logic [3:0]                  head_need;
  logic [1:0]                  head_two;
  logic [1:0]                  head_upper;
  logic [1:0][4:0]             head_slot;
  logic [1:0][9:0]             head_column;
  logic [12:0]                 head_row;
  logic [1:0]                  head_ctx;
  logic                        head_frame;
  logic [2:0]                  head_level;
  logic [3:0]                  sent;
  logic [3:0]                  left;
  logic [3:0]                  pick;
  logic                        last;
  logic                        pop;
  logic                        release_entry;

  // room is taken when a lookup commits, and its entry is written one cycle later
  assign take = push_commit && push_need != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    stage <= {push_need, push_two[2], push_two[0], push_row[2] != push_row[1], push_row[0] != push_row[1],
              push_slot[2], push_slot[0], push_column[2], push_column[0], push_row[1], push_ctx, push_frame, push_level};
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    dve_clock_gate u_entry_gate (
      .clk(clk),
      .en(stage_valid && tail == 3'(e)),
      .test_en(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= stage;
    end

    assign entry[e] = entry_data;
  end

  // requests of the head lookup, lowest index first
  always_comb begin
    head_entry = entry[head];
    {head_need, head_two, head_upper, head_slot, head_column, head_row, head_ctx, head_frame, head_level} = head_entry;
    left = head_need & ~sent;
    pick = left & ~{left[2:0] | {left[1:0], 1'b0} | {left[0], 2'b00}, 1'b0};
    last = (left & ~pick) == 4'd0;
    pop = ready && used != 4'd0;
    release_entry = pop && last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      used <= 4'd0;
      sent <= 4'd0;
      free <= 4'(DEPTH);
    end else if (cancel) begin
      head <= tail;
      used <= 4'd0;
      sent <= 4'd0;
      free <= 4'(DEPTH);
    end else begin
      free <= free + 4'(release_entry) - 4'(take);
      used <= used + 4'(stage_valid) - 4'(release_entry);
      tail <= tail + 3'(stage_valid);
      if (release_entry) begin
        head <= head + 3'd1;
        sent <= 4'd0;
      end else if (pop) begin
        sent <= sent | pick;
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
      miss_slot <= pick[1:0] != 2'b00 ? head_slot[0] : head_slot[1];
      miss_tile_x <= pick[1:0] != 2'b00 ? head_column[0] : head_column[1];
      miss_row <= (pick[0] && head_upper[0]) || (pick[2] && head_upper[1]) ? head_row - 13'd1 : head_row;
      miss_two <= (pick[0] && head_two[0]) || (pick[2] && head_two[1]);
      miss_ctx <= head_ctx;
      miss_frame <= head_frame;
      miss_level <= head_level;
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
      assert (!take || free != 4'd0);
      if (take) begin
        assert (push_slot[1] == push_slot[0] && push_slot[3] == push_slot[2]);
        assert (push_column[1] == push_column[0] && push_column[3] == push_column[2]);
        assert (push_row[3] == push_row[1] && !push_two[1] && !push_two[3]);
        assert (push_row[0] == push_row[1] || push_row[0] == push_row[1] - 13'd1);
        assert (push_row[2] == push_row[1] || push_row[2] == push_row[1] - 13'd1);
      end
    end
  end
`endif

endmodule
