`timescale 1ns/1ps

module dve_axi_fabric_model (
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [6:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [6:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic [31:0]  generation,
  input  logic         hold_address,
  input  logic         merge_check,
  input  longint       stale_before_ps,
  output int           violations,
  output int           outstanding,
  output int           error_beats,
  output int           fresh_error_beats,
  output int           bursts,
  output int           beats,
  output int           peak_outstanding,
  output int           overdue_bursts,
  output int           overtaking_bursts,
  output int           interleaved_beats
);

  localparam int IDS = 128;
  localparam int MAX_LATENCY_NS = 280;
  localparam int REPORT_LIMIT = 10;

  // settings
  int          latency_ns;
  int          latest;
  int          reorder;
  int          errors;
  logic [31:0] arready_pattern;
  logic [31:0] random_state;

  // burst table, one entry per ID
  logic         active [IDS];
  logic [39:0]  burst_address [IDS];
  int           burst_beats [IDS];
  int           next_beat [IDS];
  logic [31:0]  burst_generation [IDS];
  logic         burst_error [IDS];
  longint       accept_ps [IDS];
  longint       release_ps [IDS];
  int           accept_number [IDS];

  // in-order return queue
  int           order_queue [IDS];
  int           queue_head;
  int           queue_count;
  longint       last_release_ps;

  // address channel state
  logic         waiting;
  logic [39:0]  held_address;
  logic [6:0]   held_id;
  logic [7:0]   held_length;
  logic [2:0]   held_size;
  logic [1:0]   held_burst;
  logic         after_reset;
  int           pattern_index;
  int           previous_id;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic logic [31:0] store_word(input logic [39:0] address, input logic [31:0] picture);
    logic [37:0] word_index;
    word_index = address[39:2];
    return (word_index[31:0] * 32'h9E3779B1) ^ word_index[36:5] ^ (picture * 32'h01010101);
  endfunction

  function automatic logic [255:0] beat_data(input logic [39:0] address, input logic [31:0] picture);
    logic [255:0] data;
    for (int j = 0; j < 8; j++) begin
      data[32*j +: 32] = store_word(address + 40'(4 * j), picture);
    end
    return data;
  endfunction

  task automatic violation(input string message);
    violations = violations + 1;
    if (violations <= REPORT_LIMIT) begin
      $display("BENCH FAIL axi at %0.3f ns: %s", $realtime / 1ns, message);
    end
  endtask

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  initial begin
    violations = 0;
    latency_ns = 200;
    latest = 0;
    reorder = 0;
    errors = 0;
    arready_pattern = 32'hEF7D_DFBB;
    random_state = 32'h2545_F491;
    void'($value$plusargs("latency_ns=%d", latency_ns));
    void'($value$plusargs("latest=%d", latest));
    void'($value$plusargs("reorder=%d", reorder));
    void'($value$plusargs("errors=%d", errors));
    void'($value$plusargs("arready=%h", arready_pattern));
    if (latency_ns > MAX_LATENCY_NS || latency_ns < 40) begin
      violation($sformatf("+latency_ns=%0d outside 40..%0d", latency_ns, MAX_LATENCY_NS));
    end
    if (arready_pattern == 32'h0) begin
      violation("+arready pattern is all zeros");
    end

    outstanding = 0;
    error_beats = 0;
    fresh_error_beats = 0;
    bursts = 0;
    beats = 0;
    peak_outstanding = 0;
    overdue_bursts = 0;
    overtaking_bursts = 0;
    interleaved_beats = 0;
    previous_id = -1;
    for (int i = 0; i < IDS; i++) begin
      active[i] = 1'b0;
      burst_address[i] = '0;
      burst_beats[i] = 0;
      next_beat[i] = 0;
      burst_generation[i] = '0;
      burst_error[i] = 1'b0;
      accept_ps[i] = 0;
      release_ps[i] = 0;
      accept_number[i] = 0;
      order_queue[i] = 0;
    end
    queue_head = 0;
    queue_count = 0;
    last_release_ps = 0;
    waiting = 1'b0;
    held_address = '0;
    held_id = '0;
    held_length = '0;
    held_size = '0;
    held_burst = '0;
    after_reset = 1'b1;
    pattern_index = 0;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  // address handshake
  task automatic accept_request();
    int     id;
    int     length;
    longint now;
    int     low_ns;
    int     high_ns;
    int     spread_ps;

    id = int'(arid);
    length = int'(arlen) + 1;
    now = now_ps();
    if (arlen != 8'd1 && arlen != 8'd3) begin
      violation($sformatf("arlen %0d (only 1 or 3)", arlen));
    end
    if (arsize != 3'd5) begin
      violation($sformatf("arsize %0d (must be 5)", arsize));
    end
    if (arburst != 2'd1) begin
      violation($sformatf("arburst %0d (must be INCR)", arburst));
    end
    if (araddr[5:0] != 6'd0) begin
      violation($sformatf("araddr %h not 64-byte aligned", araddr));
    end
    if (int'(araddr[11:0]) + 32 * length > 4096) begin
      violation($sformatf("burst at %h crosses a 4 KB boundary", araddr));
    end
    if (int'(araddr[8:0]) + 32 * length > 512) begin
      violation($sformatf("burst at %h leaves its 512-byte tile", araddr));
    end
    if (active[id]) begin
      violation($sformatf("arid %0d reused while its burst is outstanding", id));
      outstanding = outstanding - 1;
    end

    // A request joins an open burst of the same rows. A burst stays open
    // until its first beat returns or sixteen later bursts have been issued.
    if (merge_check) begin
      for (int i = 0; i < IDS; i++) begin
        if (active[i] && i != id && burst_address[i] == araddr && burst_beats[i] == length && next_beat[i] == 0
            && bursts - accept_number[i] <= 16) begin
          violation($sformatf("burst at %h (arid %0d) repeats the burst of arid %0d, which has returned no beat", araddr, id, i));
        end
      end
    end

    // return window: the last beat is due by accept + latency_ns, and with
    // +latest every burst returns at the end of its window
    high_ns = latency_ns - 12 - length;
    low_ns = reorder != 0 ? latency_ns / 4 : latency_ns / 2;
    if (latest != 0) begin
      low_ns = high_ns;
    end
    spread_ps = int'(next_random() % 32'((high_ns - low_ns) * 1000 + 1));

    active[id] = 1'b1;
    burst_address[id] = araddr;
    burst_beats[id] = length;
    next_beat[id] = 0;
    burst_generation[id] = generation;
    burst_error[id] = errors != 0;
    accept_ps[id] = now;
    accept_number[id] = bursts;
    release_ps[id] = now + 1000 * longint'(low_ns) + longint'(spread_ps);
    if (reorder == 0) begin
      // in order: a later burst never overtakes an earlier one
      if (release_ps[id] < last_release_ps) begin
        release_ps[id] = last_release_ps;
      end
      last_release_ps = release_ps[id];
      order_queue[(queue_head + queue_count) % IDS] = id;
      queue_count = queue_count + 1;
    end
    outstanding = outstanding + 1;
    bursts = bursts + 1;
    if (outstanding > peak_outstanding) begin
      peak_outstanding = outstanding;
    end
  endtask

  // beat accepted by the master
  task automatic retire_beat();
    int id;
    id = int'(rid);
    beats = beats + 1;
    if (rresp[1]) begin
      error_beats = error_beats + 1;
      if (accept_ps[id] > stale_before_ps) begin
        fresh_error_beats = fresh_error_beats + 1;
      end
    end
    if (previous_id >= 0 && previous_id != id && active[previous_id] && next_beat[previous_id] != 0) begin
      interleaved_beats = interleaved_beats + 1;
    end
    previous_id = id;
    next_beat[id] = next_beat[id] + 1;
    if (next_beat[id] == burst_beats[id]) begin
      for (int i = 0; i < IDS; i++) begin
        if (active[i] && accept_ps[i] < accept_ps[id]) begin
          overtaking_bursts = overtaking_bursts + 1;
          break;
        end
      end
      active[id] = 1'b0;
      outstanding = outstanding - 1;
      if (now_ps() > accept_ps[id] + longint'(latency_ns) * 1000) begin
        overdue_bursts = overdue_bursts + 1;
      end
      if (reorder == 0) begin
        queue_head = (queue_head + 1) % IDS;
        queue_count = queue_count - 1;
      end
    end
  endtask

  function automatic int pick_burst();
    longint now;
    int     chosen;
    int     eligible;
    int     urgent;
    longint least_slack;
    longint slack;
    int     remaining;
    int     id;

    now = now_ps();
    if (reorder == 0) begin
      if (queue_count == 0) begin
        return -1;
      end
      id = order_queue[queue_head];
      return release_ps[id] <= now ? id : -1;
    end

    // out of order: a random eligible burst for every beat, except one close to its deadline
    chosen = -1;
    eligible = 0;
    urgent = -1;
    least_slack = 0;
    for (int i = 0; i < IDS; i++) begin
      if (active[i] && release_ps[i] <= now) begin
        remaining = burst_beats[i] - next_beat[i];
        slack = accept_ps[i] + 1000 * longint'(latency_ns) - now - 1000 * longint'(remaining);
        if (slack < 16000 && (urgent < 0 || slack < least_slack)) begin
          urgent = i;
          least_slack = slack;
        end
        eligible = eligible + 1;
        if (next_random() % 32'(eligible) == 0) begin
          chosen = i;
        end
      end
    end
    if (urgent >= 0) begin
      return urgent;
    end
    if (chosen >= 0 && next_random() % 8 == 0) begin
      return -1;
    end
    return chosen;
  endfunction

  task automatic present_beat();
    int id;
    id = pick_burst();
    if (id >= 0) begin
      rvalid <= 1'b1;
      rid <= 7'(id);
      rdata <= beat_data(burst_address[id] + 40'(32 * next_beat[id]), burst_generation[id]);
      // the rule is per 64-byte row, so a row reads zero whichever burst brings it
      rresp <= burst_error[id] && ((burst_address[id] + 40'(32 * next_beat[id])) >> 6) % 61 == 7 ? 2'b10 : 2'b00;
      rlast <= next_beat[id] == burst_beats[id] - 1;
    end
    else begin
      // idle channel carries noise
      rvalid <= 1'b0;
      rid <= 7'(next_random());
      rdata <= {next_random(), next_random(), next_random(), next_random(),
                next_random(), next_random(), next_random(), next_random()};
      rresp <= 2'(next_random());
      rlast <= 1'(next_random());
    end
  endtask

  task automatic clear_bursts();
    for (int i = 0; i < IDS; i++) begin
      active[i] = 1'b0;
    end
    outstanding = 0;
    queue_head = 0;
    queue_count = 0;
    last_release_ps = 0;
    previous_id = -1;
  endtask

  always @(posedge aclk) begin
    if (!aresetn) begin
      if (arvalid) begin
        violation("m_axi_arvalid high while aresetn is low");
      end
      if (rready) begin
        violation("m_axi_rready high while aresetn is low");
      end
      clear_bursts();
      waiting = 1'b0;
      after_reset = 1'b1;
      pattern_index = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
    end
    else begin
      // address channel rules
      if (after_reset && arvalid) begin
        violation("m_axi_arvalid high at the first aclk edge after aresetn rises");
      end
      if (waiting && !arvalid) begin
        violation($sformatf("m_axi_arvalid withdrawn before m_axi_arready (arid %0d)", held_id));
      end
      if (waiting && arvalid && {araddr, arid, arlen, arsize, arburst} != {held_address, held_id, held_length, held_size, held_burst}) begin
        violation($sformatf("AR payload changed while waiting (arid %0d to %0d, araddr %h to %h)", held_id, arid, held_address, araddr));
      end
      if (arvalid && arready) begin
        accept_request();
      end
      waiting = arvalid && !arready;
      held_address = araddr;
      held_id = arid;
      held_length = arlen;
      held_size = arsize;
      held_burst = arburst;
      after_reset = 1'b0;

      // read data channel
      if (rvalid && rready) begin
        retire_beat();
      end
      if (!rvalid || rready) begin
        present_beat();
      end

      arready <= arready_pattern[pattern_index] && !hold_address;
      pattern_index = (pattern_index + 1) % 32;
    end
  end

  // the master must keep both signals low for the whole of a fabric reset
  always @(negedge aclk) begin
    if (!aresetn && (arvalid || rready)) begin
      violation("m_axi_arvalid or m_axi_rready high while aresetn is low");
    end
  end

endmodule
