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
  // which a synchronizer delivers its reset, and then each has had four
  // more, which flush the synchronizers from the other domain. Later resets
  // are free.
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
    end else if (both_reset && !fabric_started) begin
      fabric_settle_edges <= fabric_settle_edges + 3'd1;
    end
  end

  assign main_started = (main_settle_edges == 3'd4);
  assign fabric_started = (fabric_settle_edges == 3'd4);
  assign started = main_started && fabric_started;

  // One reset at a time. A pin may fall only while the round of the last
  // reset is over: the main side has stopped for it and runs again, the
  // fabric side is not held and both pins are high. The two pins never
  // fall together, and a reset may last any time.
  logic [1:0] reset_phase;
  logic       idle;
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
          if (!main_flush && !fabric_hold && rst_n && aresetn) begin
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

endmodule
