// The instances and wiring below copy those of dve and must be kept in step
// with it. Every input is free but for the assumptions at the end.
module crossing_check (
  input logic         clk,
  input logic         aclk,
  input logic         rst_n,
  input logic         aresetn,
  input logic         m_axi_arready,
  input logic         m_axi_rvalid,
  input logic [255:0] m_axi_rdata,
  input logic [6:0]   m_axi_rid,
  input logic [1:0]   m_axi_rresp,
  input logic         m_axi_rlast,
  input logic         request_want,
  input logic [41:0]  request_word,
  input logic         look_dest,
  input logic [4:0]   look_slot,
  input logic [2:0]   look_row,
  input logic         look_half,
  input logic         fill_credit,
  input logic         withdraw
);

  logic         main_rst_n;
  logic         fabric_rst_n;
  logic         main_flush;
  logic         main_cancel;
  logic         main_clear;
  logic         main_cleared;
  logic         fabric_hold;
  logic         fabric_clear;
  logic         fabric_drained;

  logic         request_push;
  logic [4:0]   request_count;
  logic         request_valid;
  logic [41:0]  request_head;
  logic         request_pop;
  logic         request_idle;
  logic         request_written_cleared;

  logic         return_push;
  logic [264:0] return_write;
  logic [3:0]   return_count;
  logic         return_idle;
  logic         return_read_cleared;
  logic         return_valid;
  logic [264:0] return_head;
  logic         return_pop;
  logic         return_next_valid;
  logic [7:0]   return_next;

  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [6:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;

  logic         error_seen;

  // design under proof, as in dve
  dve_sync #(
    .WIDTH(1)
  ) u_main_reset (
    .clk(clk),
    .d  (rst_n),
    .q  (main_rst_n)
  );

  dve_sync #(
    .WIDTH(1)
  ) u_fabric_reset (
    .clk(aclk),
    .d  (aresetn),
    .q  (fabric_rst_n)
  );

  dve_async_fifo #(
    .WIDTH(42),
    .DEPTH(16),
    .PEEK (1)
  ) u_request_fifo (
    .write_clk         (clk),
    .write_clear       (main_clear),
    .write_push        (request_push && !main_flush),
    .write_data        (request_word),
    .write_count       (request_count),
    .write_cleared     (),
    .read_seen_cleared (),
    .read_clk          (aclk),
    .read_clear        (fabric_clear),
    .read_pop          (request_pop),
    .read_valid        (request_valid),
    .read_data         (request_head),
    .read_next_valid   (),
    .read_next_data    (),
    .read_cleared      (request_idle),
    .write_seen_cleared(request_written_cleared),
    .test_mode         (1'b0)
  );

  dve_async_fifo #(
    .WIDTH(265),
    .DEPTH(8),
    .PEEK (8)
  ) u_return_fifo (
    .write_clk         (aclk),
    .write_clear       (fabric_clear),
    .write_push        (return_push),
    .write_data        (return_write),
    .write_count       (return_count),
    .write_cleared     (return_idle),
    .read_seen_cleared (return_read_cleared),
    .read_clk          (clk),
    .read_clear        (main_clear),
    .read_pop          (return_pop),
    .read_valid        (return_valid),
    .read_data         (return_head),
    .read_next_valid   (return_next_valid),
    .read_next_data    (return_next),
    .read_cleared      (),
    .write_seen_cleared(),
    .test_mode         (1'b0)
  );

  assign main_cleared = request_written_cleared && return_read_cleared;

  dve_reset_bridge u_reset_bridge (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .main_flush    (main_flush),
    .main_cancel   (main_cancel),
    .main_clear    (main_clear),
    .aclk          (aclk),
    .arst_n        (fabric_rst_n),
    .fabric_drained(fabric_drained),
    .main_cleared  (main_cleared),
    .fabric_hold   (fabric_hold),
    .fabric_clear  (fabric_clear)
  );

  dve_axi_fabric u_axi_fabric (
    .aclk         (aclk),
    .arst_n       (fabric_rst_n),
    .aresetn      (aresetn),
    .test_mode    (1'b0),
    .hold         (fabric_hold),
    .drained      (fabric_drained),
    .request_valid(request_valid),
    .request_data (request_head),
    .request_idle (request_idle),
    .request_pop  (request_pop),
    .return_push  (return_push),
    .return_data  (return_write),
    .return_count (return_count),
    .return_idle  (return_idle),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arid   (m_axi_arid),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  dve_fill_return #(
    .LANES(1)
  ) u_fill_return (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .test_mode        (1'b0),
    .flush            (main_flush),
    .cancel           (main_cancel),
    .withdraw         (withdraw),
    .return_valid     (return_valid),
    .return_data      (return_head),
    .return_next_valid(return_next_valid),
    .return_next      (return_next),
    .return_pop       (return_pop),
    .close_valid      (),
    .close_id         (),
    .look_id          (),
    .look_select      (),
    .look_take        (),
    .look_last        (),
    .look_dest        (look_dest),
    .look_slot        (look_slot),
    .look_row         (look_row),
    .look_half        (look_half),
    .fill_credit      (fill_credit),
    .fill_valid       (),
    .fill_slot        (),
    .fill_row         (),
    .fill_half        (),
    .fill_error       (),
    .fill_data        (),
    .fill_cancel      (),
    .error_seen       (error_seen)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // fill arbiter's request pipeline: a request is taken while the queue
  // check allows it and the main side runs, and is pushed four edges later
  logic       room;
  logic       take;
  logic [3:0] stage;

  assign take = request_want && room && !main_flush && !main_cancel;
  assign request_push = stage[3];

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      stage[0] <= 1'b0;
    end else begin
      stage[0] <= take;
    end
    if (!main_rst_n || main_cancel) begin
      room <= 1'b0;
      stage[3:1] <= '0;
    end else begin
      room <= (request_count <= 5'd10);
      stage[3:1] <= {stage[2:1], stage[0]};
    end
  end

  logic main_started;
  logic fabric_started;
  logic started;

  // FIFO internals, connected by the proof script after flattening
  logic       return_push_ok;
  logic [3:0] return_write_bin;
  logic       return_pop_ok;
  logic [3:0] return_read_bin;
  logic       request_push_ok;
  logic [4:0] request_write_bin;
  logic       request_pop_ok;
  logic [4:0] request_read_bin;

  // clock edges as the flip-flops see them: at an edge a flip-flop takes
  // what its input held in the step before
  logic clk_before;
  logic aclk_before;
  logic clk_edge;
  logic aclk_edge;

  always @($global_clock) begin
    clk_before <= clk;
    aclk_before <= aclk;
  end

  assign clk_edge = clk && !clk_before;
  assign aclk_edge = aclk && !aclk_before;

  logic       return_push_before;
  logic [2:0] return_write_before;
  logic       return_write_clear_before;
  logic       return_pop_before;
  logic [2:0] return_read_before;
  logic       return_read_clear_before;
  logic       request_push_before;
  logic [3:0] request_write_before;
  logic       request_write_clear_before;
  logic       request_pop_before;
  logic [3:0] request_read_before;
  logic       request_read_clear_before;

  always @($global_clock) begin
    return_push_before <= return_push_ok;
    return_write_before <= return_write_bin[2:0];
    return_write_clear_before <= fabric_clear && (return_write_bin != '0);
    return_pop_before <= return_pop_ok;
    return_read_before <= return_read_bin[2:0];
    return_read_clear_before <= main_clear && (return_read_bin != '0);
    request_push_before <= request_push_ok;
    request_write_before <= request_write_bin[3:0];
    request_write_clear_before <= main_clear && (request_write_bin != '0);
    request_pop_before <= request_pop_ok;
    request_read_before <= request_read_bin[3:0];
    request_read_clear_before <= fabric_clear && (request_read_bin != '0);
  end

  // Entries written and not yet read. A word is no longer fresh once it
  // is read, or once either side moves its pointer back to zero: from then
  // on it is not a word written since that reset. A clear of a pointer
  // already at zero changes nothing.
  logic [7:0]  return_fresh;
  logic [7:0]  return_fresh_read;
  logic [7:0]  return_fresh_now;
  logic [15:0] request_fresh;
  logic [15:0] request_fresh_read;
  logic [15:0] request_fresh_now;

  initial begin
    return_fresh = '0;
    request_fresh = '0;
  end

  always_comb begin
    return_fresh_read = return_fresh;
    if (clk_edge && return_read_clear_before) begin
      return_fresh_read = '0;
    end else if (clk_edge && return_pop_before) begin
      return_fresh_read[return_read_before] = 1'b0;
    end
    return_fresh_now = return_fresh_read;
    if (aclk_edge && return_write_clear_before) begin
      return_fresh_now = '0;
    end else if (aclk_edge && return_push_before) begin
      return_fresh_now[return_write_before] = 1'b1;
    end
  end

  always_comb begin
    request_fresh_read = request_fresh;
    if (aclk_edge && request_read_clear_before) begin
      request_fresh_read = '0;
    end else if (aclk_edge && request_pop_before) begin
      request_fresh_read[request_read_before] = 1'b0;
    end
    request_fresh_now = request_fresh_read;
    if (clk_edge && request_write_clear_before) begin
      request_fresh_now = '0;
    end else if (clk_edge && request_push_before) begin
      request_fresh_now[request_write_before] = 1'b1;
    end
  end

  always @($global_clock) begin
    if (started) begin
      return_fresh <= return_fresh_now;
      request_fresh <= request_fresh_now;
    end
  end

  // Power-up: both pins stay low until each domain has had five edges, in
  // which a synchronizer delivers its reset. The main domain then has five
  // more, which flush the synchronizers from the fabric side and let the
  // bridge leave RESTART, and after those the fabric domain has four, which
  // flush the synchronizers from the main side. Later resets are free.
  logic [2:0] main_reset_edges;
  logic [2:0] fabric_reset_edges;
  logic [2:0] main_settle_edges;
  logic [2:0] fabric_settle_edges;
  logic       both_reset;

  initial begin
    main_reset_edges = '0;
    fabric_reset_edges = '0;
    main_settle_edges = '0;
    fabric_settle_edges = '0;
  end

  assign both_reset = (main_reset_edges == 3'd5) && (fabric_reset_edges == 3'd5);

  always_ff @(posedge clk) begin
    if (main_reset_edges != 3'd5) begin
      main_reset_edges <= main_reset_edges + 3'd1;
    end else if (both_reset && !main_started) begin
      main_settle_edges <= main_settle_edges + 3'd1;
    end
  end

  always_ff @(posedge aclk) begin
    if (fabric_reset_edges != 3'd5) begin
      fabric_reset_edges <= fabric_reset_edges + 3'd1;
    end else if (main_started && !fabric_started) begin
      fabric_settle_edges <= fabric_settle_edges + 3'd1;
    end
  end

  assign main_started = (main_settle_edges == 3'd5);
  assign fabric_started = (fabric_settle_edges == 3'd4);
  assign started = main_started && fabric_started;

  // One reset at a time. A pin may fall only while the round of the last
  // reset is over: the main side has stopped for it and runs again, the
  // fabric side is not held and both pins are high. The two pins never
  // fall together, and a reset may last any time. The second-reset run
  // also lets the main pin fall once where second_allowed holds.
  logic [1:0] reset_phase;
  logic       idle;
  logic       second_allowed;
  logic       second_fall;
  logic       again;
  logic       rst_n_before;
  logic       aresetn_before;
  logic       rst_n_fell;
  logic       aresetn_fell;

  initial begin
    reset_phase = 2'd0;
  end

  assign idle = (reset_phase == 2'd0) && !main_flush && !fabric_hold && rst_n && aresetn;
  assign rst_n_fell = rst_n_before && !rst_n;
  assign aresetn_fell = aresetn_before && !aresetn;

  always @($global_clock) begin
    rst_n_before <= rst_n;
    aresetn_before <= aresetn;
    if (started) begin
      case (reset_phase)
        2'd0: begin
          if (rst_n_fell || aresetn_fell) begin
            reset_phase <= 2'd1;
          end
        end
        2'd1: begin
          if (main_flush) begin
            reset_phase <= 2'd2;
          end
        end
        default: begin
          if (!main_flush && !fabric_hold && rst_n && aresetn && !again) begin
            reset_phase <= 2'd0;
          end
        end
      endcase
    end
  end

  always @($global_clock) begin
    if (!started) begin
      assume (!rst_n && !aresetn);
    end else begin
      if (rst_n_fell || aresetn_fell) begin
        assume ($past(idle));
      end
      assume (!(rst_n_fell && aresetn_fell));
    end

    // the fabric returns no error response, so any error is a stale word
    assume (!m_axi_rresp[1]);

    if (started) begin
      // the main side takes only words written since the last reset
      if (main_rst_n && !main_flush && return_valid) begin
        assert (return_fresh_now[return_read_bin[2:0]]);
      end
      if (main_rst_n && !main_flush && return_next_valid) begin
        assert (return_fresh_now[return_read_bin[2:0] + 3'd1]);
      end

      // the fabric side issues only requests written since the last reset
      if (!fabric_hold && request_valid) begin
        assert (request_fresh_now[request_read_bin[3:0]]);
      end

      // no word is written over one not yet read
      if (aclk_edge && return_push_before) begin
        assert (!return_fresh[return_write_before]);
      end
      if (clk_edge && request_push_before) begin
        assert (!request_fresh[request_write_before]);
      end

      // a reset alone sets no fill error
      assert (!error_seen);

      // AXI4: both handshake outputs low during reset
      if (!aresetn) begin
        assert (!m_axi_arvalid && !m_axi_rready);
      end
    end
  end

  // Inductive strengthening. The nine groups below are asserted like the
  // properties above, so the proof shows each of them, and k-induction may
  // take them as given for the steps before the one that it checks.
  localparam logic [1:0] REQUEST = 2'd0;
  localparam logic [1:0] RELEASE = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] RESTART = 2'd3;

  // more internals, connected by the proof script after flattening
  logic [3:0]   return_write_seen_d_before;
  logic [3:0]   return_write_seen_meta;
  logic [3:0]   return_write_seen_middle;
  logic [3:0]   return_write_seen_late;
  logic [1:0]   return_write_seen_lag;
  logic [3:0]   return_read_seen_d_before;
  logic [3:0]   return_read_seen_meta;
  logic [3:0]   return_read_seen_middle;
  logic [3:0]   return_read_seen_late;
  logic [1:0]   return_read_seen_lag;
  logic [4:0]   request_write_seen_d_before;
  logic [4:0]   request_write_seen_meta;
  logic [4:0]   request_write_seen_middle;
  logic [4:0]   request_write_seen_late;
  logic [1:0]   request_write_seen_lag;
  logic [4:0]   request_read_seen_d_before;
  logic [4:0]   request_read_seen_meta;
  logic [4:0]   request_read_seen_middle;
  logic [4:0]   request_read_seen_late;
  logic [1:0]   request_read_seen_lag;
  logic [1:0]   to_main_d_before;
  logic [1:0]   to_main_meta;
  logic [1:0]   to_main_middle;
  logic [1:0]   to_main_late;
  logic [1:0]   to_main_lag;
  logic         to_fabric_d_before;
  logic         to_fabric_meta;
  logic         to_fabric_middle;
  logic         to_fabric_late;
  logic [1:0]   to_fabric_lag;
  logic         main_reset_d_before;
  logic         main_reset_meta;
  logic         main_reset_middle;
  logic         main_reset_late;
  logic [1:0]   main_reset_lag;
  logic         fabric_reset_d_before;
  logic         fabric_reset_meta;
  logic         fabric_reset_middle;
  logic         fabric_reset_late;
  logic [1:0]   fabric_reset_lag;
  logic [3:0]   return_write_gray;
  logic [3:0]   return_read_gray;
  logic [7:0]   return_write_place;
  logic [4:0]   request_write_gray;
  logic [4:0]   request_read_gray;
  logic [15:0]  request_write_place;
  logic [1:0]   bridge_state;
  logic         request_seen;
  logic         request_held;
  logic         alarm;
  logic         acknowledge;
  logic         address_valid;
  logic         next_valid;
  logic         issued;
  logic         finished;
  logic [7:0]   outstanding;
  logic         beat_ready;
  logic         head_valid;
  logic         ready_valid;
  logic         ready_error;
  logic         fill_valid;
  logic [264:0] return_word_0;
  logic [264:0] return_word_1;
  logic [264:0] return_word_2;
  logic [264:0] return_word_3;
  logic [264:0] return_word_4;
  logic [264:0] return_word_5;
  logic [264:0] return_word_6;
  logic [264:0] return_word_7;

  function automatic logic [3:0] binary4(input logic [3:0] gray);
    binary4 = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  function automatic logic [4:0] binary5(input logic [4:0] gray);
    binary5 = {gray[4], ^gray[4:3], ^gray[4:2], ^gray[4:1], ^gray[4:0]};
  endfunction

  // every stage that can still be shown holds v
  function automatic logic showing(input logic meta, input logic middle, input logic late,
                                   input logic [1:0] lag, input logic v);
    showing = (meta == v) && (lag == 2'd0 || middle == v) && (lag != 2'd2 || late == v);
  endfunction

  function automatic logic settled(input logic d_before, input logic meta, input logic middle,
                                   input logic late, input logic [1:0] lag, input logic v);
    settled = (d_before == v) && showing(meta, middle, late, lag, v);
  endfunction

  // newer stages hold v once an older one that can be shown does
  function automatic logic turning(input logic d_before, input logic meta, input logic middle,
                                   input logic late, input logic [1:0] lag, input logic v);
    turning = (meta != v || d_before == v) && (lag == 2'd0 || middle != v || meta == v)
           && (lag != 2'd2 || late != v || middle == v);
  endfunction

  // A reset pin falls at most once and rises at most once in a round, so
  // from the pin back to the oldest stage that can be shown, its
  // synchronizer never reads low, high and low again.
  function automatic logic one_pulse(input logic pin, input logic d_before, input logic meta,
                                     input logic middle, input logic late, input logic [1:0] lag);
    logic [4:0] value;
    logic [4:0] valid;
    logic       low_seen;
    logic       high_after_low;
    value = {late, middle, meta, d_before, pin};
    valid = {lag == 2'd2, lag != 2'd0, 3'b111};
    low_seen = 1'b0;
    high_after_low = 1'b0;
    one_pulse = 1'b1;
    for (int i = 0; i < 5; i++) begin
      if (valid[i]) begin
        if (!value[i] && high_after_low) begin
          one_pulse = 1'b0;
        end
        if (value[i] && low_seen) begin
          high_after_low = 1'b1;
        end
        if (!value[i]) begin
          low_seen = 1'b1;
        end
      end
    end
  endfunction

  // the reset round in progress, from the pins
  typedef enum logic [1:0] {
    NONE   = 2'd0,
    MAIN   = 2'd1,
    FABRIC = 2'd2,
    BOTH   = 2'd3
  } round_t;

  round_t round;

  initial begin
    round = BOTH;
  end

  always @($global_clock) begin
    if (started) begin
      if (rst_n_fell) begin
        round <= MAIN;
      end else if (aresetn_fell) begin
        round <= FABRIC;
      end else if (!main_flush && !fabric_hold && rst_n && aresetn && !again && (round == BOTH || reset_phase == 2'd2)) begin
        round <= NONE;
      end
    end
  end

  // a reset pin that fell outside the idle state, which no run of
  // make check-crossing allows
  logic second_used;

  initial begin
    second_used = 1'b0;
  end

  always @($global_clock) begin
    if (started && (rst_n_fell || aresetn_fell) && !$past(idle)) begin
      second_used <= 1'b1;
    end
  end

  // The second-reset run lets the main pin fall once more in a round's
  // REQUEST or RELEASE, once the fabric side has cleared its alarm and both
  // earlier resets have passed their synchronizers.
  assign second_allowed = started && (bridge_state == RELEASE || bridge_state == REQUEST) && !alarm && aresetn
                          && settled(main_reset_d_before, main_reset_meta, main_reset_middle, main_reset_late,
                                     main_reset_lag, 1'b1)
                          && settled(fabric_reset_d_before, fabric_reset_meta, fabric_reset_middle, fabric_reset_late,
                                     fabric_reset_lag, 1'b1);

  // The main pin fell outside the idle state, and the bridge has neither
  // taken that reset nor lost it from the synchronizer.
  logic idle_before;
  logic main_rst_n_before;

  initial begin
    again = 1'b0;
  end

  assign second_fall = started && rst_n_fell && !idle_before;

  always @($global_clock) begin
    idle_before <= idle;
    main_rst_n_before <= main_rst_n;
    if (second_fall) begin
      again <= 1'b1;
    end else if ((clk_edge && !main_rst_n_before)
                 || (rst_n && settled(main_reset_d_before, main_reset_meta, main_reset_middle, main_reset_late,
                                      main_reset_lag, 1'b1))) begin
      again <= 1'b0;
    end
  end

  // the first step is over
  logic stepped;

  initial begin
    stepped = 1'b0;
  end

  always @($global_clock) begin
    stepped <= 1'b1;
  end

  // the fabric side has cleared its pointers at least once
  logic fabric_cleared;

  initial begin
    fabric_cleared = 1'b0;
  end

  always_ff @(posedge aclk) begin
    if (fabric_clear) begin
      fabric_cleared <= 1'b1;
    end
  end

  // fabric edges since the acknowledge rose, up to two
  logic [1:0] acknowledge_age;

  initial begin
    acknowledge_age = 2'd0;
  end

  always_ff @(posedge aclk) begin
    if (!acknowledge) begin
      acknowledge_age <= 2'd0;
    end else if (acknowledge_age != 2'd2) begin
      acknowledge_age <= acknowledge_age + 2'd1;
    end
  end

  // entries between the read and the write pointer
  logic [3:0]  return_count_now;
  logic [4:0]  request_count_now;
  logic [2:0]  return_place [8];
  logic [3:0]  request_place [16];
  logic [7:0]  return_range;
  logic [15:0] request_range;
  logic [7:0]  return_error;

  assign return_count_now = return_write_bin - return_read_bin;
  assign request_count_now = request_write_bin - request_read_bin;

  for (genvar i = 0; i < 8; i++) begin : g_return_range
    assign return_place[i] = 3'(i) - return_read_bin[2:0];
    assign return_range[i] = ({1'b0, return_place[i]} < return_count_now);
  end

  for (genvar i = 0; i < 16; i++) begin : g_request_range
    assign request_place[i] = 4'(i) - request_read_bin[3:0];
    assign request_range[i] = ({1'b0, request_place[i]} < request_count_now);
  end

  assign return_error = {return_word_7[8], return_word_6[8], return_word_5[8], return_word_4[8],
                         return_word_3[8], return_word_2[8], return_word_1[8], return_word_0[8]};

  // Pointers as offsets in the window that ends at the writer's pointer, so
  // that the writer's pointer is at the depth and the reader's no higher.
  logic [3:0] return_read_offset;
  logic [3:0] return_write_seen_d_before_offset;
  logic [3:0] return_write_seen_meta_offset;
  logic [3:0] return_write_seen_middle_offset;
  logic [3:0] return_write_seen_late_offset;
  logic [3:0] return_read_seen_d_before_offset;
  logic [3:0] return_read_seen_meta_offset;
  logic [3:0] return_read_seen_middle_offset;
  logic [3:0] return_read_seen_late_offset;
  logic [4:0] request_read_offset;
  logic [4:0] request_write_seen_d_before_offset;
  logic [4:0] request_write_seen_meta_offset;
  logic [4:0] request_write_seen_middle_offset;
  logic [4:0] request_write_seen_late_offset;
  logic [4:0] request_read_seen_d_before_offset;
  logic [4:0] request_read_seen_meta_offset;
  logic [4:0] request_read_seen_middle_offset;
  logic [4:0] request_read_seen_late_offset;

  assign return_read_offset = return_read_bin - return_write_bin + 4'd8;
  assign return_write_seen_d_before_offset = binary4(return_write_seen_d_before) - return_write_bin + 4'd8;
  assign return_write_seen_meta_offset = binary4(return_write_seen_meta) - return_write_bin + 4'd8;
  assign return_write_seen_middle_offset = binary4(return_write_seen_middle) - return_write_bin + 4'd8;
  assign return_write_seen_late_offset = binary4(return_write_seen_late) - return_write_bin + 4'd8;
  assign return_read_seen_d_before_offset = binary4(return_read_seen_d_before) - return_write_bin + 4'd8;
  assign return_read_seen_meta_offset = binary4(return_read_seen_meta) - return_write_bin + 4'd8;
  assign return_read_seen_middle_offset = binary4(return_read_seen_middle) - return_write_bin + 4'd8;
  assign return_read_seen_late_offset = binary4(return_read_seen_late) - return_write_bin + 4'd8;
  assign request_read_offset = request_read_bin - request_write_bin + 5'd16;
  assign request_write_seen_d_before_offset = binary5(request_write_seen_d_before) - request_write_bin + 5'd16;
  assign request_write_seen_meta_offset = binary5(request_write_seen_meta) - request_write_bin + 5'd16;
  assign request_write_seen_middle_offset = binary5(request_write_seen_middle) - request_write_bin + 5'd16;
  assign request_write_seen_late_offset = binary5(request_write_seen_late) - request_write_bin + 5'd16;
  assign request_read_seen_d_before_offset = binary5(request_read_seen_d_before) - request_write_bin + 5'd16;
  assign request_read_seen_meta_offset = binary5(request_read_seen_meta) - request_write_bin + 5'd16;
  assign request_read_seen_middle_offset = binary5(request_read_seen_middle) - request_write_bin + 5'd16;
  assign request_read_seen_late_offset = binary5(request_read_seen_late) - request_write_bin + 5'd16;

  // A pointer as the other side sees it lies between the reader's pointer
  // and the writer's, and older stages are no further on than newer ones.
  // The input before an edge is one step behind, so at most one count back.
  logic return_write_seen_window;
  logic return_read_seen_window;
  logic request_write_seen_window;
  logic request_read_seen_window;

  assign return_write_seen_window = (return_read_offset <= 4'd8)
      && (return_write_seen_d_before_offset >= 4'd7) && (return_write_seen_d_before_offset <= 4'd8)
      && (return_write_seen_meta_offset >= return_read_offset)
      && (return_write_seen_meta_offset <= return_write_seen_d_before_offset)
      && (return_write_seen_lag == 2'd0 || (return_write_seen_middle_offset >= return_read_offset
                                           && return_write_seen_middle_offset <= return_write_seen_meta_offset))
      && (return_write_seen_lag != 2'd2 || (return_write_seen_late_offset >= return_read_offset
                                           && return_write_seen_late_offset <= return_write_seen_middle_offset));
  assign return_read_seen_window = (return_read_offset <= 4'd8)
      && (return_read_seen_d_before_offset <= return_read_offset)
      && (return_read_offset - return_read_seen_d_before_offset <= 4'd1)
      && (return_read_seen_meta_offset <= return_read_seen_d_before_offset)
      && (return_read_seen_lag == 2'd0 || return_read_seen_middle_offset <= return_read_seen_meta_offset)
      && (return_read_seen_lag != 2'd2 || return_read_seen_late_offset <= return_read_seen_middle_offset);
  assign request_write_seen_window = (request_read_offset <= 5'd16)
      && (request_write_seen_d_before_offset >= 5'd15) && (request_write_seen_d_before_offset <= 5'd16)
      && (request_write_seen_meta_offset >= request_read_offset)
      && (request_write_seen_meta_offset <= request_write_seen_d_before_offset)
      && (request_write_seen_lag == 2'd0 || (request_write_seen_middle_offset >= request_read_offset
                                            && request_write_seen_middle_offset <= request_write_seen_meta_offset))
      && (request_write_seen_lag != 2'd2 || (request_write_seen_late_offset >= request_read_offset
                                            && request_write_seen_late_offset <= request_write_seen_middle_offset));
  assign request_read_seen_window = (request_read_offset <= 5'd16)
      && (request_read_seen_d_before_offset <= request_read_offset)
      && (request_read_offset - request_read_seen_d_before_offset <= 5'd1)
      && (request_read_seen_meta_offset <= request_read_seen_d_before_offset)
      && (request_read_seen_lag == 2'd0 || request_read_seen_middle_offset <= request_read_seen_meta_offset)
      && (request_read_seen_lag != 2'd2 || request_read_seen_late_offset <= request_read_seen_middle_offset);

  // power-up, edge by edge
  logic power_up_holds;

  always_comb begin
    power_up_holds = (acknowledge_age != 2'd3)
                  && (main_reset_edges <= 3'd5) && (fabric_reset_edges <= 3'd5)
                  && (main_settle_edges <= 3'd5) && (fabric_settle_edges <= 3'd4)
                  && (main_settle_edges == '0 || both_reset) && (fabric_settle_edges == '0 || main_started);
    if (!started) begin
      power_up_holds = power_up_holds && (return_fresh == '0) && (request_fresh == '0)
                    && (round == BOTH) && (reset_phase == 2'd0);
      if (stepped) begin
        power_up_holds = power_up_holds && !main_reset_d_before && !fabric_reset_d_before;
      end
      if (main_reset_edges >= 3'd1) begin
        power_up_holds = power_up_holds && (main_reset_lag != 2'd3) && (to_main_lag != 2'd3)
                      && (return_write_seen_lag != 2'd3) && (request_read_seen_lag != 2'd3);
      end
      if (main_reset_edges >= 3'd2) begin
        power_up_holds = power_up_holds && !main_reset_meta;
      end
      if (main_reset_edges >= 3'd3) begin
        power_up_holds = power_up_holds && !main_reset_middle;
      end
      if (main_reset_edges >= 3'd4) begin
        power_up_holds = power_up_holds && !main_reset_late && !main_rst_n;
      end
      if (main_reset_edges == 3'd5) begin
        power_up_holds = power_up_holds && (bridge_state == REQUEST || bridge_state == RESTART)
                      && main_flush && !main_clear && !main_cancel
                      && !head_valid && !ready_valid && !error_seen && !fill_valid && (stage == '0) && !room;
      end
      if (fabric_reset_edges >= 3'd1) begin
        power_up_holds = power_up_holds && (fabric_reset_lag != 2'd3) && (to_fabric_lag != 2'd3)
                      && (return_read_seen_lag != 2'd3) && (request_write_seen_lag != 2'd3);
      end
      if (fabric_reset_edges >= 3'd2) begin
        power_up_holds = power_up_holds && !fabric_reset_meta;
      end
      if (fabric_reset_edges >= 3'd3) begin
        power_up_holds = power_up_holds && !fabric_reset_middle;
      end
      if (fabric_reset_edges >= 3'd4) begin
        power_up_holds = power_up_holds && !fabric_reset_late && !fabric_rst_n;
      end
      if (fabric_reset_edges == 3'd5) begin
        power_up_holds = power_up_holds && alarm && !acknowledge && !address_valid && !next_valid
                      && !issued && !finished && (outstanding == '0) && !beat_ready;
      end
      if (main_settle_edges >= 3'd1) begin
        power_up_holds = power_up_holds && (to_main_d_before == 2'b10);
      end
      if (main_settle_edges >= 3'd2) begin
        power_up_holds = power_up_holds && (to_main_meta == 2'b10);
      end
      if (main_settle_edges >= 3'd3) begin
        power_up_holds = power_up_holds && (to_main_middle == 2'b10);
      end
      if (main_settle_edges >= 3'd4) begin
        power_up_holds = power_up_holds && (to_main_late == 2'b10);
      end
      if (main_started) begin
        power_up_holds = power_up_holds && (bridge_state == REQUEST);
      end
      if (fabric_settle_edges >= 3'd1) begin
        power_up_holds = power_up_holds && to_fabric_d_before
                      && (return_read_seen_d_before == return_read_gray)
                      && (request_write_seen_d_before == request_write_gray);
      end
      if (fabric_settle_edges >= 3'd2) begin
        power_up_holds = power_up_holds && to_fabric_meta
                      && (return_read_seen_meta == return_read_gray) && (request_write_seen_meta == request_write_gray);
      end
      if (fabric_settle_edges >= 3'd3) begin
        power_up_holds = power_up_holds && to_fabric_middle
                      && (return_read_seen_middle == return_read_gray) && (request_write_seen_middle == request_write_gray);
      end
      if (fabric_started) begin
        power_up_holds = power_up_holds && to_fabric_late && request_seen
                      && (return_read_seen_late == return_read_gray) && (request_write_seen_late == request_write_gray);
      end
    end
  end

  // pointers and their copies
  logic pointers_hold;

  always_comb begin
    pointers_hold = 1'b1;
    if (fabric_reset_edges != '0) begin
      pointers_hold = pointers_hold && (return_write_gray == (return_write_bin ^ (return_write_bin >> 1)))
                   && (request_read_gray == (request_read_bin ^ (request_read_bin >> 1)))
                   && (!request_held || fabric_cleared);
    end
    if (main_reset_edges != '0) begin
      pointers_hold = pointers_hold && (return_read_gray == (return_read_bin ^ (return_read_bin >> 1)))
                   && (request_write_gray == (request_write_bin ^ (request_write_bin >> 1)));
    end
    if (fabric_cleared) begin
      pointers_hold = pointers_hold && (return_write_place == (8'd1 << return_write_bin[2:0]));
    end
    if (started) begin
      pointers_hold = pointers_hold && (!acknowledge || fabric_cleared)
                   && (fabric_cleared || ((round == BOTH || second_used) && request_seen && bridge_state == REQUEST))
                   && (return_write_seen_lag != 2'd3) && (return_read_seen_lag != 2'd3)
                   && (request_write_seen_lag != 2'd3) && (request_read_seen_lag != 2'd3)
                   && (to_main_lag != 2'd3) && (to_fabric_lag != 2'd3)
                   && (main_reset_lag != 2'd3) && (fabric_reset_lag != 2'd3);
      if (bridge_state == RUN) begin
        pointers_hold = pointers_hold && (request_write_place == (16'd1 << request_write_bin[3:0]));
      end
    end
  end

  // reset pins and their synchronizers through a round
  logic reset_pins_hold;

  always_comb begin
    reset_pins_hold = 1'b1;
    if (started) begin
      reset_pins_hold = (reset_phase != 2'd3)
                     && ((round == MAIN || round == FABRIC) == (reset_phase != 2'd0))
                     && (round != MAIN || !alarm);
      if (round == NONE) begin
        reset_pins_hold = reset_pins_hold && (bridge_state == RUN) && !alarm && !request_seen && !acknowledge;
      end
      if (round == MAIN || round == BOTH) begin
        reset_pins_hold = reset_pins_hold
                       && one_pulse(rst_n, main_reset_d_before, main_reset_meta, main_reset_middle, main_reset_late, main_reset_lag);
      end
      if (round == FABRIC || round == BOTH) begin
        reset_pins_hold = reset_pins_hold
                       && one_pulse(aresetn, fabric_reset_d_before, fabric_reset_meta, fabric_reset_middle, fabric_reset_late, fabric_reset_lag);
      end
      if (!again && !second_fall && (round == MAIN || round == BOTH) && (bridge_state == REQUEST || bridge_state == RESTART)) begin
        reset_pins_hold = reset_pins_hold && (!main_reset_d_before || rst_n)
                       && turning(main_reset_d_before, main_reset_meta, main_reset_middle, main_reset_late, main_reset_lag, 1'b1);
      end
      if ((round == FABRIC || round == BOTH) && alarm) begin
        reset_pins_hold = reset_pins_hold && (!fabric_reset_d_before || aresetn)
                       && turning(fabric_reset_d_before, fabric_reset_meta, fabric_reset_middle, fabric_reset_late, fabric_reset_lag, 1'b1);
      end
      if (!again && !second_fall && (round == NONE || round == FABRIC || ((round == MAIN || round == BOTH) && bridge_state == RELEASE)
                     || (round == MAIN && bridge_state == RUN && reset_phase == 2'd2) || (round == BOTH && bridge_state == RUN))) begin
        reset_pins_hold = reset_pins_hold
                       && settled(main_reset_d_before, main_reset_meta, main_reset_middle, main_reset_late, main_reset_lag, 1'b1);
      end
      if (round == NONE || round == MAIN || (round == FABRIC && !alarm && reset_phase == 2'd2)
          || (round == BOTH && !alarm) || acknowledge) begin
        reset_pins_hold = reset_pins_hold
                       && settled(fabric_reset_d_before, fabric_reset_meta, fabric_reset_middle, fabric_reset_late, fabric_reset_lag, 1'b1);
      end
    end
  end

  // the request low after RELEASE as the fabric side sees it, and the
  // acknowledge on its way down
  logic request_down;

  assign request_down = !alarm && !to_main_d_before[1] && (!request_seen || acknowledge)
                     && (to_main_meta[0] || !to_main_meta[1])
                     && (to_main_lag == 2'd0 || to_main_middle[0] || !to_main_middle[1])
                     && (to_main_lag != 2'd2 || to_main_late[0] || !to_main_late[1])
                     && (to_main_d_before[0] || !acknowledge)
                     && turning(to_main_d_before[0], to_main_meta[0], to_main_middle[0], to_main_late[0], to_main_lag, 1'b0)
                     && turning(to_fabric_d_before, to_fabric_meta, to_fabric_middle, to_fabric_late, to_fabric_lag, 1'b0)
                     && (acknowledge || settled(to_fabric_d_before, to_fabric_meta, to_fabric_middle, to_fabric_late, to_fabric_lag, 1'b0));

  // the request, acknowledge and alarm through a round
  logic handshake_holds;

  always_comb begin
    handshake_holds = 1'b1;
    if (started) begin
      handshake_holds = (main_flush == (bridge_state != RUN))
                     && (main_clear == (bridge_state == RELEASE)) && (!main_cancel || bridge_state == REQUEST)
                     && (!acknowledge || !alarm) && (!(acknowledge && request_seen) || request_held)
                     && (!(request_seen && !acknowledge) || bridge_state == REQUEST);
      if (acknowledge && acknowledge_age == 2'd0) begin
        handshake_holds = handshake_holds && request_seen
                       && showing(to_fabric_meta, to_fabric_middle, to_fabric_late, to_fabric_lag, 1'b1);
      end
      if (bridge_state == REQUEST) begin
        handshake_holds = handshake_holds
                       && turning(to_fabric_d_before, to_fabric_meta, to_fabric_middle, to_fabric_late, to_fabric_lag, 1'b1)
                       && (!request_seen || settled(to_fabric_d_before, to_fabric_meta, to_fabric_middle, to_fabric_late, to_fabric_lag, 1'b1))
                       && (!acknowledge || request_seen)
                       && (!to_main_d_before[0] || (acknowledge && !to_main_d_before[1] && !alarm))
                       && (!to_main_meta[0] || (acknowledge && !to_main_d_before[1]))
                       && (!to_main_middle[0] || to_main_lag == 2'd0 || (acknowledge && !to_main_meta[1] && !to_main_d_before[1]))
                       && (!to_main_late[0] || to_main_lag != 2'd2
                           || (acknowledge && !to_main_middle[1] && !to_main_meta[1] && !to_main_d_before[1]))
                       && turning(to_main_d_before[0], to_main_meta[0], to_main_middle[0], to_main_late[0], to_main_lag, 1'b1);
      end
      if (bridge_state == RELEASE) begin
        handshake_holds = handshake_holds && request_down;
      end
      if (bridge_state == RUN) begin
        handshake_holds = handshake_holds && !acknowledge && !request_seen
                       && settled(to_fabric_d_before, to_fabric_meta, to_fabric_middle, to_fabric_late, to_fabric_lag, 1'b0)
                       && settled(to_main_d_before[0], to_main_meta[0], to_main_middle[0], to_main_late[0], to_main_lag, 1'b0)
                       && (alarm || settled(to_main_d_before[1], to_main_meta[1], to_main_middle[1], to_main_late[1], to_main_lag, 1'b0));
      end
    end
  end

  // The main side's pointers as the fabric side sees them in a round. Once
  // the fabric side has seen the request for two edges, its synchronizers
  // hold only the values that those pointers took after they stopped,
  // which are the stopped value and, after the clear, zero.
  logic stopped_pointers_hold;

  always_comb begin
    stopped_pointers_hold = 1'b1;
    if (started) begin
      stopped_pointers_hold = (!acknowledge || (return_write_bin == '0 && request_read_bin == '0));
      if (request_seen && bridge_state == REQUEST) begin
        stopped_pointers_hold = stopped_pointers_hold && (return_read_seen_d_before == return_read_gray)
                             && (request_write_seen_d_before == request_write_gray);
      end
      if (request_seen && request_held && bridge_state == REQUEST) begin
        stopped_pointers_hold = stopped_pointers_hold && (return_read_seen_meta == return_read_gray)
                             && (request_write_seen_meta == request_write_gray);
      end
      if (acknowledge && bridge_state == REQUEST) begin
        stopped_pointers_hold = stopped_pointers_hold && (return_read_seen_middle == return_read_gray)
                             && (request_write_seen_middle == request_write_gray)
                             && (acknowledge_age == 2'd0 || (return_read_seen_late == return_read_gray
                                                             && request_write_seen_late == request_write_gray));
      end
      if (acknowledge && bridge_state == RELEASE) begin
        if (return_read_gray != '0) begin
          stopped_pointers_hold = stopped_pointers_hold && (return_read_seen_d_before == return_read_gray)
                               && (return_read_seen_meta == return_read_gray) && (return_read_seen_middle == return_read_gray)
                               && (acknowledge_age == 2'd0 || return_read_seen_late == return_read_gray);
        end
        if (request_write_gray != '0) begin
          stopped_pointers_hold = stopped_pointers_hold && (request_write_seen_d_before == request_write_gray)
                               && (request_write_seen_meta == request_write_gray) && (request_write_seen_middle == request_write_gray)
                               && (acknowledge_age == 2'd0 || request_write_seen_late == request_write_gray);
        end
        stopped_pointers_hold = stopped_pointers_hold
                             && (return_read_seen_d_before != '0 || return_read_gray == '0)
                             && (return_read_seen_meta != '0 || return_read_seen_d_before == '0)
                             && (return_read_seen_middle != '0 || return_read_seen_meta == '0)
                             && (return_read_seen_late != '0 || acknowledge_age == 2'd0 || return_read_seen_middle == '0)
                             && (request_write_seen_d_before != '0 || request_write_gray == '0)
                             && (request_write_seen_meta != '0 || request_write_seen_d_before == '0)
                             && (request_write_seen_middle != '0 || request_write_seen_meta == '0)
                             && (request_write_seen_late != '0 || acknowledge_age == 2'd0 || request_write_seen_middle == '0);
      end
      if (bridge_state == RELEASE) begin
        stopped_pointers_hold = stopped_pointers_hold && (return_read_bin == '0 || return_write_bin == '0)
                             && (acknowledge || (return_read_bin == '0 && request_write_bin == '0));
      end
    end
  end

  // the fabric side's pointers as the main side sees them once the request
  // is low
  logic write_seen_low;

  assign write_seen_low = (return_write_bin <= 4'd8) && (request_read_bin == '0)
                       && (binary4(return_write_seen_d_before) <= return_write_bin)
                       && (return_write_bin - binary4(return_write_seen_d_before) <= 4'd1)
                       && (binary4(return_write_seen_meta) <= binary4(return_write_seen_d_before))
                       && (binary4(return_write_seen_middle) <= binary4(return_write_seen_meta))
                       && (request_read_seen_d_before == '0) && (request_read_seen_meta == '0)
                       && (request_read_seen_middle == '0);

  // each side's view of the other side's pointers
  logic windows_hold;

  always_comb begin
    windows_hold = 1'b1;
    if (started) begin
      windows_hold = (!acknowledge || (return_write_seen_d_before == '0 && request_read_seen_d_before == '0))
                  && (!to_main_d_before[0] || (return_write_seen_d_before == '0 && return_write_bin == '0
                                               && request_read_seen_d_before == '0 && request_read_bin == '0))
                  && (request_seen || acknowledge || (return_read_seen_window && request_write_seen_window));
      if (bridge_state == RUN) begin
        windows_hold = windows_hold && return_write_seen_window && request_read_seen_window;
      end
      if (bridge_state == REQUEST) begin
        windows_hold = windows_hold
                    && (!to_main_meta[0] || (return_write_seen_meta == '0 && request_read_seen_meta == '0))
                    && (!to_main_middle[0] || to_main_lag == 2'd0
                        || (return_write_seen_meta == '0 && return_write_seen_middle == '0
                            && request_read_seen_meta == '0 && request_read_seen_middle == '0))
                    && (!to_main_late[0] || to_main_lag != 2'd2
                        || (return_write_seen_meta == '0 && return_write_seen_middle == '0 && return_write_seen_late == '0
                            && request_read_seen_meta == '0 && request_read_seen_middle == '0 && request_read_seen_late == '0));
      end
      if (bridge_state == RELEASE) begin
        windows_hold = windows_hold && write_seen_low;
      end
    end
  end

  // The fresh entries of each FIFO are those between its pointers, except
  // in a round that has cleared one side and not yet the other.
  logic contents_hold;

  always_comb begin
    contents_hold = 1'b1;
    if (started) begin
      contents_hold = ((return_fresh_now & return_error) == '0) && (!ready_valid || !ready_error)
                   && (!(head_valid && !main_flush && main_rst_n) || return_valid);
      if (return_fresh_now != return_range || return_count_now > 4'd8) begin
        contents_hold = contents_hold && (return_fresh_now == '0) && (bridge_state != RUN) && fabric_hold;
      end
      if (request_fresh_now != request_range || request_count_now > 5'd16) begin
        contents_hold = contents_hold && (request_fresh_now == '0) && (bridge_state != RUN) && fabric_hold;
      end
    end
  end

  // RESTART keeps the request low as RELEASE does, with the main side's
  // pointers at zero, so the fabric side sees them there as it drops its
  // acknowledge.
  logic restart_holds;

  always_comb begin
    restart_holds = 1'b1;
    if (started && bridge_state == RESTART) begin
      restart_holds = (return_read_bin == '0) && (request_write_bin == '0) && request_down && write_seen_low
                   && (!acknowledge
                       || ((return_read_seen_meta != '0 || return_read_seen_d_before == '0)
                           && (return_read_seen_middle != '0 || return_read_seen_meta == '0)
                           && (return_read_seen_late != '0 || acknowledge_age == 2'd0 || return_read_seen_middle == '0)
                           && (request_write_seen_meta != '0 || request_write_seen_d_before == '0)
                           && (request_write_seen_middle != '0 || request_write_seen_meta == '0)
                           && (request_write_seen_late != '0 || acknowledge_age == 2'd0
                               || request_write_seen_middle == '0)));
    end
  end

  // A second main reset on its way to the bridge. It fell in a round, so
  // the round goes on as a main reset's round and cannot end before the
  // bridge takes the reset or the synchronizer loses it.
  logic second_holds;

  always_comb begin
    second_holds = 1'b1;
    if (again) begin
      second_holds = started && second_used && (round == MAIN) && (reset_phase != 2'd0) && !alarm
                  && (bridge_state != RESTART || (clk_edge && !main_rst_n_before));
    end
  end

  always @($global_clock) begin
    assert (power_up_holds);
    assert (pointers_hold);
    assert (reset_pins_hold);
    assert (handshake_holds);
    assert (stopped_pointers_hold);
    assert (windows_hold);
    assert (contents_hold);
    assert (restart_holds);
    assert (second_holds);
  end

endmodule
