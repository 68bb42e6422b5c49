module dve_outstanding_table #(
  parameter int LANES = 6,
  localparam int LW = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  cancel,
  input  logic                  withdraw,
  input  logic [3:0]            frame,
  input  logic                  request_valid,
  input  logic [29:0]           request_key,
  input  logic [LW-1:0]         request_lane,
  input  logic [4:0]            request_slot,
  output logic                  decide_valid,
  output logic                  decide_new,
  output logic [6:0]            decide_id,
  output logic [7:0]            used,
  input  logic [1:0]            close_valid,
  input  logic [1:0][6:0]       close_id,
  input  logic [6:0]            look_id,
  input  logic [127:0]          look_select,
  input  logic                  look_take,
  input  logic                  look_last,
  output logic [LANES-1:0]      look_dest,
  output logic [LANES-1:0][4:0] look_slot,
  output logic [2:0]            look_row,
  output logic                  look_half
);

  localparam int ENTRIES = 128;
  localparam int GROUPS = 8;
  localparam int OPEN = 16;
  localparam int OW = $clog2(OPEN);

  logic [ENTRIES-1:0]                 busy;
  logic [ENTRIES-1:0]                 deliver;
  logic [ENTRIES-1:0][LANES-1:0]      dest;
  logic [ENTRIES-1:0][LANES-1:0][4:0] slot;
  logic [ENTRIES-1:0][3:0]            position;

  logic [OPEN-1:0]                    open_valid;
  logic [OPEN-1:0][29:0]              open_key;
  logic [OPEN-1:0][6:0]               open_id;
  logic [OPEN-1:0][LANES-1:0]         open_lanes;
  logic [OW-1:0]                      open_next;

  logic [OPEN-1:0]                    same_key;
  logic [OPEN-1:0]                    joins;
  logic [OPEN-1:0]                    closing;
  logic                               hit;
  logic [6:0]                         hit_id;
  logic                               allocate;
  logic [LANES-1:0]                   lane_bit;

  logic [GROUPS-1:0]                  spare_valid;
  logic [GROUPS-1:0][3:0]             spare;
  logic [GROUPS-1:0]                  spare_group;
  logic [6:0]                         spare_id;
  logic [GROUPS-1:0]                  spare_taken;
  logic [ENTRIES-1:0]                 taken;

  logic [3:0]                         frame_seen;
  logic [3:0]                         frame_flip;

  logic                               freed;
  logic                               allocate_count;
  logic                               freed_count;
  logic [3:0]                         stored_position;
  logic [3:0]                         look_position;
  logic                               step_valid;
  logic [6:0]                         step_id;
  logic [3:0]                         step_position;
  logic [ENTRIES-1:0]                 step_select;
  logic                               look_deliver;
  logic [LANES-1:0]                   look_lanes;
  logic [LANES-1:0][4:0]              look_slots;
  logic                               late_join;
  logic [ENTRIES-1:0]                 write_select;

  logic [LW-1:0]                      d_lane;
  logic [4:0]                         d_slot;
  logic [2:0]                         d_row;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_bit
    assign lane_bit[i] = (request_lane == LW'(i));
  end

  // merge window: the sixteen latest allocations that have not been closed.
  // Only these take a second lane, which covers adjacent spans on different
  // lanes; an older entry is simply not found and the request allocates.
  for (genvar k = 0; k < OPEN; k++) begin : g_compare
    assign same_key[k] = open_valid[k] && (open_key[k] == request_key);
    assign joins[k] = same_key[k] && ((open_lanes[k] & lane_bit) == '0);
  end

  assign hit = (joins != '0);

  // at most one open entry holds a key, so the id is an OR of the joined ones
  always_comb begin
    hit_id = '0;
    for (int k = 0; k < OPEN; k++) begin
      hit_id = hit_id | (joins[k] ? open_id[k] : 7'd0);
    end
  end

  assign allocate = request_valid && !hit;

  // closing: a beat of the burst has reached the return path (its head or the
  // entry behind it), or the context started a frame with the entry's frame bit
  always_ff @(posedge clk) begin
    frame_seen <= frame;
  end

  assign frame_flip = frame ^ frame_seen;

  for (genvar k = 0; k < OPEN; k++) begin : g_closing
    logic returned;
    logic restarted;

    assign returned = (close_valid[0] && (open_id[k] == close_id[0])) ||
                      (close_valid[1] && (open_id[k] == close_id[1]));
    assign restarted = frame_flip[open_key[k][29:28]] && (open_key[k][27] == frame[open_key[k][29:28]]);
    assign closing[k] = returned || restarted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      open_valid <= '0;
      open_next <= '0;
    end else if (withdraw) begin
      open_valid <= '0;
    end else begin
      for (int k = 0; k < OPEN; k++) begin
        if (request_valid && joins[k]) begin
          open_lanes[k] <= open_lanes[k] | lane_bit;
        end
        if (closing[k] || (allocate && same_key[k])) begin
          open_valid[k] <= 1'b0;
        end
      end
      if (allocate) begin
        open_valid[open_next] <= !(frame_flip[request_key[29:28]] && (request_key[27] == frame[request_key[29:28]]));
        open_lanes[open_next] <= lane_bit;
        open_next <= open_next + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < OPEN; k++) begin : g_open
    logic        open_clk;
    logic [29:0] key;
    logic [6:0]  id;

    dve_clock_gate u_open_gate (
      .clk      (clk),
      .en       (allocate && (open_next == OW'(k))),
      .test_en  (test_mode),
      .gated_clk(open_clk)
    );

    always_ff @(posedge open_clk) begin
      key <= request_key;
      id <= spare_id;
    end

    assign open_key[k] = key;
    assign open_id[k] = id;
  end

  // free ids: each group of sixteen keeps its lowest free id ready, so an
  // allocation only picks a group
  always_comb begin
    logic below;
    below = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      spare_group[g] = spare_valid[g] && !below;
      below = below || spare_valid[g];
    end
  end

  always_comb begin
    spare_id = '0;
    for (int g = 0; g < GROUPS; g++) begin
      spare_id = spare_id | (spare_group[g] ? {3'(g), spare[g]} : 7'd0);
    end
  end

  assign spare_taken = allocate ? spare_group : '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_spare
    logic [15:0] free;
    logic [3:0]  lowest;
    logic        found;

    for (genvar j = 0; j < 16; j++) begin : g_free
      assign free[j] = !busy[16 * g + j] && !(spare_valid[g] && (spare[g] == 4'(j)));
      assign taken[16 * g + j] = spare_taken[g] && (spare[g] == 4'(j));
    end

    always_comb begin
      lowest = '0;
      found = 1'b0;
      for (int j = 15; j >= 0; j--) begin
        if (free[j]) begin
          lowest = 4'(j);
          found = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || cancel) begin
        spare_valid[g] <= 1'b0;
      end else if (!spare_valid[g] || spare_taken[g]) begin
        spare_valid[g] <= found;
        spare[g] <= lowest;
      end
    end
  end

  // decision register; the entry writes follow from it
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_new <= !hit;
    decide_id <= hit ? hit_id : spare_id;
    d_lane <= request_lane;
    d_slot <= request_slot;
    d_row <= request_key[3:1];
  end

  // entry selects, decoded from two fields so that the decoders are shared
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_select[e] = (decide_id[6:3] == 4'(e / 8)) && (decide_id[2:0] == 3'(e % 8));
      step_select[e] = (step_id[6:3] == 4'(e / 8)) && (step_id[2:0] == 3'(e % 8));
    end
  end

  // entry state
  assign freed = look_take && look_last;

  // Each entry keeps the row and half of its next beat, set to the first row
  // at the allocation and stepped by one half row for each beat. The step of
  // a taken lookup is written one edge later, which keeps the table read out
  // of these registers' input. A beat of the same id in the cycle of that
  // write takes its position from the write register. The last beat writes
  // nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= look_take && !look_last;
    end
  end

  always_ff @(posedge clk) begin
    step_id <= look_id;
    step_position <= look_position + 1'b1;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic write;
    logic stepped;
    logic position_clk;

    assign write = decide_valid && write_select[e];
    assign stepped = step_valid && step_select[e];

    always_ff @(posedge clk) begin
      if (!rst_n || cancel) begin
        busy[e] <= 1'b0;
      end else if (taken[e]) begin
        busy[e] <= 1'b1;
      end else if (freed && look_select[e]) begin
        busy[e] <= 1'b0;
      end
    end

    // a withdrawn burst keeps its id until its last beat but delivers nothing
    always_ff @(posedge clk) begin
      if (!rst_n || cancel || withdraw) begin
        deliver[e] <= 1'b0;
      end else if (taken[e]) begin
        deliver[e] <= 1'b1;
      end
    end

    dve_clock_gate u_position_gate (
      .clk      (clk),
      .en       ((write && decide_new) || stepped),
      .test_en  (test_mode),
      .gated_clk(position_clk)
    );

    logic [3:0] row_half;

    always_ff @(posedge position_clk) begin
      row_half <= (write && decide_new) ? {d_row, 1'b0} : step_position;
    end

    assign position[e] = row_half;

    // a lane's destination bit and slot form one gated group; an allocation
    // writes every lane's group and clears the bits of the other lanes
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic lane_clk;

      dve_clock_gate u_lane_gate (
        .clk      (clk),
        .en       (write && (decide_new || (d_lane == LW'(i)))),
        .test_en  (test_mode),
        .gated_clk(lane_clk)
      );

      logic       lane_dest;
      logic [4:0] lane_slot;

      always_ff @(posedge lane_clk) begin
        lane_dest <= (d_lane == LW'(i));
        lane_slot <= d_slot;
      end

      assign dest[e][i] = lane_dest;
      assign slot[e][i] = lane_slot;
    end
  end

  // count of busy ids, one edge behind the decision register; the arbiter's
  // room check leaves space for the requests in flight
  assign allocate_count = decide_valid && decide_new;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      freed_count <= 1'b0;
      used <= '0;
    end else begin
      freed_count <= freed;
      used <= used + 8'(allocate_count) - 8'(freed_count);
    end
  end

  // return lookup as an AND-OR over the one-hot id. A merge decided in the
  // cycle before the burst closed is written one edge after the lookup reads
  // the entry, so it is added here.
  always_comb begin
    look_deliver = 1'b0;
    stored_position = '0;
    look_lanes = '0;
    look_slots = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      look_deliver = look_deliver | (look_select[e] & deliver[e]);
      stored_position = stored_position | ({4{look_select[e]}} & position[e]);
      look_lanes = look_lanes | ({LANES{look_select[e]}} & dest[e]);
      look_slots = look_slots | ({5 * LANES{look_select[e]}} & slot[e]);
    end
  end

  assign look_position = (step_valid && (step_id == look_id)) ? step_position : stored_position;
  assign look_row = look_position[3:1];
  assign look_half = look_position[0];
  assign late_join = decide_valid && !decide_new && (decide_id == look_id);

  for (genvar i = 0; i < LANES; i++) begin : g_look
    logic joined;

    assign joined = late_join && (d_lane == LW'(i));
    assign look_dest[i] = (look_lanes[i] && look_deliver) || joined;
    assign look_slot[i] = joined ? d_slot : look_slots[i];
  end

endmodule
