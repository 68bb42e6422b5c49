module dve #(
  parameter int LANES = 6,
  localparam int SCAN_CHAINS = 4 * LANES + 3
) (
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   aresetn,
  input  logic                   rc_valid,
  input  logic [63:0]            rc_data,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [39:0]            m_axi_araddr,
  output logic [6:0]             m_axi_arid,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [255:0]           m_axi_rdata,
  input  logic [6:0]             m_axi_rid,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  output logic                   px_valid,
  output logic [191:0]           px_data,
  output logic [2:0]             px_late,
  output logic                   st_late,
  output logic                   st_fill_error,
  output logic                   st_packet_error,
  output logic [15:0]            st_late_count,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                    main_rst_n;
  logic                    fabric_rst_n;

  logic                    cmd_valid;
  logic [63:0]             cmd_data;
  logic [8:0]              cycle;
  logic                    queue_valid;
  logic [41:0]             queue_head;
  logic                    queue_pop;
  logic                    packet_error;
  logic                    status_clear;

  logic                    write_valid;
  logic [2:0]              write_kind;
  logic [1:0]              write_ctx;
  logic [4:0]              write_register;
  logic [31:0]             write_value;
  logic [3:0][8:0][31:0]   matrix;
  logic [3:0][9:0]         tiles_w;
  logic [3:0][9:0]         tiles_h;
  logic [3:0][3:0]         levels;
  logic [3:0][7:0]         bias;
  logic [3:0][7:0][30:0]   base;
  logic [3:0][9:0]         previous_tiles_w;
  logic [3:0][7:0][30:0]   previous_base;
  logic [3:0]              ctx_valid;
  logic [3:0]              frame;
  logic [3:0]              pending;

  logic [LANES-1:0]        span_valid;
  logic                    span_flip;
  logic [1:0]              span_ctx;
  logic                    span_frame;
  logic                    span_ctx_valid;
  logic [2:0]              span_beats;
  logic [8:0]              span_delay;
  logic [47:0]             span_hu;
  logic [47:0]             span_hv;
  logic [47:0]             span_hw;
  logic [31:0]             span_du;
  logic [31:0]             span_dv;
  logic [31:0]             span_dw;
  logic [31:0]             span_eu;
  logic [31:0]             span_ev;
  logic [31:0]             span_ew;
  logic [9:0]              span_tiles_w;
  logic [9:0]              span_tiles_h;
  logic [3:0]              span_levels;
  logic [7:0]              span_bias;

  logic [LANES-1:0]        lane_rst_n;
  logic [LANES-1:0]        lane_span_valid;
  logic [LANES-1:0]        lane_span_flip;
  logic [LANES-1:0][383:0] lane_payload;
  logic [LANES-1:0][1:0]   lane_ctx;
  logic [LANES-1:0]        lane_frame;
  logic [LANES-1:0]        lane_ctx_valid;
  logic [LANES-1:0][2:0]   lane_beats;
  logic [LANES-1:0][8:0]   lane_delay;
  logic [LANES-1:0][47:0]  lane_hu;
  logic [LANES-1:0][47:0]  lane_hv;
  logic [LANES-1:0][47:0]  lane_hw;
  logic [LANES-1:0][31:0]  lane_du;
  logic [LANES-1:0][31:0]  lane_dv;
  logic [LANES-1:0][31:0]  lane_dw;
  logic [LANES-1:0][31:0]  lane_eu;
  logic [LANES-1:0][31:0]  lane_ev;
  logic [LANES-1:0][31:0]  lane_ew;
  logic [LANES-1:0][9:0]   lane_tiles_w;
  logic [LANES-1:0][9:0]   lane_tiles_h;
  logic [LANES-1:0][3:0]   lane_levels;
  logic [LANES-1:0][7:0]   lane_bias;

  logic [LANES-1:0]        miss_valid;
  logic [LANES-1:0]        miss_ready;
  logic [LANES-1:0][4:0]   miss_slot;
  logic [LANES-1:0][1:0]   miss_ctx;
  logic [LANES-1:0]        miss_frame;
  logic [LANES-1:0][2:0]   miss_level;
  logic [LANES-1:0][9:0]   miss_tile_x;
  logic [LANES-1:0][12:0]  miss_row;
  logic [LANES-1:0]        miss_two;

  logic [LANES-1:0]        fill_valid;
  logic [LANES-1:0][4:0]   fill_slot;
  logic [2:0]              fill_row;
  logic                    fill_half;
  logic                    fill_error;
  logic [255:0]            fill_data;
  logic                    fill_cancel;
  logic [LANES-1:0]        fill_credit;
  logic                    fill_error_seen;

  logic [LANES-1:0]        lpx_valid;
  logic [LANES-1:0][191:0] lpx_data;
  logic [LANES-1:0][2:0]   lpx_late;
  logic [2:0]              late_seen;

  logic                    main_flush;
  logic                    main_cancel;
  logic                    withdraw;
  logic                    main_clear;
  logic                    main_cleared;
  logic                    fabric_hold;
  logic                    fabric_clear;
  logic                    fabric_drained;

  logic                    request_push;
  logic [41:0]             request_data;
  logic [4:0]              request_count;
  logic                    request_valid;
  logic [41:0]             request_head;
  logic                    request_pop;
  logic                    request_idle;
  logic                    request_written_cleared;

  logic                    return_push;
  logic [264:0]            return_write;
  logic [3:0]              return_count;
  logic                    return_idle;
  logic                    return_read_cleared;
  logic                    return_valid;
  logic [264:0]            return_head;
  logic                    return_pop;
  logic                    return_next_valid;
  logic [7:0]              return_next;

  logic [1:0]              close_valid;
  logic [1:0][6:0]         close_id;
  logic [6:0]              look_id;
  logic [127:0]            look_select;
  logic                    look_take;
  logic                    look_last;
  logic [LANES-1:0]        look_dest;
  logic [LANES-1:0][4:0]   look_slot;
  logic [2:0]              look_row;
  logic                    look_half;

  // reset synchronizers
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

  // commands
  dve_command_input u_command_input (
    .clk      (clk),
    .rc_valid (rc_valid),
    .rc_data  (rc_data),
    .cmd_valid(cmd_valid),
    .cmd_data (cmd_data)
  );

  dve_decoder u_decoder (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .test_mode   (test_mode),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cycle       (cycle),
    .queue_pop   (queue_pop),
    .queue_valid (queue_valid),
    .queue_head  (queue_head),
    .packet_error(packet_error),
    .status_clear(status_clear)
  );

  dve_context u_context (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .test_mode       (test_mode),
    .write_valid     (write_valid),
    .write_kind      (write_kind),
    .write_ctx       (write_ctx),
    .write_register  (write_register),
    .write_value     (write_value),
    .matrix          (matrix),
    .tiles_w         (tiles_w),
    .tiles_h         (tiles_h),
    .levels          (levels),
    .bias            (bias),
    .base            (base),
    .previous_tiles_w(previous_tiles_w),
    .previous_base   (previous_base),
    .ctx_valid       (ctx_valid),
    .frame           (frame),
    .pending         (pending)
  );

  dve_line_setup #(
    .LANES(LANES)
  ) u_line_setup (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .test_mode     (test_mode),
    .cycle         (cycle),
    .queue_valid   (queue_valid),
    .queue_head    (queue_head),
    .queue_pop     (queue_pop),
    .write_valid   (write_valid),
    .write_kind    (write_kind),
    .write_ctx     (write_ctx),
    .write_register(write_register),
    .write_value   (write_value),
    .matrix        (matrix),
    .tiles_w       (tiles_w),
    .tiles_h       (tiles_h),
    .levels        (levels),
    .bias          (bias),
    .ctx_valid     (ctx_valid),
    .frame         (frame),
    .pending       (pending),
    .span_valid    (span_valid),
    .span_flip     (span_flip),
    .span_ctx      (span_ctx),
    .span_frame    (span_frame),
    .span_ctx_valid(span_ctx_valid),
    .span_beats    (span_beats),
    .span_delay    (span_delay),
    .span_hu       (span_hu),
    .span_hv       (span_hv),
    .span_hw       (span_hw),
    .span_du       (span_du),
    .span_dv       (span_dv),
    .span_dw       (span_dw),
    .span_eu       (span_eu),
    .span_ev       (span_ev),
    .span_ew       (span_ew),
    .span_tiles_w  (span_tiles_w),
    .span_tiles_h  (span_tiles_h),
    .span_levels   (span_levels),
    .span_bias     (span_bias)
  );

  // span bus along the west spine
  dve_span_spine #(
    .LANES(LANES)
  ) u_span_spine (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .test_mode       (test_mode),
    .dispatch_valid  (span_valid),
    .dispatch_flip   (span_flip),
    .dispatch_payload({span_ctx, span_frame, span_ctx_valid, span_beats, span_delay,
                       span_hu, span_hv, span_hw, span_du, span_dv, span_dw,
                       span_eu, span_ev, span_ew, span_tiles_w, span_tiles_h,
                       span_levels, span_bias}),
    .lane_rst_n      (lane_rst_n),
    .lane_valid      (lane_span_valid),
    .lane_flip       (lane_span_flip),
    .lane_payload    (lane_payload)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_unpack
    assign {lane_ctx[i], lane_frame[i], lane_ctx_valid[i], lane_beats[i], lane_delay[i],
            lane_hu[i], lane_hv[i], lane_hw[i], lane_du[i], lane_dv[i], lane_dw[i],
            lane_eu[i], lane_ev[i], lane_ew[i], lane_tiles_w[i], lane_tiles_h[i],
            lane_levels[i], lane_bias[i]} = lane_payload[i];
  end

  // fills
  dve_fill_arbiter #(
    .LANES(LANES)
  ) u_fill_arbiter (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .test_mode       (test_mode),
    .flush           (main_flush),
    .cancel          (main_cancel),
    .withdraw        (withdraw),
    .miss_valid      (miss_valid),
    .miss_slot       (miss_slot),
    .miss_ctx        (miss_ctx),
    .miss_frame      (miss_frame),
    .miss_level      (miss_level),
    .miss_tile_x     (miss_tile_x),
    .miss_row        (miss_row),
    .miss_two        (miss_two),
    .miss_ready      (miss_ready),
    .tiles_w         (tiles_w),
    .base            (base),
    .previous_tiles_w(previous_tiles_w),
    .previous_base   (previous_base),
    .frame           (frame),
    .request_push    (request_push),
    .request_data    (request_data),
    .request_count   (request_count),
    .close_valid     (close_valid),
    .close_id        (close_id),
    .look_id         (look_id),
    .look_select     (look_select),
    .look_take       (look_take),
    .look_last       (look_last),
    .look_dest       (look_dest),
    .look_slot       (look_slot),
    .look_row        (look_row),
    .look_half       (look_half)
  );

  dve_fill_return #(
    .LANES(LANES)
  ) u_fill_return (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .test_mode        (test_mode),
    .flush            (main_flush),
    .cancel           (main_cancel),
    .withdraw         (withdraw),
    .return_valid     (return_valid),
    .return_data      (return_head),
    .return_next_valid(return_next_valid),
    .return_next      (return_next),
    .return_pop       (return_pop),
    .close_valid      (close_valid),
    .close_id         (close_id),
    .look_id          (look_id),
    .look_select      (look_select),
    .look_take        (look_take),
    .look_last        (look_last),
    .look_dest        (look_dest),
    .look_slot        (look_slot),
    .look_row         (look_row),
    .look_half        (look_half),
    .fill_credit      (fill_credit),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_row         (fill_row),
    .fill_half        (fill_half),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .fill_cancel      (fill_cancel),
    .error_seen       (fill_error_seen)
  );

  // Crossing to the fabric clock. The FIFOs take no domain reset: the
  // reset bridge clears each side's pointers while the other side is stopped.
  // No request is pushed once the main side stops, so that its write pointer
  // is still while the fabric side waits to see it cleared.
  /* verilator lint_off PINCONNECTEMPTY */
  dve_async_fifo #(
    .WIDTH(42),
    .DEPTH(16),
    .PEEK (1)
  ) u_request_fifo (
    .write_clk         (clk),
    .write_clear       (main_clear),
    .write_push        (request_push && !main_flush),
    .write_data        (request_data),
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
    .test_mode         (test_mode)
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
    .test_mode         (test_mode)
  );

  /* verilator lint_on PINCONNECTEMPTY */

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
    .test_mode    (test_mode),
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

  // pixels and status
  dve_pixel_merge #(
    .LANES(LANES)
  ) u_pixel_merge (
    .clk      (clk),
    .lpx_valid(lpx_valid),
    .lpx_data (lpx_data),
    .lpx_late (lpx_late),
    .px_valid (px_valid),
    .px_data  (px_data),
    .px_late  (px_late),
    .late_seen(late_seen)
  );

  dve_status u_status (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .clear            (status_clear),
    .late_seen        (late_seen),
    .fill_error_seen  (fill_error_seen),
    .packet_error_seen(packet_error),
    .st_late          (st_late),
    .st_fill_error    (st_fill_error),
    .st_packet_error  (st_packet_error),
    .st_late_count    (st_late_count)
  );

  // the top's own chains are stitched in the flow
  assign scan_out[SCAN_CHAINS-1:4*LANES] = '0;

  // lanes
  dve_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .span_valid    (lane_span_valid[0]),
    .span_flip     (lane_span_flip[0]),
    .span_ctx      (lane_ctx[0]),
    .span_frame    (lane_frame[0]),
    .span_ctx_valid(lane_ctx_valid[0]),
    .span_beats    (lane_beats[0]),
    .span_delay    (lane_delay[0]),
    .span_hu       (lane_hu[0]),
    .span_hv       (lane_hv[0]),
    .span_hw       (lane_hw[0]),
    .span_du       (lane_du[0]),
    .span_dv       (lane_dv[0]),
    .span_dw       (lane_dw[0]),
    .span_eu       (lane_eu[0]),
    .span_ev       (lane_ev[0]),
    .span_ew       (lane_ew[0]),
    .span_tiles_w  (lane_tiles_w[0]),
    .span_tiles_h  (lane_tiles_h[0]),
    .span_levels   (lane_levels[0]),
    .span_bias     (lane_bias[0]),
    .fill_valid    (fill_valid[0]),
    .fill_slot     (fill_slot[0]),
    .fill_row      (fill_row),
    .fill_half     (fill_half),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_cancel   (fill_cancel),
    .fill_credit   (fill_credit[0]),
    .miss_valid    (miss_valid[0]),
    .miss_ready    (miss_ready[0]),
    .miss_slot     (miss_slot[0]),
    .miss_ctx      (miss_ctx[0]),
    .miss_frame    (miss_frame[0]),
    .miss_level    (miss_level[0]),
    .miss_tile_x   (miss_tile_x[0]),
    .miss_row      (miss_row[0]),
    .miss_two      (miss_two[0]),
    .lpx_valid     (lpx_valid[0]),
    .lpx_data      (lpx_data[0]),
    .lpx_late      (lpx_late[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*0+3:4*0]),
    .scan_out      (scan_out[4*0+3:4*0])
  );

  dve_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .span_valid    (lane_span_valid[1]),
    .span_flip     (lane_span_flip[1]),
    .span_ctx      (lane_ctx[1]),
    .span_frame    (lane_frame[1]),
    .span_ctx_valid(lane_ctx_valid[1]),
    .span_beats    (lane_beats[1]),
    .span_delay    (lane_delay[1]),
    .span_hu       (lane_hu[1]),
    .span_hv       (lane_hv[1]),
    .span_hw       (lane_hw[1]),
    .span_du       (lane_du[1]),
    .span_dv       (lane_dv[1]),
    .span_dw       (lane_dw[1]),
    .span_eu       (lane_eu[1]),
    .span_ev       (lane_ev[1]),
    .span_ew       (lane_ew[1]),
    .span_tiles_w  (lane_tiles_w[1]),
    .span_tiles_h  (lane_tiles_h[1]),
    .span_levels   (lane_levels[1]),
    .span_bias     (lane_bias[1]),
    .fill_valid    (fill_valid[1]),
    .fill_slot     (fill_slot[1]),
    .fill_row      (fill_row),
    .fill_half     (fill_half),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_cancel   (fill_cancel),
    .fill_credit   (fill_credit[1]),
    .miss_valid    (miss_valid[1]),
    .miss_ready    (miss_ready[1]),
    .miss_slot     (miss_slot[1]),
    .miss_ctx      (miss_ctx[1]),
    .miss_frame    (miss_frame[1]),
    .miss_level    (miss_level[1]),
    .miss_tile_x   (miss_tile_x[1]),
    .miss_row      (miss_row[1]),
    .miss_two      (miss_two[1]),
    .lpx_valid     (lpx_valid[1]),
    .lpx_data      (lpx_data[1]),
    .lpx_late      (lpx_late[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*1+3:4*1]),
    .scan_out      (scan_out[4*1+3:4*1])
  );

  dve_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .span_valid    (lane_span_valid[2]),
    .span_flip     (lane_span_flip[2]),
    .span_ctx      (lane_ctx[2]),
    .span_frame    (lane_frame[2]),
    .span_ctx_valid(lane_ctx_valid[2]),
    .span_beats    (lane_beats[2]),
    .span_delay    (lane_delay[2]),
    .span_hu       (lane_hu[2]),
    .span_hv       (lane_hv[2]),
    .span_hw       (lane_hw[2]),
    .span_du       (lane_du[2]),
    .span_dv       (lane_dv[2]),
    .span_dw       (lane_dw[2]),
    .span_eu       (lane_eu[2]),
    .span_ev       (lane_ev[2]),
    .span_ew       (lane_ew[2]),
    .span_tiles_w  (lane_tiles_w[2]),
    .span_tiles_h  (lane_tiles_h[2]),
    .span_levels   (lane_levels[2]),
    .span_bias     (lane_bias[2]),
    .fill_valid    (fill_valid[2]),
    .fill_slot     (fill_slot[2]),
    .fill_row      (fill_row),
    .fill_half     (fill_half),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_cancel   (fill_cancel),
    .fill_credit   (fill_credit[2]),
    .miss_valid    (miss_valid[2]),
    .miss_ready    (miss_ready[2]),
    .miss_slot     (miss_slot[2]),
    .miss_ctx      (miss_ctx[2]),
    .miss_frame    (miss_frame[2]),
    .miss_level    (miss_level[2]),
    .miss_tile_x   (miss_tile_x[2]),
    .miss_row      (miss_row[2]),
    .miss_two      (miss_two[2]),
    .lpx_valid     (lpx_valid[2]),
    .lpx_data      (lpx_data[2]),
    .lpx_late      (lpx_late[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*2+3:4*2]),
    .scan_out      (scan_out[4*2+3:4*2])
  );

  dve_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .span_valid    (lane_span_valid[3]),
    .span_flip     (lane_span_flip[3]),
    .span_ctx      (lane_ctx[3]),
    .span_frame    (lane_frame[3]),
    .span_ctx_valid(lane_ctx_valid[3]),
    .span_beats    (lane_beats[3]),
    .span_delay    (lane_delay[3]),
    .span_hu       (lane_hu[3]),
    .span_hv       (lane_hv[3]),
    .span_hw       (lane_hw[3]),
    .span_du       (lane_du[3]),
    .span_dv       (lane_dv[3]),
    .span_dw       (lane_dw[3]),
    .span_eu       (lane_eu[3]),
    .span_ev       (lane_ev[3]),
    .span_ew       (lane_ew[3]),
    .span_tiles_w  (lane_tiles_w[3]),
    .span_tiles_h  (lane_tiles_h[3]),
    .span_levels   (lane_levels[3]),
    .span_bias     (lane_bias[3]),
    .fill_valid    (fill_valid[3]),
    .fill_slot     (fill_slot[3]),
    .fill_row      (fill_row),
    .fill_half     (fill_half),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_cancel   (fill_cancel),
    .fill_credit   (fill_credit[3]),
    .miss_valid    (miss_valid[3]),
    .miss_ready    (miss_ready[3]),
    .miss_slot     (miss_slot[3]),
    .miss_ctx      (miss_ctx[3]),
    .miss_frame    (miss_frame[3]),
    .miss_level    (miss_level[3]),
    .miss_tile_x   (miss_tile_x[3]),
    .miss_row      (miss_row[3]),
    .miss_two      (miss_two[3]),
    .lpx_valid     (lpx_valid[3]),
    .lpx_data      (lpx_data[3]),
    .lpx_late      (lpx_late[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*3+3:4*3]),
    .scan_out      (scan_out[4*3+3:4*3])
  );

  dve_lane u_lane4 (
    .clk           (clk),
    .rst_n         (lane_rst_n[4]),
    .span_valid    (lane_span_valid[4]),
    .span_flip     (lane_span_flip[4]),
    .span_ctx      (lane_ctx[4]),
    .span_frame    (lane_frame[4]),
    .span_ctx_valid(lane_ctx_valid[4]),
    .span_beats    (lane_beats[4]),
    .span_delay    (lane_delay[4]),
    .span_hu       (lane_hu[4]),
    .span_hv       (lane_hv[4]),
    .span_hw       (lane_hw[4]),
    .span_du       (lane_du[4]),
    .span_dv       (lane_dv[4]),
    .span_dw       (lane_dw[4]),
    .span_eu       (lane_eu[4]),
    .span_ev       (lane_ev[4]),
    .span_ew       (lane_ew[4]),
    .span_tiles_w  (lane_tiles_w[4]),
    .span_tiles_h  (lane_tiles_h[4]),
    .span_levels   (lane_levels[4]),
    .span_bias     (lane_bias[4]),
    .fill_valid    (fill_valid[4]),
    .fill_slot     (fill_slot[4]),
    .fill_row      (fill_row),
    .fill_half     (fill_half),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_cancel   (fill_cancel),
    .fill_credit   (fill_credit[4]),
    .miss_valid    (miss_valid[4]),
    .miss_ready    (miss_ready[4]),
    .miss_slot     (miss_slot[4]),
    .miss_ctx      (miss_ctx[4]),
    .miss_frame    (miss_frame[4]),
    .miss_level    (miss_level[4]),
    .miss_tile_x   (miss_tile_x[4]),
    .miss_row      (miss_row[4]),
    .miss_two      (miss_two[4]),
    .lpx_valid     (lpx_valid[4]),
    .lpx_data      (lpx_data[4]),
    .lpx_late      (lpx_late[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*4+3:4*4]),
    .scan_out      (scan_out[4*4+3:4*4])
  );

  dve_lane u_lane5 (
    .clk           (clk),
    .rst_n         (lane_rst_n[5]),
    .span_valid    (lane_span_valid[5]),
    .span_flip     (lane_span_flip[5]),
    .span_ctx      (lane_ctx[5]),
    .span_frame    (lane_frame[5]),
    .span_ctx_valid(lane_ctx_valid[5]),
    .span_beats    (lane_beats[5]),
    .span_delay    (lane_delay[5]),
    .span_hu       (lane_hu[5]),
    .span_hv       (lane_hv[5]),
    .span_hw       (lane_hw[5]),
    .span_du       (lane_du[5]),
    .span_dv       (lane_dv[5]),
    .span_dw       (lane_dw[5]),
    .span_eu       (lane_eu[5]),
    .span_ev       (lane_ev[5]),
    .span_ew       (lane_ew[5]),
    .span_tiles_w  (lane_tiles_w[5]),
    .span_tiles_h  (lane_tiles_h[5]),
    .span_levels   (lane_levels[5]),
    .span_bias     (lane_bias[5]),
    .fill_valid    (fill_valid[5]),
    .fill_slot     (fill_slot[5]),
    .fill_row      (fill_row),
    .fill_half     (fill_half),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_cancel   (fill_cancel),
    .fill_credit   (fill_credit[5]),
    .miss_valid    (miss_valid[5]),
    .miss_ready    (miss_ready[5]),
    .miss_slot     (miss_slot[5]),
    .miss_ctx      (miss_ctx[5]),
    .miss_frame    (miss_frame[5]),
    .miss_level    (miss_level[5]),
    .miss_tile_x   (miss_tile_x[5]),
    .miss_row      (miss_row[5]),
    .miss_two      (miss_two[5]),
    .lpx_valid     (lpx_valid[5]),
    .lpx_data      (lpx_data[5]),
    .lpx_late      (lpx_late[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*5+3:4*5]),
    .scan_out      (scan_out[4*5+3:4*5])
  );

  if (LANES > 6) begin : g_lane6
    dve_lane u_lane6 (
      .clk           (clk),
      .rst_n         (lane_rst_n[6]),
      .span_valid    (lane_span_valid[6]),
      .span_flip     (lane_span_flip[6]),
      .span_ctx      (lane_ctx[6]),
      .span_frame    (lane_frame[6]),
      .span_ctx_valid(lane_ctx_valid[6]),
      .span_beats    (lane_beats[6]),
      .span_delay    (lane_delay[6]),
      .span_hu       (lane_hu[6]),
      .span_hv       (lane_hv[6]),
      .span_hw       (lane_hw[6]),
      .span_du       (lane_du[6]),
      .span_dv       (lane_dv[6]),
      .span_dw       (lane_dw[6]),
      .span_eu       (lane_eu[6]),
      .span_ev       (lane_ev[6]),
      .span_ew       (lane_ew[6]),
      .span_tiles_w  (lane_tiles_w[6]),
      .span_tiles_h  (lane_tiles_h[6]),
      .span_levels   (lane_levels[6]),
      .span_bias     (lane_bias[6]),
      .fill_valid    (fill_valid[6]),
      .fill_slot     (fill_slot[6]),
      .fill_row      (fill_row),
      .fill_half     (fill_half),
      .fill_error    (fill_error),
      .fill_data     (fill_data),
      .fill_cancel   (fill_cancel),
      .fill_credit   (fill_credit[6]),
      .miss_valid    (miss_valid[6]),
      .miss_ready    (miss_ready[6]),
      .miss_slot     (miss_slot[6]),
      .miss_ctx      (miss_ctx[6]),
      .miss_frame    (miss_frame[6]),
      .miss_level    (miss_level[6]),
      .miss_tile_x   (miss_tile_x[6]),
      .miss_row      (miss_row[6]),
      .miss_two      (miss_two[6]),
      .lpx_valid     (lpx_valid[6]),
      .lpx_data      (lpx_data[6]),
      .lpx_late      (lpx_late[6]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[4*6+3:4*6]),
      .scan_out      (scan_out[4*6+3:4*6])
    );
  end

  if (LANES > 7) begin : g_lane7
    dve_lane u_lane7 (
      .clk           (clk),
      .rst_n         (lane_rst_n[7]),
      .span_valid    (lane_span_valid[7]),
      .span_flip     (lane_span_flip[7]),
      .span_ctx      (lane_ctx[7]),
      .span_frame    (lane_frame[7]),
      .span_ctx_valid(lane_ctx_valid[7]),
      .span_beats    (lane_beats[7]),
      .span_delay    (lane_delay[7]),
      .span_hu       (lane_hu[7]),
      .span_hv       (lane_hv[7]),
      .span_hw       (lane_hw[7]),
      .span_du       (lane_du[7]),
      .span_dv       (lane_dv[7]),
      .span_dw       (lane_dw[7]),
      .span_eu       (lane_eu[7]),
      .span_ev       (lane_ev[7]),
      .span_ew       (lane_ew[7]),
      .span_tiles_w  (lane_tiles_w[7]),
      .span_tiles_h  (lane_tiles_h[7]),
      .span_levels   (lane_levels[7]),
      .span_bias     (lane_bias[7]),
      .fill_valid    (fill_valid[7]),
      .fill_slot     (fill_slot[7]),
      .fill_row      (fill_row),
      .fill_half     (fill_half),
      .fill_error    (fill_error),
      .fill_data     (fill_data),
      .fill_cancel   (fill_cancel),
      .fill_credit   (fill_credit[7]),
      .miss_valid    (miss_valid[7]),
      .miss_ready    (miss_ready[7]),
      .miss_slot     (miss_slot[7]),
      .miss_ctx      (miss_ctx[7]),
      .miss_frame    (miss_frame[7]),
      .miss_level    (miss_level[7]),
      .miss_tile_x   (miss_tile_x[7]),
      .miss_row      (miss_row[7]),
      .miss_two      (miss_two[7]),
      .lpx_valid     (lpx_valid[7]),
      .lpx_data      (lpx_data[7]),
      .lpx_late      (lpx_late[7]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[4*7+3:4*7]),
      .scan_out      (scan_out[4*7+3:4*7])
    );
  end

endmodule
