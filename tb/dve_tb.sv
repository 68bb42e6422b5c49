`timescale 1ns/1ps

module dve_tb;

  localparam int LATENCY = 384;
  localparam int COMMAND_DEPTH = 1 << 17;
  localparam int BEAT_DEPTH = 1 << 17;
  localparam int RESET_EDGES = 24;
  localparam int IDLE_EDGES = 8;
  localparam int TAIL_EDGES = 16;
  localparam int WATCHDOG_EDGES = 600;
  localparam int STALL_EDGES = 400;
  localparam int DRAIN_LIMIT_EDGES = 3000;
  localparam int FAILURE_LIMIT = 10;
  localparam int NONE = -1;
  localparam longint STALE_MARGIN_PS = 20000;
  localparam int SUSTAINED_GAP = 64;
  localparam int HOLD_EDGES = 16;
  localparam int HOLD_WINDOWS = 4;
  localparam int LEVELS = 8;
  localparam longint ADDRESS_MASK = (64'd1 << 40) - 1;

  localparam logic [3:0] OP_FRAME_START = 4'h1;
  localparam logic [3:0] OP_LINE_START = 4'h2;
  localparam logic [3:0] OP_BEAT = 4'h3;
  localparam logic [3:0] OP_FRAME_END = 4'h4;
  localparam logic [3:0] OP_CONFIG = 4'h8;
  localparam logic [3:0] OP_COMMIT = 4'h9;
  localparam logic [3:0] OP_STATUS_CLEAR = 4'hA;

  // clocks
  real  period_ns;
  logic clk;
  logic aclk;

  initial begin
    period_ns = 1.122;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // fabric clock, started off a non-harmonic phase of the main clock
  initial begin
    aclk = 1'b0;
    #0.317ns;
    forever begin
      #0.5ns;
      aclk = ~aclk;
    end
  end

  // design under test
  logic          rst_n;
  logic          aresetn;
  logic          rc_valid;
  logic [63:0]   rc_data;
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [39:0]   m_axi_araddr;
  logic [6:0]    m_axi_arid;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic [255:0]  m_axi_rdata;
  logic [6:0]    m_axi_rid;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic          px_valid;
  logic [191:0]  px_data;
  logic [2:0]    px_late;
  logic          st_late;
  logic          st_fill_error;
  logic          st_packet_error;
  logic [15:0]   st_late_count;

  dve dut (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (rst_n),
    .aresetn         (aresetn),
    .rc_valid        (rc_valid),
    .rc_data         (rc_data),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_late         (px_late),
    .st_late         (st_late),
    .st_fill_error   (st_fill_error),
    .st_packet_error (st_packet_error),
    .st_late_count   (st_late_count),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // frame store and AXI4 checks
  logic [31:0] generation;
  logic        hold_address;
  logic        merge_check;
  longint      stale_before_ps;
  int          fabric_violations;
  int          fabric_outstanding;
  int          fabric_error_beats;
  int          fabric_fresh_error_beats;
  int          fabric_bursts;
  int          fabric_beats;
  int          fabric_peak_outstanding;
  int          fabric_overdue_bursts;
  int          fabric_overtaking_bursts;
  int          fabric_interleaved_beats;

  dve_axi_fabric_model fabric (
    .aclk              (aclk),
    .aresetn           (aresetn),
    .arvalid           (m_axi_arvalid),
    .arready           (m_axi_arready),
    .araddr            (m_axi_araddr),
    .arid              (m_axi_arid),
    .arlen             (m_axi_arlen),
    .arsize            (m_axi_arsize),
    .arburst           (m_axi_arburst),
    .rvalid            (m_axi_rvalid),
    .rready            (m_axi_rready),
    .rdata             (m_axi_rdata),
    .rid               (m_axi_rid),
    .rresp             (m_axi_rresp),
    .rlast             (m_axi_rlast),
    .generation        (generation),
    .hold_address      (hold_address),
    .merge_check       (merge_check),
    .stale_before_ps   (stale_before_ps),
    .violations        (fabric_violations),
    .outstanding       (fabric_outstanding),
    .error_beats       (fabric_error_beats),
    .fresh_error_beats (fabric_fresh_error_beats),
    .bursts            (fabric_bursts),
    .beats             (fabric_beats),
    .peak_outstanding  (fabric_peak_outstanding),
    .overdue_bursts    (fabric_overdue_bursts),
    .overtaking_bursts (fabric_overtaking_bursts),
    .interleaved_beats (fabric_interleaved_beats)
  );

  // status flag checks, fed one edge behind from the main process
  logic        check_enable;
  int          check_edge;
  int          late_pixels_now;
  int          refused_definite;
  int          refused_possible;
  int          fill_errors_definite;
  int          fill_errors_possible;
  logic        status_clear;
  logic        fabric_disturb;
  logic        late_flag;
  logic        fill_error_flag;
  logic        packet_error_flag;
  logic [15:0] late_count;
  int          late_check_errors;
  int          fill_check_errors;
  int          packet_check_errors;

  dve_tb_status_check #(.NAME("st_late"), .WINDOW(16), .COUNTED(1'b1)) late_check (
    .clk         (clk),
    .enable      (check_enable),
    .edge_number (check_edge),
    .definite    (late_pixels_now),
    .possible    (late_pixels_now),
    .clear       (status_clear),
    .disturb     (1'b0),
    .flag        (late_flag),
    .count       (late_count),
    .errors      (late_check_errors)
  );

  dve_tb_status_check #(.NAME("st_fill_error"), .WINDOW(128), .COUNTED(1'b0)) fill_check (
    .clk         (clk),
    .enable      (check_enable),
    .edge_number (check_edge),
    .definite    (fill_errors_definite),
    .possible    (fill_errors_possible),
    .clear       (status_clear),
    .disturb     (fabric_disturb),
    .flag        (fill_error_flag),
    .count       (16'd0),
    .errors      (fill_check_errors)
  );

  dve_tb_status_check #(.NAME("st_packet_error"), .WINDOW(16), .COUNTED(1'b0)) packet_check (
    .clk         (clk),
    .enable      (check_enable),
    .edge_number (check_edge),
    .definite    (refused_definite),
    .possible    (refused_possible),
    .clear       (status_clear),
    .disturb     (1'b0),
    .flag        (packet_error_flag),
    .count       (16'd0),
    .errors      (packet_check_errors)
  );

  // case files
  string        test_name;
  string        case_folder;
  logic [71:0]  command_lines [COMMAND_DEPTH];
  logic [203:0] expected_beats [BEAT_DEPTH];
  int           beat_of_line [COMMAND_DEPTH];
  int           line_count;
  int           beat_count;
  int           sustained_first;
  int           sustained_last;
  logic         case_ready;

  // run state
  int          edge_index;
  int          progress_edge;
  int          progress_beats;
  int          failures;
  int          timing_failures;
  logic        fabric_hold;
  logic        blanking [4];
  int          last_fabric_errors;
  int          last_fresh_errors;
  int          beats_appeared;
  int          beats_vanished;
  longint      late_pixels;
  longint      correct_pixels;
  longint      sustained_pixels;
  logic        finished;
  int          hold_windows;
  int          hold_first [HOLD_WINDOWS];
  int          hold_last [HOLD_WINDOWS];
  int          held_edges [HOLD_WINDOWS];
  int          merge_first;
  int          merge_last;
  int          once_first;
  int          once_last;
  logic        once_check;
  logic        row_read [longint];
  int          once_rows;
  int          rows_read_again;

  // shadow registers that place each context's pyramid, and the level ranges of every applied one
  logic [31:0] shadow_size [4];
  logic [31:0] shadow_lod [4];
  logic [30:0] shadow_base [4][LEVELS];
  logic        commit_pending [4];
  longint      level_start [$];
  longint      level_bytes [$];
  int          stray_bursts;

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= FAILURE_LIMIT) begin
      $display("BENCH FAIL %s", message);
    end
  endfunction

  task automatic stop_run();
    int total;
    total = failures + fabric_violations + late_check_errors + fill_check_errors + packet_check_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failures", total);
    end
    finished = 1'b1;
    $finish;
  endtask

  function automatic logic is_beat(input logic [71:0] line);
    return line[64] && line[63:60] == OP_BEAT;
  endfunction

  function automatic logic known_register(input logic [7:0] index);
    return index <= 8'h08 || index == 8'h10 || index == 8'h11 || (index >= 8'h20 && index <= 8'h27);
  endfunction

  // +hold_ar=FIRST:LAST[,FIRST:LAST...] keeps m_axi_arready low for the lines driven at edges FIRST to LAST
  task automatic read_hold_windows();
    string text;
    int    fields;
    int    start;
    int    first;
    int    last;

    if (!$value$plusargs("hold_ar=%s", text)) begin
      return;
    end
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == 8'h2C) begin
        fields = $sscanf(text.substr(start, i - 1), "%d:%d", first, last);
        if (fields != 2 || first < 0 || last < first || hold_windows == HOLD_WINDOWS
            || (hold_windows > 0 && first <= hold_last[hold_windows - 1] + 1)) begin
          fail($sformatf("+hold_ar=%s is not up to %0d windows FIRST:LAST, in order and apart, with 0 <= FIRST <= LAST",
                         text, HOLD_WINDOWS));
          hold_windows = 0;
          return;
        end
        hold_first[hold_windows] = first;
        hold_last[hold_windows] = last;
        hold_windows = hold_windows + 1;
        start = i + 1;
      end
    end
  endtask

  function automatic logic address_held(input int number);
    for (int w = 0; w < hold_windows; w++) begin
      if (number >= hold_first[w] && number <= hold_last[w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // level k is Wk x Hk texels in tiles of 16 x 8, from byte address base_k * 512
  task automatic apply_pyramid(input logic [1:0] context_index);
    int     tiles_w;
    int     tiles_h;
    int     levels;
    int     width;
    int     height;
    longint start;

    tiles_w = int'(shadow_size[context_index][9:0]);
    tiles_h = int'(shadow_size[context_index][25:16]);
    levels = int'(shadow_lod[context_index][3:0]);
    tiles_w = tiles_w == 0 ? 1 : tiles_w;
    tiles_h = tiles_h == 0 ? 1 : tiles_h;
    levels = levels == 0 ? 1 : (levels > LEVELS ? LEVELS : levels);
    for (int k = 0; k < levels; k++) begin
      width = (16 * tiles_w) >> k;
      height = (8 * tiles_h) >> k;
      width = width == 0 ? 1 : width;
      height = height == 0 ? 1 : height;
      start = longint'(shadow_base[context_index][k]) << 9;
      level_start.push_back(start);
      level_bytes.push_back(longint'((width + 15) >> 4) * longint'((height + 7) >> 3) * 512);
    end
  endtask

  function automatic void clear_shadows();
    for (int c = 0; c < 4; c++) begin
      shadow_size[c] = '0;
      shadow_lod[c] = '0;
      commit_pending[c] = 1'b0;
      for (int k = 0; k < LEVELS; k++) begin
        shadow_base[c][k] = '0;
      end
    end
  endfunction

  // every burst reads rows of a level of some pyramid that a FRAME_START has applied
  function automatic void check_burst_address(input logic [39:0] address, input logic [6:0] id, input logic [7:0] length);
    longint offset;
    longint bytes;

    bytes = 32 * (longint'(length) + 1);
    for (int i = 0; i < level_start.size(); i++) begin
      offset = (longint'(address) - level_start[i]) & ADDRESS_MASK;
      if (offset + bytes <= level_bytes[i]) begin
        return;
      end
    end
    stray_bursts = stray_bursts + 1;
    fail($sformatf("burst at %h (arid %0d, arlen %0d) lies in no pyramid level that a FRAME_START has applied",
                   address, id, length));
  endfunction

  // +merged=FIRST:LAST: the lines driven at edges FIRST to LAST ask for rows that lanes share
  task automatic read_merge_window();
    string text;
    int    fields;

    if (!$value$plusargs("merged=%s", text)) begin
      return;
    end
    fields = $sscanf(text, "%d:%d", merge_first, merge_last);
    if (fields != 2 || merge_first < 0 || merge_last < merge_first) begin
      fail($sformatf("+merged=%s is not FIRST:LAST with 0 <= FIRST <= LAST", text));
      merge_first = NONE;
      merge_last = NONE;
    end
  endtask

  // +once=FIRST:LAST: each lane holds the windows that the lines driven at edges FIRST to LAST read, and
  // no other lane reads their rows, so no 64-byte row is read twice by the bursts accepted meanwhile
  task automatic read_once_window();
    string text;
    int    fields;

    if (!$value$plusargs("once=%s", text)) begin
      return;
    end
    fields = $sscanf(text, "%d:%d", once_first, once_last);
    if (fields != 2 || once_first < 0 || once_last < once_first) begin
      fail($sformatf("+once=%s is not FIRST:LAST with 0 <= FIRST <= LAST", text));
      once_first = NONE;
      once_last = NONE;
    end
  endtask

  function automatic void check_rows_once(input logic [39:0] address, input logic [6:0] id, input logic [7:0] length);
    longint row;

    for (int r = 0; r < (int'(length) + 1) / 2; r++) begin
      row = longint'(address) + 64 * r;
      once_rows = once_rows + 1;
      if (row_read.exists(row)) begin
        rows_read_again = rows_read_again + 1;
        fail($sformatf("burst at %h (arid %0d, arlen %0d) reads the row at %h again in the +once window",
                       address, id, length, row));
      end
      row_read[row] = 1'b1;
    end
  endfunction

  // load and check the case
  function automatic logic load_case();
    int           errors_found;
    int           cluster_first;
    int           cluster_beats;
    int           best_beats;
    int           previous;
    logic [203:0] beat;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    if (test_name == "") begin
      fail("no +test=NAME given");
      return 1'b0;
    end

    // unread entries keep a marker above the file's width
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      command_lines[i] = {4'hF, 68'h0};
      beat_of_line[i] = NONE;
    end
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      expected_beats[i] = {4'hF, 200'h0};
    end
    $readmemh({case_folder, "/", test_name, ".cmd.hex"}, command_lines);
    $readmemh({case_folder, "/", test_name, ".exp.hex"}, expected_beats);

    while (line_count < COMMAND_DEPTH && command_lines[line_count][71:68] == 4'h0) begin
      line_count = line_count + 1;
    end
    if (line_count == 0) begin
      fail($sformatf("no lines read from %s/%s.cmd.hex", case_folder, test_name));
      return 1'b0;
    end
    errors_found = 0;
    for (int i = line_count; i < COMMAND_DEPTH; i++) begin
      if (command_lines[i][71:68] != 4'hF) begin
        errors_found = errors_found + 1;
      end
    end
    if (errors_found != 0 || line_count >= COMMAND_DEPTH - 1) begin
      fail($sformatf("%s.cmd.hex has lines past a gap or more than %0d lines", test_name, COMMAND_DEPTH - 2));
      return 1'b0;
    end

    for (int i = 0; i < line_count; i++) begin
      if (is_beat(command_lines[i])) begin
        beat_of_line[i] = beat_count;
        beat_count = beat_count + 1;
      end
    end
    if (beat_count == 0) begin
      fail($sformatf("%s.cmd.hex holds no BEAT command", test_name));
      return 1'b0;
    end

    // sustained section: the largest group of beats with no gap over SUSTAINED_GAP lines
    cluster_first = NONE;
    cluster_beats = 0;
    best_beats = 0;
    previous = NONE;
    for (int i = 0; i <= line_count; i++) begin
      if (i == line_count || beat_of_line[i] != NONE) begin
        if (i == line_count || previous == NONE || i - previous > SUSTAINED_GAP) begin
          if (cluster_beats > best_beats) begin
            best_beats = cluster_beats;
            sustained_first = cluster_first;
            sustained_last = previous;
          end
          cluster_first = i;
          cluster_beats = 0;
        end
        cluster_beats = cluster_beats + 1;
        previous = i;
      end
    end

    errors_found = 0;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beat = expected_beats[i];
      if (i < beat_count && (beat[203:200] != 4'h0 || beat[199:197] != 3'b000)) begin
        errors_found = errors_found + 1;
      end
      if (i >= beat_count && beat[203:200] != 4'hF) begin
        errors_found = errors_found + 1;
      end
    end
    if (beat_count >= BEAT_DEPTH || errors_found != 0) begin
      fail($sformatf("%s.exp.hex does not hold exactly %0d well-formed lines, one per BEAT", test_name, beat_count));
      return 1'b0;
    end
    $display("case %s: %0d command lines, %0d beats", test_name, line_count, beat_count);
    return 1'b1;
  endfunction

  initial begin
    case_ready = 1'b0;
    finished = 1'b0;
    failures = 0;
    timing_failures = 0;
    line_count = 0;
    beat_count = 0;
    sustained_first = 0;
    sustained_last = 0;
    edge_index = -(RESET_EDGES + IDLE_EDGES) - 1;
    progress_edge = edge_index;
    progress_beats = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    fabric_hold = 1'b1;
    rc_valid = 1'b0;
    rc_data = '0;
    generation = '0;
    hold_address = 1'b0;
    merge_check = 1'b0;
    stale_before_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int c = 0; c < 4; c++) begin
      blanking[c] = 1'b1;
    end
    last_fabric_errors = 0;
    last_fresh_errors = 0;
    beats_appeared = 0;
    beats_vanished = 0;
    late_pixels = 0;
    correct_pixels = 0;
    sustained_pixels = 0;
    check_enable = 1'b0;
    check_edge = 0;
    late_pixels_now = 0;
    refused_definite = 0;
    refused_possible = 0;
    fill_errors_definite = 0;
    fill_errors_possible = 0;
    status_clear = 1'b0;
    fabric_disturb = 1'b0;
    late_flag = 1'b0;
    fill_error_flag = 1'b0;
    packet_error_flag = 1'b0;
    late_count = '0;
    test_name = "";
    case_folder = "tests/cases";
    hold_windows = 0;
    for (int w = 0; w < HOLD_WINDOWS; w++) begin
      held_edges[w] = 0;
    end
    merge_first = NONE;
    merge_last = NONE;
    once_first = NONE;
    once_last = NONE;
    once_check = 1'b0;
    once_rows = 0;
    rows_read_again = 0;
    stray_bursts = 0;
    clear_shadows();
    read_hold_windows();
    read_merge_window();
    read_once_window();

    if (load_case()) begin
      case_ready = 1'b1;
    end
    else begin
      stop_run();
    end
  end

  // fabric reset: asserted with the main cycle that asks for it, released on an aclk edge
  always @(posedge aclk or posedge fabric_hold) begin
    if (fabric_hold) begin
      aresetn <= 1'b0;
    end
    else begin
      aresetn <= 1'b1;
    end
  end

  // command side of one edge: what the line captured at this edge does
  task automatic capture_line(input int number, output logic clearing, output logic disturbing, output int definite, output int possible);
    logic [71:0] line;
    logic [3:0]  op;
    logic [1:0]  context_index;
    logic        refused;
    logic        near_reset;

    clearing = 1'b0;
    disturbing = 1'b0;
    definite = 0;
    possible = 0;
    if (number < -IDLE_EDGES) begin
      clearing = 1'b1;
      disturbing = 1'b1;
      return;
    end
    if (number < 0 || number >= line_count) begin
      return;
    end
    line = command_lines[number];
    if (line[67]) begin
      generation <= generation + 32'd1;
    end
    if (line[66]) begin
      disturbing = 1'b1;
    end
    if (line[65]) begin
      clearing = 1'b1;
      for (int c = 0; c < 4; c++) begin
        blanking[c] = 1'b1;
      end
      clear_shadows();
      return;
    end
    if (!line[64]) begin
      return;
    end

    // decode as the main domain would
    op = line[63:60];
    context_index = line[57:56];
    refused = 1'b0;
    case (op)
      OP_FRAME_START: begin
        blanking[context_index] = 1'b0;
        if (commit_pending[context_index]) begin
          apply_pyramid(context_index);
          commit_pending[context_index] = 1'b0;
        end
      end
      OP_LINE_START, OP_BEAT: ;
      OP_FRAME_END: blanking[context_index] = 1'b1;
      OP_CONFIG: begin
        refused = !blanking[context_index] || !known_register(line[55:48]);
        if (!refused) begin
          case (line[55:48]) inside
            8'h10: shadow_size[context_index] = line[31:0];
            8'h11: shadow_lod[context_index] = line[31:0];
            [8'h20:8'h27]: shadow_base[context_index][line[50:48]] = line[30:0];
            default: ;
          endcase
        end
      end
      OP_COMMIT: begin
        refused = !blanking[context_index];
        commit_pending[context_index] = commit_pending[context_index] || !refused;
      end
      OP_STATUS_CLEAR: clearing = 1'b1;
      default: refused = 1'b1;
    endcase
    if (refused) begin
      near_reset = 1'b0;
      for (int k = number + 1; k <= number + 8 && k < line_count; k++) begin
        if (command_lines[k][65]) begin
          near_reset = 1'b1;
        end
      end
      possible = 1;
      definite = near_reset ? 0 : 1;
    end
  endtask

  // drive the line for the next edge
  task automatic drive_line(input int number);
    logic [71:0] line;
    logic        reset_next;
    logic        holding;

    if (number < -IDLE_EDGES) begin
      line = {4'h0, 4'b0110, 64'h0};
    end
    else if (number < 0 || number >= line_count) begin
      line = '0;
    end
    else begin
      line = command_lines[number];
    end
    reset_next = line[65];
    rc_valid <= line[64];
    rc_data <= line[63:0];
    rst_n <= !reset_next;
    fabric_hold <= line[66];

    // an AR is kept waiting into every reset of the case, and through a main reset
    holding = reset_next || address_held(number);
    for (int k = number; k < number + HOLD_EDGES && k < line_count; k++) begin
      if (k >= 0 && (command_lines[k][65] || command_lines[k][66])) begin
        holding = 1'b1;
      end
    end
    hold_address <= holding;
    merge_check <= merge_first != NONE && number >= merge_first && number <= merge_last;
    once_check <= once_first != NONE && number >= once_first && number <= once_last;

    // bursts accepted before the main domain left reset belong to the drain
    if (reset_next) begin
      stale_before_ps <= 64'h7FFF_FFFF_FFFF_FFFF;
    end
    else if (!rst_n) begin
      stale_before_ps <= longint'($realtime / 1ps) + STALE_MARGIN_PS;
    end
  endtask

  // px_* launched at the previous edge
  task automatic check_pixels(input int number, output int late_now);
    int           launch;
    int           source;
    int           index;
    logic [203:0] beat;
    logic [191:0] data;
    logic [2:0]   late_allowed;
    logic         may_vanish;
    logic         must_vanish;
    logic         idle_clean;
    logic         pixel_late;
    logic [63:0]  pixel;
    logic [63:0]  expected;

    late_now = 0;
    launch = number - 1;
    source = launch - LATENCY;
    index = (source >= 0 && source < line_count) ? beat_of_line[source] : NONE;
    idle_clean = px_data == '0 && px_late == 3'b000;

    if (index == NONE) begin
      if (px_valid) begin
        timing_failures = timing_failures + 1;
        fail($sformatf("px_valid at launch edge %0d with no beat due%s", launch, match_note(launch)));
      end
      else if (!idle_clean) begin
        fail($sformatf("px_data or px_late not zero with px_valid low at launch edge %0d", launch));
      end
      return;
    end

    beat = expected_beats[index];
    data = beat[191:0];
    late_allowed = beat[194:192];
    may_vanish = beat[195];
    must_vanish = beat[196];
    if (!px_valid) begin
      if (!idle_clean) begin
        fail($sformatf("px_data or px_late not zero with px_valid low at launch edge %0d", launch));
      end
      if (must_vanish || may_vanish) begin
        beats_vanished = beats_vanished + 1;
      end
      else begin
        timing_failures = timing_failures + 1;
        fail($sformatf("beat %0d (line %0d) missing at launch edge %0d", index, source, launch));
      end
      return;
    end
    if (must_vanish) begin
      fail($sformatf("beat %0d (line %0d, captured in main reset) appeared at launch edge %0d", index, source, launch));
      return;
    end

    beats_appeared = beats_appeared + 1;
    for (int p = 0; p < 3; p++) begin
      pixel = px_data[64 * p +: 64];
      expected = data[64 * p +: 64];
      pixel_late = px_late[p];
      if (pixel_late) begin
        late_now = late_now + 1;
        late_pixels = late_pixels + 1;
        if (!late_allowed[p]) begin
          fail($sformatf("beat %0d (line %0d) pixel %0d late, expected %h", index, source, p, expected));
        end
        else if (pixel != 64'h0) begin
          fail($sformatf("beat %0d (line %0d) pixel %0d late with data %h", index, source, p, pixel));
        end
      end
      else if (pixel != expected) begin
        fail($sformatf("beat %0d (line %0d) pixel %0d is %h, expected %h", index, source, p, pixel, expected));
      end
      else begin
        correct_pixels = correct_pixels + 1;
        if (source >= sustained_first && source <= sustained_last) begin
          sustained_pixels = sustained_pixels + 1;
        end
      end
    end
  endtask

  // names the beat that an unexpected px word belongs to, if one is near
  function automatic string match_note(input int launch);
    int source;
    for (int offset = -32; offset <= 32; offset++) begin
      source = launch - LATENCY + offset;
      if (source >= 0 && source < line_count && beat_of_line[source] != NONE
          && px_data != '0 && expected_beats[beat_of_line[source]][191:0] == px_data) begin
        return $sformatf(" (data of the beat of line %0d, latency %0d)", source, launch - source);
      end
    end
    return "";
  endfunction

  task automatic finish_run();
    real window_ns;
    real rate;

    if (fabric_outstanding != 0 || m_axi_arvalid) begin
      fail($sformatf("fabric not idle at the end: %0d bursts outstanding, arvalid %b", fabric_outstanding, m_axi_arvalid));
    end
    $display("beats %0d: %0d appeared, %0d vanished; pixels %0d correct, %0d late",
             beat_count, beats_appeared, beats_vanished, correct_pixels, late_pixels);
    $display("fabric: %0d bursts, %0d beats, %0d error beats, peak %0d outstanding, %0d out of order, %0d interleaved beats, %0d past %0d ns",
             fabric_bursts, fabric_beats, fabric_error_beats, fabric_peak_outstanding, fabric_overtaking_bursts,
             fabric_interleaved_beats, fabric_overdue_bursts, fabric.latency_ns);
    if (timing_failures == 0 && beats_appeared > 0) begin
      $display("FIGURE latency_cycles %0d", LATENCY);
    end
    if (test_name == "workload") begin
      window_ns = real'(sustained_last - sustained_first + 1) * period_ns;
      rate = real'(sustained_pixels) * 1000.0 / window_ns;
      $display("sustained section: lines %0d to %0d, %0d correct pixels in %0.1f ns",
               sustained_first, sustained_last, sustained_pixels, window_ns);
      $display("FIGURE sustained_mpix_per_s %0d", longint'(rate));
    end
    if (test_name == "overload") begin
      $display("FIGURE late_pixels %0d", late_pixels);
      if (late_pixels == 0) begin
        fail("overload run gave no late pixel");
      end
    end
    for (int w = 0; w < hold_windows; w++) begin
      $display("address held from edge %0d to %0d, an AR waiting at %0d of them", hold_first[w], hold_last[w], held_edges[w]);
      if (held_edges[w] == 0) begin
        fail($sformatf("no AR waited in the +hold_ar window %0d:%0d", hold_first[w], hold_last[w]));
      end
    end
    $display("bursts outside every applied pyramid: %0d", stray_bursts);
    if (once_first != NONE) begin
      $display("rows read in the +once window %0d:%0d: %0d, of them read again: %0d",
               once_first, once_last, once_rows, rows_read_again);
      if (once_rows == 0) begin
        fail($sformatf("no burst was accepted in the +once window %0d:%0d", once_first, once_last));
      end
    end
    $display("FIGURE cycles %0d", edge_index);
    stop_run();
  endtask

  always @(posedge clk) begin
    logic clearing;
    logic disturbing;
    int   definite;
    int   possible;
    int   late_now;

    edge_index = edge_index + 1;
    if (fabric_beats != progress_beats) begin
      progress_beats = fabric_beats;
      progress_edge = edge_index;
    end
    if (case_ready && !finished) begin
      capture_line(edge_index, clearing, disturbing, definite, possible);
      drive_line(edge_index + 1);

      for (int w = 0; w < hold_windows; w++) begin
        if (edge_index > hold_first[w] && edge_index <= hold_last[w] && m_axi_arvalid) begin
          held_edges[w] = held_edges[w] + 1;
        end
      end

      late_now = 0;
      if (edge_index >= -IDLE_EDGES) begin
        check_pixels(edge_index, late_now);
      end

      // status inputs for this edge
      check_enable <= 1'b1;
      check_edge <= edge_index;
      late_pixels_now <= late_now;
      refused_definite <= definite;
      refused_possible <= possible;
      fill_errors_possible <= fabric_error_beats - last_fabric_errors;
      fill_errors_definite <= fabric_fresh_error_beats - last_fresh_errors;
      last_fabric_errors = fabric_error_beats;
      last_fresh_errors = fabric_fresh_error_beats;
      status_clear <= clearing;
      fabric_disturb <= disturbing;
      late_flag <= st_late;
      fill_error_flag <= st_fill_error;
      packet_error_flag <= st_packet_error;
      late_count <= st_late_count;

      if (failures + fabric_violations + late_check_errors + fill_check_errors + packet_check_errors >= FAILURE_LIMIT) begin
        stop_run();
      end
      // An overloaded engine leaves the fabric a backlog of bursts after the
      // last pixel, so the watchdog fires only once fill beats stop arriving.
      else if (edge_index >= line_count + WATCHDOG_EDGES
               && (edge_index - progress_edge >= STALL_EDGES || edge_index >= line_count + DRAIN_LIMIT_EDGES)) begin
        fail($sformatf("watchdog: %0d edges after the last command line, the last fill beat %0d edges ago",
                       edge_index - line_count, edge_index - progress_edge));
        finish_run();
      end
      else if (edge_index >= line_count + LATENCY + TAIL_EDGES && fabric_outstanding == 0 && !m_axi_arvalid) begin
        finish_run();
      end
    end
  end

  // address handshakes, sampled as the fabric samples them
  always @(posedge aclk) begin
    if (case_ready && !finished && aresetn && m_axi_arvalid && m_axi_arready) begin
      check_burst_address(m_axi_araddr, m_axi_arid, m_axi_arlen);
      if (once_check) begin
        check_rows_once(m_axi_araddr, m_axi_arid, m_axi_arlen);
      end
    end
  end

endmodule
