module dve_lane_tags #(
  parameter int REUSE_DELAY = 304
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [8:0]       now,

  input  logic             pix_valid,
  input  logic [1:0]       pix_ctx,
  input  logic             pix_frame,
  input  logic             pix_nosrc,
  input  logic [2:0]       pix_level,
  input  logic [3:0]       pix_f,
  input  logic [13:0]      pix_a_c0,
  input  logic [13:0]      pix_a_c1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]      pix_a_r0,
  input  logic [13:0]      pix_a_r1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       pix_a_fu,
  input  logic [3:0]       pix_a_fv,
  input  logic [13:0]      pix_b_c0,
  input  logic [13:0]      pix_b_c1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]      pix_b_r0,
  input  logic [13:0]      pix_b_r1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       pix_b_fu,
  input  logic [3:0]       pix_b_fv,

  input  logic             flip_valid,
  input  logic [1:0]       flip_ctx,
  input  logic             flip_frame,
  input  logic             cancel,
  input  logic             sent_valid,
  input  logic [4:0]       sent_slot,
  input  logic [2:0]       sent_row,
  input  logic             sent_two,

  input  logic [1:0]       done_valid,
  input  logic [1:0][4:0]  done_slot,
  input  logic [1:0][1:0]  done_pair,
  input  logic [1:0]       done_half,

  input  logic [3:0]       queue_free,
  output logic [3:0]       request_need,
  output logic             request_commit,
  output logic [3:0][4:0]  request_slot,
  output logic [3:0][9:0]  request_column,
  output logic [3:0][12:0] request_row,
  output logic [3:0]       request_two,
  output logic [1:0]       request_ctx,
  output logic             request_frame,
  output logic [2:0]       request_level,

  output logic             first_valid,
  output logic [31:0]      first_footprint,
  output logic             first_late,
  output logic [3:0]       first_f,
  output logic             first_nosrc,
  output logic             first_used,
  output logic             second_valid,
  output logic [31:0]      second_footprint,
  output logic             second_late,

  output logic [255:0]     row_valid
);

  localparam int SLOTS = 32;

  // prefix OR in five doubling steps, so the priority is log depth
  function automatic logic [31:0] prefix(input logic [31:0] bits);
    prefix = bits;
    for (int d = 1; d < SLOTS; d = 2 * d) begin
      prefix = prefix | (prefix << d);
    end
  endfunction

  function automatic logic [31:0] lowest(input logic [31:0] bits);
    lowest = bits & ~(prefix(bits) << 1);
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    encode = '0;
    for (int i = 0; i < SLOTS; i++) begin
      encode = encode | ({5{onehot[i]}} & 5'(i));
    end
  endfunction

  // window starting at row top holds the lookup rows, with block = r0 >> 3 and above = block - 1
  function automatic logic covers(input logic [12:0] top, input logic [9:0] block, input logic [9:0] above,
                                  input logic [7:0] same, input logic [7:0] below);
    covers = (top[12:3] == block && same[top[2:0]]) || (top[12:3] == above && below[top[2:0]]);
  endfunction

  // tag state
  logic [SLOTS-1:0][1:0]  tag_ctx;
  logic [SLOTS-1:0]       tag_frame;
  logic [SLOTS-1:0][2:0]  tag_level;
  logic [SLOTS-1:0][9:0]  tag_column;
  logic [SLOTS-1:0][12:0] tag_top;
  logic [SLOTS-1:0][8:0]  tag_expire;
  logic [SLOTS-1:0]       tag_match;
  logic [SLOTS-1:0]       tag_aged;
  logic [8*SLOTS-1:0]     row_pending;
  logic [8*SLOTS-1:0]     row_half0;
  logic [8*SLOTS-1:0]     row_half1;
  logic [8*SLOTS-1:0]     row_absent;

  // pixel register, with the level L+1 footprint
  logic        pixel_clk;
  logic [1:0]  pixel_ctx;
  logic        pixel_frame;
  logic        pixel_nosrc;
  logic [2:0]  pixel_level;
  logic [3:0]  pixel_f;
  logic [13:0] pixel_b_c0;
  logic [13:0] pixel_b_c1;
  logic [12:0] pixel_b_r0;
  logic [12:0] pixel_b_r1;
  logic [3:0]  pixel_b_fu;
  logic [3:0]  pixel_b_fv;

  // lookup register, level L in the cycle after the pixel arrives and level L+1 in the next
  logic        next_active;
  logic        next_second;
  logic        next_valid;
  logic [2:0]  next_level;
  logic [13:0] next_c0;
  logic [13:0] next_c1;
  logic [12:0] next_r0;
  logic [12:0] next_r1;
  logic [3:0]  next_fu;
  logic [3:0]  next_fv;
  logic        next_two_rows;
  logic [1:0][12:0] walk_row;
  logic [13:0] walk_step;
  logic        look_active;
  logic        look_second;
  logic        look_valid;
  logic [2:0]  look_level;
  logic [13:0] look_c0;
  logic [13:0] look_c1;
  logic [12:0] look_r0;
  logic [12:0] look_r1;
  logic [9:0]  look_above;
  logic [3:0]  look_fu;
  logic [3:0]  look_fv;
  logic        look_two_columns;
  logic        look_two_rows;
  logic        look_boundary;
  logic        look_up;
  logic [7:0]  same_mask;
  logic [7:0]  below_mask;

  // match stage
  logic [9:0]       look_column0;
  logic [9:0]       look_column1;
  logic [SLOTS-1:0] look_hit0;
  logic [SLOTS-1:0] look_hit1;
  logic [SLOTS-1:0] look_seen0;
  logic [SLOTS-1:0] look_seen1;
  logic [SLOTS-1:0] look_absent0;
  logic [SLOTS-1:0] look_absent1;
  logic [SLOTS-1:0] look_eligible;
  logic [SLOTS-1:0] look_first0;
  logic [SLOTS-1:0] look_first1;
  logic             prior_key;
  logic [3:0]       look_same_key;
  logic [1:0][1:0]  look_row_equal;

  // decide stage
  logic                  decide_pixel;
  logic                  decide_second;
  logic                  decide_valid;
  logic [1:0]            decide_ctx;
  logic                  decide_frame;
  logic [2:0]            decide_level;
  logic [1:0][9:0]       decide_column;
  logic [12:0]           decide_row0;
  logic [12:0]           decide_row1;
  logic [12:0]           decide_top;
  logic                  decide_two_columns;
  logic                  decide_two_rows;
  logic                  decide_boundary;
  logic [1:0]            decide_hit_any;
  logic [1:0][SLOTS-1:0] decide_hit_onehot;
  logic [1:0][SLOTS-1:0] decide_hit_below;
  logic [1:0]            decide_absent0;
  logic [1:0]            decide_absent1;
  logic [SLOTS-1:0]      decide_eligible;
  logic [3:0]            decide_same_key;
  logic [1:0][1:0]       decide_row_equal;
  logic [21:0]           decide_footprint;
  logic [3:0]            decide_f;
  logic                  decide_nosrc;

  // outcome of the lookup decided one cycle earlier
  logic [1:0]            prior_valid;
  logic [1:0]            prior_alloc;
  logic [1:0][SLOTS-1:0] prior_onehot;
  logic [1:0]            prior_request0;
  logic [1:0]            prior_request1;
  logic [SLOTS-1:0]      prior_touch;

  logic [1:0]            killed;
  logic [1:0]            raw_hit;
  logic [1:0]            raw_pending0;
  logic [1:0]            raw_pending1;
  logic [3:0]            new_from;
  logic [1:0]            new_hit;
  logic [1:0][SLOTS-1:0] new_onehot;
  logic [1:0]            new_pending0;
  logic [1:0]            new_pending1;
  logic [1:0]            use_new;
  logic [1:0]            hit;
  logic [1:0]            absent0;
  logic [1:0]            absent1;
  logic [1:0]            needed;
  logic [1:0]            need_row0;
  logic [1:0]            need_row1;
  logic [1:0]            miss;
  logic [1:0][1:0]       count;
  logic [SLOTS-1:0]      free_slots;
  logic [SLOTS-1:0]      candidate0;
  logic [SLOTS-1:0]      candidate1;
  logic                  have0;
  logic                  have1;
  logic [1:0][SLOTS-1:0] alloc_onehot;
  logic                  slots_ok;
  logic                  room_ok;
  logic                  ok;
  logic [1:0][SLOTS-1:0] final_onehot;
  logic [1:0][4:0]       final_slot;
  logic [1:0][7:0]       row_mask;
  logic [SLOTS-1:0]      touch_pre;
  logic [SLOTS-1:0]      allocate_pre;
  logic [SLOTS-1:0]      touch;
  logic [SLOTS-1:0]      allocate;
  logic [1:0][SLOTS-1:0] done_hit;
  logic [SLOTS-1:0]      sent_hit;
  logic [SLOTS-1:0]      request_first;
  logic [SLOTS-1:0]      request_second;
  logic [7:0]            done_first_half;
  logic [7:0]            done_second_half;
  logic [7:0]            sent_rows;
  logic [8:0]            expire_time;
  logic                  flip_new;

  // pixel register, written by the front every second cycle at most
  dve_clock_gate u_pixel_gate (
    .clk(clk),
    .en(pix_valid),
    .test_en(test_mode),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_ctx <= pix_ctx;
    pixel_frame <= pix_frame;
    pixel_nosrc <= pix_nosrc;
    pixel_level <= pix_level;
    pixel_f <= pix_f;
    pixel_b_c0 <= pix_b_c0;
    pixel_b_c1 <= pix_b_c1;
    pixel_b_r0 <= pix_b_r0[12:0];
    pixel_b_r1 <= pix_b_r1[12:0];
    pixel_b_fu <= pix_b_fu;
    pixel_b_fv <= pix_b_fv;
  end

  // next lookup: level L straight from the front, level L+1 from the pixel register
  always_comb begin
    if (pix_valid) begin
      next_active = 1'b1;
      next_second = 1'b0;
      next_valid = !pix_nosrc;
      next_level = pix_level;
      next_c0 = pix_a_c0;
      next_c1 = pix_a_c1;
      next_r0 = pix_a_r0[12:0];
      next_r1 = pix_a_r1[12:0];
      next_fu = pix_a_fu;
      next_fv = pix_a_fv;
    end else begin
      next_active = look_active && !look_second;
      next_second = 1'b1;
      next_valid = look_active && !look_second && !pixel_nosrc && pixel_f != 4'd0;
      next_level = pixel_level + 3'd1;
      next_c0 = pixel_b_c0;
      next_c1 = pixel_b_c1;
      next_r0 = pixel_b_r0;
      next_r1 = pixel_b_r1;
      next_fu = pixel_b_fu;
      next_fv = pixel_b_fv;
    end
    next_two_rows = next_r0[0] != next_r1[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_active <= 1'b0;
      look_valid <= 1'b0;
    end else begin
      look_active <= next_active;
      look_valid <= next_valid;
    end
  end

  // Row 0 of the last lookup at each of the two levels. A lookup whose row 0
  // lies one to seven rows above it walks up the source, and a window that
  // it opens ends at its row 1, so that the next lookups of the walk fall
  // inside it.
  assign walk_step = {1'b0, walk_row[next_second]} - {1'b0, next_r0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_row <= '0;
    end else if (next_valid) begin
      walk_row[next_second] <= next_r0;
    end
  end

  always_ff @(posedge clk) begin
    look_second <= next_second;
    look_up <= walk_step[13:3] == '0 && walk_step[2:0] != '0;
    look_level <= next_level;
    look_c0 <= next_c0;
    look_c1 <= next_c1;
    look_r0 <= next_r0;
    look_r1 <= next_r1;
    look_above <= next_r0[12:3] - 10'd1;
    look_fu <= next_fu;
    look_fv <= next_fv;
    look_two_columns <= next_c0[13:4] != next_c1[13:4];
    look_two_rows <= next_two_rows;
    look_boundary <= next_two_rows && next_r0[2:0] == 3'd7;
    for (int n = 0; n < 8; n++) begin
      same_mask[n] <= 3'(n) <= next_r0[2:0] && 4'(n) + 4'd7 >= {1'b0, next_r0[2:0]} + 4'(next_two_rows);
      below_mask[n] <= 4'(n) >= {1'b0, next_r0[2:0]} + 4'(next_two_rows) + 4'd1;
    end
  end

  // compare against every tag
  always_comb begin
    look_column0 = look_c0[13:4];
    look_column1 = look_c1[13:4];
    for (int s = 0; s < SLOTS; s++) begin
      logic       key_equal;
      logic       window;
      logic [7:0] absent_rows;
      row_absent[8 * s +: 8] = ~row_pending[8 * s +: 8] & ~(row_half0[8 * s +: 8] & row_half1[8 * s +: 8]);
      key_equal = tag_match[s] && tag_ctx[s] == pixel_ctx && tag_frame[s] == pixel_frame && tag_level[s] == look_level;
      window = covers(tag_top[s], look_r0[12:3], look_above, same_mask, below_mask);
      look_hit0[s] = look_valid && key_equal && window && tag_column[s] == look_column0;
      look_hit1[s] = look_valid && look_two_columns && key_equal && window && tag_column[s] == look_column1;
      absent_rows = row_absent[8 * s +: 8];
      look_absent0[s] = absent_rows[look_r0[2:0]];
      look_absent1[s] = absent_rows[look_r1[2:0]];
      look_eligible[s] = tag_aged[s] && row_pending[8 * s +: 8] == 8'd0 && !look_hit0[s] && !look_hit1[s];
    end
    look_seen0 = prefix(look_hit0);
    look_seen1 = prefix(look_hit1);
    look_first0 = look_hit0 & ~(look_seen0 << 1);
    look_first1 = look_hit1 & ~(look_seen1 << 1);
  end

  // same key as the lookup now deciding, whose allocation the tags do not show yet
  always_comb begin
    prior_key = decide_valid && decide_ctx == pixel_ctx && decide_frame == pixel_frame && decide_level == look_level
                && covers(decide_top, look_r0[12:3], look_above, same_mask, below_mask);
    look_same_key[0] = prior_key && look_column0 == decide_column[0];
    look_same_key[1] = prior_key && look_column0 == decide_column[1];
    look_same_key[2] = prior_key && look_two_columns && look_column1 == decide_column[0];
    look_same_key[3] = prior_key && look_two_columns && look_column1 == decide_column[1];
    look_row_equal[0][0] = look_r0[2:0] == decide_row0[2:0];
    look_row_equal[0][1] = look_r0[2:0] == decide_row1[2:0];
    look_row_equal[1][0] = look_r1[2:0] == decide_row0[2:0];
    look_row_equal[1][1] = look_r1[2:0] == decide_row1[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_pixel <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      decide_pixel <= look_active;
      decide_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_second <= look_second;
    decide_ctx <= pixel_ctx;
    decide_frame <= pixel_frame;
    decide_level <= look_level;
    decide_column[0] <= look_column0;
    decide_column[1] <= look_column1;
    decide_row0 <= look_r0;
    decide_row1 <= look_r1;
    decide_top <= !look_up ? look_r0 : look_r1 >= 13'd7 ? look_r1 - 13'd7 : '0;
    decide_two_columns <= look_two_columns;
    decide_two_rows <= look_two_rows;
    decide_boundary <= look_boundary;
    decide_hit_any[0] <= look_hit0 != '0;
    decide_hit_any[1] <= look_hit1 != '0;
    decide_hit_onehot[0] <= look_first0;
    decide_hit_onehot[1] <= look_first1;
    decide_hit_below[0] <= ~look_seen0;
    decide_hit_below[1] <= ~look_seen1;
    decide_absent0[0] <= (look_first0 & look_absent0) != '0;
    decide_absent0[1] <= (look_first1 & look_absent0) != '0;
    decide_absent1[0] <= (look_first0 & look_absent1) != '0;
    decide_absent1[1] <= (look_first1 & look_absent1) != '0;
    decide_eligible <= look_eligible;
    decide_same_key <= look_same_key;
    decide_row_equal <= look_row_equal;
    decide_footprint <= {look_fv, look_fu, look_c1[3:0], look_c0[3:0], look_r1[2:0], look_r0[2:0]};
    decide_f <= pixel_f;
    decide_nosrc <= pixel_nosrc;
  end

  // hits, corrected for the lookup decided one cycle earlier
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      killed[j] = 1'b0;
      raw_pending0[j] = 1'b0;
      raw_pending1[j] = 1'b0;
      for (int u = 0; u < 2; u++) begin
        logic same_slot;
        same_slot = prior_valid[u] && (prior_onehot[u] & decide_hit_onehot[j]) != '0;
        killed[j] = killed[j] | (same_slot & prior_alloc[u]);
        raw_pending0[j] = raw_pending0[j] | (same_slot & ((decide_row_equal[0][0] & prior_request0[u])
                                                          | (decide_row_equal[0][1] & prior_request1[u])));
        raw_pending1[j] = raw_pending1[j] | (same_slot & ((decide_row_equal[1][0] & prior_request0[u])
                                                          | (decide_row_equal[1][1] & prior_request1[u])));
        new_from[2 * j + u] = prior_valid[u] & prior_alloc[u] & decide_same_key[2 * j + u];
      end
      raw_hit[j] = decide_hit_any[j] & ~killed[j];
      new_hit[j] = new_from[2 * j] | new_from[2 * j + 1];
      new_onehot[j] = new_from[2 * j] ? prior_onehot[0] : prior_onehot[1];
      new_pending0[j] = new_from[2 * j] ? (decide_row_equal[0][0] & prior_request0[0]) | (decide_row_equal[0][1] & prior_request1[0])
                                       : (decide_row_equal[0][0] & prior_request0[1]) | (decide_row_equal[0][1] & prior_request1[1]);
      new_pending1[j] = new_from[2 * j] ? (decide_row_equal[1][0] & prior_request0[0]) | (decide_row_equal[1][1] & prior_request1[0])
                                       : (decide_row_equal[1][0] & prior_request0[1]) | (decide_row_equal[1][1] & prior_request1[1]);
      use_new[j] = new_hit[j] && (!raw_hit[j] || (new_onehot[j] & decide_hit_below[j]) != '0);
      hit[j] = raw_hit[j] | new_hit[j];
      absent0[j] = use_new[j] ? !new_pending0[j] : decide_absent0[j] & ~raw_pending0[j];
      absent1[j] = use_new[j] ? !new_pending1[j] : decide_absent1[j] & ~raw_pending1[j];
      needed[j] = decide_valid && (j == 0 || decide_two_columns);
      need_row0[j] = !hit[j] || absent0[j];
      need_row1[j] = decide_two_rows && (!hit[j] || absent1[j]);
      miss[j] = needed[j] & ~hit[j];
      if (!needed[j]) begin
        count[j] = 2'd0;
      end else if (need_row0[j] && need_row1[j]) begin
        count[j] = decide_boundary ? 2'd2 : 2'd1;
      end else begin
        count[j] = {1'b0, need_row0[j] | need_row1[j]};
      end
    end
  end

  // allocation, lowest eligible slot first
  always_comb begin
    free_slots = decide_eligible & ~prior_touch;
    candidate0 = lowest(free_slots);
    candidate1 = lowest(free_slots & ~candidate0);
    have0 = free_slots != '0;
    have1 = (free_slots & ~candidate0) != '0;
    alloc_onehot[0] = candidate0;
    alloc_onehot[1] = miss[0] ? candidate1 : candidate0;
    if (miss[0] && miss[1]) begin
      slots_ok = have1;
    end else if (miss[0] || miss[1]) begin
      slots_ok = have0;
    end else begin
      slots_ok = 1'b1;
    end
    room_ok = count[0] == 2'd0 && count[1] == 2'd0 || queue_free != 4'd0;
    ok = decide_valid & slots_ok & room_ok;
    for (int j = 0; j < 2; j++) begin
      if (miss[j]) begin
        final_onehot[j] = alloc_onehot[j];
      end else if (use_new[j]) begin
        final_onehot[j] = new_onehot[j];
      end else begin
        final_onehot[j] = decide_hit_onehot[j];
      end
      final_slot[j] = encode(final_onehot[j]);
      row_mask[j] = ({8{need_row0[j]}} & (8'd1 << decide_row0[2:0])) | ({8{need_row1[j]}} & (8'd1 << decide_row1[2:0]));
    end
    // everything below is decided without the room and slot checks, which gate it last
    for (int s = 0; s < SLOTS; s++) begin
      touch_pre[s] = (needed[0] && final_onehot[0][s]) || (needed[1] && final_onehot[1][s]);
      allocate_pre[s] = (miss[0] && alloc_onehot[0][s]) || (miss[1] && alloc_onehot[1][s]);
    end
    touch = {SLOTS{ok}} & touch_pre;
    allocate = {SLOTS{ok}} & allocate_pre;
    expire_time = now + 9'(REUSE_DELAY - 2);
    flip_new = flip_valid && decide_ctx == flip_ctx && decide_frame == flip_frame;
  end

  // row requests: rows r and r+1 of one tile go as one request
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      request_need[2 * j] = needed[j] & (need_row0[j] | need_row1[j]);
      request_row[2 * j] = need_row0[j] ? decide_row0 : decide_row1;
      request_two[2 * j] = need_row0[j] & need_row1[j] & ~decide_boundary;
      request_need[2 * j + 1] = needed[j] & need_row0[j] & need_row1[j] & decide_boundary;
      request_row[2 * j + 1] = decide_row1;
      request_two[2 * j + 1] = 1'b0;
      request_slot[2 * j] = final_slot[j];
      request_slot[2 * j + 1] = final_slot[j];
      request_column[2 * j] = decide_column[j];
      request_column[2 * j + 1] = decide_column[j];
    end
    request_commit = ok;
    request_ctx = decide_ctx;
    request_frame = decide_frame;
    request_level = decide_level;
  end

  // tag keys and last reference, clocked only when written
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        key_clk;
    logic        expire_clk;
    logic [1:0]  key_ctx;
    logic        key_frame;
    logic [2:0]  key_level;
    logic [9:0]  key_column;
    logic [12:0] key_top;
    logic [8:0]  expire;

    dve_clock_gate u_key_gate (
      .clk(clk),
      .en(allocate[s]),
      .test_en(test_mode),
      .gated_clk(key_clk)
    );

    dve_clock_gate u_expire_gate (
      .clk(clk),
      .en(touch[s]),
      .test_en(test_mode),
      .gated_clk(expire_clk)
    );

    always_ff @(posedge key_clk) begin
      key_ctx <= decide_ctx;
      key_frame <= decide_frame;
      key_level <= decide_level;
      key_column <= miss[0] && alloc_onehot[0][s] ? decide_column[0] : decide_column[1];
      key_top <= decide_top;
    end

    always_ff @(posedge expire_clk) begin
      expire <= expire_time;
    end

    assign tag_ctx[s] = key_ctx;
    assign tag_frame[s] = key_frame;
    assign tag_level[s] = key_level;
    assign tag_column[s] = key_column;
    assign tag_top[s] = key_top;
    assign tag_expire[s] = expire;
  end

  // The aged flag rises REUSE_DELAY - 1 cycles after the last reference, and the
  // allocation that reads it decides one cycle later. The flag holds once it is set,
  // so the expiry compares nine bits of the cycle count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_match <= '0;
      tag_aged <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate[s]) begin
          tag_match[s] <= !flip_new;
        end else if (flip_valid && tag_ctx[s] == flip_ctx && tag_frame[s] == flip_frame) begin
          tag_match[s] <= 1'b0;
        end
        if (touch[s]) begin
          tag_aged[s] <= 1'b0;
        end else if (now == tag_expire[s]) begin
          tag_aged[s] <= 1'b1;
        end
      end
    end
  end

  // slot and row events of the cycle
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      done_hit[0][s] = done_valid[0] && done_slot[0] == 5'(s);
      done_hit[1][s] = done_valid[1] && done_slot[1] == 5'(s);
      sent_hit[s] = sent_valid && sent_slot == 5'(s);
      request_first[s] = ok && needed[0] && final_onehot[0][s];
      request_second[s] = ok && needed[1] && final_onehot[1][s];
    end
    for (int r = 0; r < 8; r++) begin
      done_first_half[r] = done_pair[r % 2] == 2'(r / 2) && !done_half[r % 2];
      done_second_half[r] = done_pair[r % 2] == 2'(r / 2) && done_half[r % 2];
      sent_rows[r] = sent_row == 3'(r) || (sent_two && sent_row + 3'd1 == 3'(r));
    end
  end

  // row pending and written halves. A cancel keeps the rows of the request leaving on the
  // miss port in that cycle, because it reaches the top after the cancel and will be filled.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 0; r < 8; r++) begin
        logic half0_next;
        logic half1_next;
        logic hold;
        half0_next = !allocate[s] && (row_half0[8 * s + r] || (done_hit[r % 2][s] && done_first_half[r] && row_pending[8 * s + r]));
        half1_next = !allocate[s] && (row_half1[8 * s + r] || (done_hit[r % 2][s] && done_second_half[r] && row_pending[8 * s + r]));
        row_half0[8 * s + r] <= half0_next;
        row_half1[8 * s + r] <= half1_next;
        hold = row_pending[8 * s + r] && !(half0_next && half1_next) && !allocate[s];
        if (!rst_n) begin
          row_pending[8 * s + r] <= 1'b0;
        end else if (cancel) begin
          row_pending[8 * s + r] <= sent_hit[s] && sent_rows[r];
        end else begin
          row_pending[8 * s + r] <= hold || (request_first[s] && row_mask[0][r]) || (request_second[s] && row_mask[1][r]);
        end
      end
    end
  end

  assign row_valid = row_half0 & row_half1;

  // results and the outcome that the next lookup corrects for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      prior_valid <= '0;
    end else begin
      first_valid <= decide_pixel & ~decide_second;
      second_valid <= decide_pixel & decide_second;
      prior_valid[0] <= ok & needed[0];
      prior_valid[1] <= ok & needed[1];
    end
  end

  always_ff @(posedge clk) begin
    prior_alloc <= miss;
    prior_onehot <= final_onehot;
    prior_request0 <= need_row0 & ~{2{cancel}};
    prior_request1 <= need_row1 & ~{2{cancel}};
    prior_touch <= touch;
  end

  // the level L result is taken in the cycle after its decision, the level L+1 result
  // may wait one more cycle for an even cycle
  always_ff @(posedge clk) begin
    first_footprint <= {decide_footprint, decide_two_columns ? final_slot[1] : final_slot[0], final_slot[0]};
    first_late <= decide_valid & ~ok;
    first_f <= decide_f;
    first_nosrc <= decide_nosrc;
    first_used <= decide_f != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (decide_pixel && decide_second) begin
      second_footprint <= {decide_footprint, decide_two_columns ? final_slot[1] : final_slot[0], final_slot[0]};
      second_late <= decide_valid & ~ok;
    end
  end

endmodule
