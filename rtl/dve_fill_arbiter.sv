module dve_fill_arbiter #(
  parameter int LANES = 6,
  localparam int LW = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   flush,
  input  logic                   cancel,
  output logic                   withdraw,
  input  logic [LANES-1:0]       miss_valid,
  input  logic [LANES-1:0][4:0]  miss_slot,
  input  logic [LANES-1:0][1:0]  miss_ctx,
  input  logic [LANES-1:0]       miss_frame,
  input  logic [LANES-1:0][2:0]  miss_level,
  input  logic [LANES-1:0][9:0]  miss_tile_x,
  input  logic [LANES-1:0][12:0] miss_row,
  input  logic [LANES-1:0]       miss_two,
  output logic [LANES-1:0]       miss_ready,
  input  logic [3:0][9:0]        tiles_w,
  input  logic [3:0][7:0][30:0]  base,
  input  logic [3:0][9:0]        previous_tiles_w,
  input  logic [3:0][7:0][30:0]  previous_base,
  input  logic [3:0]             frame,
  output logic                   request_push,
  output logic [41:0]            request_data,
  input  logic [4:0]             request_count,
  input  logic [1:0]             close_valid,
  input  logic [1:0][6:0]        close_id,
  input  logic [6:0]             look_id,
  input  logic [127:0]           look_select,
  input  logic                   look_take,
  input  logic                   look_last,
  output logic [LANES-1:0]       look_dest,
  output logic [LANES-1:0][4:0]  look_slot,
  output logic [2:0]             look_row,
  output logic                   look_half
);

  localparam int BUFFER_DEPTH = 7;
  // A request is taken or withdrawn within about twice BACKLOG_LIMIT cycles
  // of its lookup. With the last lookups of a frame made within 64 cycles of
  // the frame start that ends it, and frame starts of a context at least 304
  // cycles apart, every request is addressed before its frame bit comes back.
  localparam int BACKLOG_LIMIT = 96;

  logic [LANES-1:0]          buffer_valid;
  logic [LANES-1:0][34:0]    buffer_head;
  logic [LANES-1:0][2:0]     buffer_count;
  logic [LANES-1:0]          buffer_pop;
  logic [LANES-1:0]          head_valid;
  logic [LANES-1:0][34:0]    head;
  logic [LANES-1:0]          head_take;
  logic [LANES-1:0]          head_direct;
  logic [2:0]                reset_hold;
  logic                      buffer_rst_n;
  logic                      lane_cancel;
  logic                      cancel_hold;
  logic                      drop;

  logic [LANES-1:0]          ready_one;
  logic [LANES-1:0]          ready_two;
  logic [LANES-1:0]          lane_clear;
  logic [LANES-1:0][7:0]     backlog;
  logic [LANES-1:0]          backlog_full;

  logic [LANES-1:0]          after;
  logic [LANES-1:0]          head_after;
  logic [LANES-1:0]          grant_above;
  logic [LW-1:0]             grant;
  logic [LANES-1:0]          grant_first;
  logic [LANES-1:0]          grant_any;
  logic [LANES-1:0]          grant_onehot;
  logic                      grant_valid;
  logic                      room;
  logic                      take;

  logic                      m_valid;
  logic [LW-1:0]             m_lane;
  logic [34:0]               m_request;
  logic [34:0]               m_pick;
  logic [1:0]                m_ctx;
  logic [2:0]                m_level;
  logic [1:0][13:0]          m_width;
  logic [1:0][9:0]           m_frame_stride;
  logic [30:0]               m_base;
  logic [1:0][9:0]           m_tiles_w;
  logic                      m_previous;
  logic [9:0]                m_stride;
  logic [30:0]               m_current_base;
  logic [30:0]               m_previous_base;

  logic [30:0]               c_base;
  logic [9:0]                c_stride;
  logic [9:0]                c_tile_row;
  logic [9:0]                c_tile_x;
  logic [2:0]                c_row;
  logic                      c_two;

  logic                      decide_valid;
  logic                      decide_new;
  logic [6:0]                decide_id;
  logic [7:0]                used;


  logic                      p_valid;
  logic [6:0]                p_id;
  logic [30:0]               p_base;
  logic [19:0]               p_product;
  logic [2:0]                p_row;
  logic                      p_two;

  logic                      q_valid;
  logic [6:0]                q_id;
  logic [30:0]               q_address;
  logic [2:0]                q_row;
  logic                      q_two;

  // the lanes enter reset two edges after the top, so their buffers stay
  // in reset a little longer to drop requests made before the lane reset
  always_ff @(posedge clk) begin
    reset_hold <= {reset_hold[1:0], rst_n};
  end

  assign buffer_rst_n = rst_n && (reset_hold == 3'b111);

  // A lane acts on fill_cancel two edges after the cancel and keeps the rows
  // of the request it sends in that cycle, which arrives one edge later.
  // Everything buffered and the requests arriving before that one are dropped.
  assign lane_cancel = cancel || withdraw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_hold <= 1'b0;
    end else begin
      cancel_hold <= lane_cancel;
    end
  end

  assign drop = lane_cancel || cancel_hold;

  // A lane is clear when neither the top nor the lane holds a request of it.
  // The lane pops its queue in the cycle after it registers miss_ready, so a
  // ready of two cycles ago and no request arriving now show its queue empty.
  always_ff @(posedge clk) begin
    ready_one <= miss_ready;
    ready_two <= ready_one;
  end

  assign lane_clear = ~head_valid & ~buffer_valid & ~miss_valid & ready_two;

  // backlog: cycles since each lane was last clear
  for (genvar i = 0; i < LANES; i++) begin : g_backlog_full
    assign backlog_full[i] = (backlog[i] == 8'(BACKLOG_LIMIT));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n || withdraw || lane_clear[i] || (backlog_full != '0)) begin
        backlog[i] <= '0;
      end else begin
        backlog[i] <= backlog[i] + 1'b1;
      end
    end
  end

  // Withdrawal: fill_cancel to every lane without a fabric reset, after which
  // the outstanding bursts deliver nothing. A lane that has not been clear for
  // BACKLOG_LIMIT cycles holds requests that can no longer make their pixels,
  // and such a backlog keeps two lanes' requests for the same rows too far
  // apart to merge.
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      withdraw <= 1'b0;
    end else begin
      withdraw <= (backlog_full != '0);
    end
  end

  // per-lane miss buffers of seven places and a head register, eight in
  // all; ready leaves room for four requests in flight
  for (genvar i = 0; i < LANES; i++) begin : g_buffer
    dve_sync_fifo #(
      .WIDTH(35),
      .DEPTH(BUFFER_DEPTH)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (buffer_rst_n),
      .test_mode(test_mode),
      .clear    (drop),
      .push     (miss_valid[i] && !head_direct[i]),
      .push_data({miss_slot[i], miss_ctx[i], miss_frame[i], miss_level[i], miss_tile_x[i], miss_row[i], miss_two[i]}),
      .pop      (buffer_pop[i]),
      .valid    (buffer_valid[i]),
      .head     (buffer_head[i]),
      .count    (buffer_count[i])
    );

    // a request that finds the buffer empty goes straight to the head
    assign buffer_pop[i] = !head_valid[i] || head_take[i];
    assign head_direct[i] = buffer_pop[i] && !buffer_valid[i];

    always_ff @(posedge clk) begin
      if (!buffer_rst_n || drop) begin
        head_valid[i] <= 1'b0;
      end else if (buffer_pop[i]) begin
        head_valid[i] <= buffer_valid[i] || miss_valid[i];
      end
    end

    logic        head_clk;
    logic [34:0] head_word;

    dve_clock_gate u_head_gate (
      .clk      (clk),
      .en       (buffer_pop[i] && (buffer_valid[i] || miss_valid[i])),
      .test_en  (test_mode),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (buffer_valid[i]) begin
        head_word <= buffer_head[i];
      end else begin
        head_word <= {miss_slot[i], miss_ctx[i], miss_frame[i], miss_level[i], miss_tile_x[i], miss_row[i], miss_two[i]};
      end
    end

    assign head[i] = head_word;

    always_ff @(posedge clk) begin
      if (!buffer_rst_n || drop) begin
        miss_ready[i] <= 1'b0;
      end else begin
        miss_ready[i] <= (4'(buffer_count[i]) + 4'(head_valid[i]) + 4'(miss_valid[i]) - 4'(head_take[i])) <= 4'd4;
      end
    end
  end

  // round robin over the head registers, one request a cycle: the lanes
  // after the last grant first, then from lane 0. The pointer is kept as a
  // mask of the lanes after the last grant.
  assign head_after = head_valid & after;

  always_comb begin
    logic found;
    found = 1'b0;
    grant_first = '0;
    grant_any = '0;
    for (int i = 0; i < LANES; i++) begin
      grant_first[i] = head_after[i] && !found;
      found = found || head_after[i];
    end
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      grant_any[i] = head_valid[i] && !found;
      found = found || head_valid[i];
    end
  end

  assign grant_onehot = (head_after != '0) ? grant_first : grant_any;
  assign grant_valid = (head_valid != '0);

  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      grant_above[i] = below;
      below = below || grant_onehot[i];
    end
  end

  always_comb begin
    grant = '0;
    for (int i = 0; i < LANES; i++) begin
      grant = grant | (grant_onehot[i] ? LW'(i) : '0);
    end
  end

  // A request enters only when the table and the request queue can take
  // everything in flight. The table keeps free the ids of the two requests
  // not yet counted, this one and a spare for the one-cycle lag of the
  // free-id search. The queue check is a register, a cycle old, so it keeps
  // the places of six requests not yet pushed.
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      room <= 1'b0;
    end else begin
      room <= (request_count <= 5'd10);
    end
  end

  assign take = grant_valid && room && (used <= 8'd124) && !flush && !lane_cancel;

  for (genvar i = 0; i < LANES; i++) begin : g_take
    assign head_take[i] = take && grant_onehot[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after <= {{(LANES - 1){1'b1}}, 1'b0};
      m_valid <= 1'b0;
    end else begin
      m_valid <= take;
      if (take) begin
        after <= grant_above;
      end
    end
  end

  always_comb begin
    m_pick = '0;
    for (int i = 0; i < LANES; i++) begin
      m_pick = m_pick | (grant_onehot[i] ? head[i] : 35'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      m_lane <= grant;
      m_request <= m_pick;
    end
  end

  // request word: slot, ctx, frame, level, tile column, first row, two rows
  assign m_ctx = m_request[29:28];
  assign m_level = m_request[26:24];

  dve_outstanding_table #(
    .LANES(LANES)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .cancel       (cancel),
    .withdraw     (withdraw),
    .frame        (frame),
    .request_valid(m_valid && !lane_cancel),
    .request_key  (m_request[29:0]),
    .request_lane (m_lane),
    .request_slot (m_request[34:30]),
    .decide_valid (decide_valid),
    .decide_new   (decide_new),
    .decide_id    (decide_id),
    .used         (used),
    .close_valid  (close_valid),
    .close_id     (close_id),
    .look_id      (look_id),
    .look_select  (look_select),
    .look_take    (look_take),
    .look_last    (look_last),
    .look_dest    (look_dest),
    .look_slot    (look_slot),
    .look_row     (look_row),
    .look_half    (look_half)
  );

  // address, first part: level width in texels and the stride in tiles.
  // A request of the frame before the current one uses that frame's bases.
  // Both frames' bases are picked by an AND-OR over their 32 candidates, and
  // the frame compare only selects between the two, so that it does not fan
  // out into the wide select.
  assign m_previous = (m_request[27] != frame[m_ctx]);
  for (genvar f = 0; f < 2; f++) begin : g_frame
    assign m_tiles_w[f] = f ? previous_tiles_w[m_ctx] : tiles_w[m_ctx];
    assign m_width[f] = {m_tiles_w[f], 4'd0} >> m_level;
    assign m_frame_stride[f] = (m_width[f] == '0) ? 10'd1 : 10'((m_width[f] + 14'd15) >> 4);
  end

  assign m_stride = m_frame_stride[m_previous];

  always_comb begin
    m_current_base = '0;
    m_previous_base = '0;
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 8; l++) begin
        if ((m_ctx == 2'(k)) && (m_level == 3'(l))) begin
          m_current_base = m_current_base | base[k][l];
          m_previous_base = m_previous_base | previous_base[k][l];
        end
      end
    end
  end

  assign m_base = m_previous ? m_previous_base : m_current_base;

  always_ff @(posedge clk) begin
    c_base <= m_base;
    c_stride <= m_stride;
    c_tile_x <= m_request[23:14];
    c_tile_row <= m_request[13:4];
    c_row <= m_request[3:1];
    c_two <= m_request[0];
  end

  // second part: rows of tiles times the stride, and the base plus the tile
  // column
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      p_valid <= 1'b0;
      q_valid <= 1'b0;
    end else begin
      p_valid <= decide_valid && decide_new;
      q_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_id <= decide_id;
    p_base <= c_base + 31'(c_tile_x);
    p_product <= c_tile_row * c_stride;
    p_row <= c_row;
    p_two <= c_two;
  end

  // third part: tile address, byte address [39:9]
  always_ff @(posedge clk) begin
    q_id <= p_id;
    q_address <= p_base + 31'(p_product);
    q_row <= p_row;
    q_two <= p_two;
  end

  assign request_push = q_valid;
  assign request_data = {q_address, q_row, q_id, q_two};

endmodule
