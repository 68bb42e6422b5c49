module dve_lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [9:0]   now,

  input  logic         record_valid,
  input  logic [9:0]   record_time,
  input  logic [1:0]   record_beats,

  input  logic         result_valid,
  input  logic [63:0]  result_pixel,
  input  logic         result_late,

  output logic         lpx_valid,
  output logic [191:0] lpx_data,
  output logic [2:0]   lpx_late
);

  localparam int RECORDS = 16;
  localparam int BEATS = 8;

  // release records (cycle before beat 0 leaves, beats less one)
  logic [11:0]              record [RECORDS];
  logic [3:0]               record_head;
  logic [3:0]               record_tail;
  logic [4:0]               record_count;
  logic [1:0]               beat;
  logic [9:0]               due_time;
  logic [9:0]               lead;
  logic                     pending;
  logic                     due;
  logic                     missed;
  logic                     advance;
  logic                     last_beat;

  // result beats, indexed by beat sequence number
  logic [BEATS-1:0][2:0][63:0] store_data;
  logic [BEATS-1:0][2:0]       store_late;
  logic [BEATS-1:0][2:0]       store_done;
  logic [BEATS-1:0][2:0]       store_clk;
  logic [2:0]                  store_write [BEATS];
  logic [6:0]                  result_beat;
  logic [1:0]                  result_index;
  logic [6:0]                  release_beat;
  logic [6:0]                  distance;
  logic                        accept;
  logic [2:0]                  head_entry;
  logic                        complete;
  logic [BEATS-1:0]            head_select;
  logic [191:0]                head_data;

  always_comb begin
    pending = record_count != 5'd0;
    last_beat = beat == record[record_head][1:0];
    due_time = record[record_head][11:2] + 10'(beat);
    lead = due_time - now;
    due = pending && lead == 10'd0;
    missed = pending && lead[9];
    advance = due || missed;
  end

  for (genvar e = 0; e < RECORDS; e++) begin : g_record
    logic        record_clk;
    logic [11:0] record_data;

    dve_clock_gate u_record_gate (
      .clk(clk),
      .en(record_valid && record_tail == 4'(e)),
      .test_en(test_mode),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_data <= {record_time, record_beats};
    end

    assign record[e] = record_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      beat <= '0;
    end else begin
      if (record_valid) begin
        record_tail <= record_tail + 4'd1;
      end
      if (advance && last_beat) begin
        record_head <= record_head + 4'd1;
        beat <= 2'd0;
      end else if (advance) begin
        beat <= beat + 2'd1;
      end
      record_count <= record_count + 5'(record_valid) - 5'(advance && last_beat);
    end
  end

  // Results arrive in beat order. A result whose beat has left, or that is more than
  // BEATS ahead of the next release, is dropped.
  always_comb begin
    distance = result_beat - release_beat;
    accept = result_valid && distance < 7'(BEATS);
    head_entry = release_beat[2:0];
    complete = store_done[head_entry] == 3'b111;
    head_data = '0;
    for (int b = 0; b < BEATS; b++) begin
      head_data = head_data | ({192{head_select[b]}} & store_data[b]);
    end
    for (int b = 0; b < BEATS; b++) begin
      for (int i = 0; i < 3; i++) begin
        store_write[b][i] = accept && result_beat[2:0] == 3'(b) && result_index == 2'(i);
      end
    end
  end

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    for (genvar i = 0; i < 3; i++) begin : g_pixel
      dve_clock_gate u_store_gate (
        .clk(clk),
        .en(store_write[b][i]),
        .test_en(test_mode),
        .gated_clk(store_clk[b][i])
      );

      logic [63:0] pixel_data;
      logic        pixel_late;

      always_ff @(posedge store_clk[b][i]) begin
        pixel_data <= result_pixel;
        pixel_late <= result_late;
      end

      assign store_data[b][i] = pixel_data;
      assign store_late[b][i] = pixel_late;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_beat <= '0;
      result_index <= '0;
      release_beat <= '0;
      head_select <= BEATS'(1);
      store_done <= '0;
    end else begin
      if (result_valid) begin
        result_index <= result_index == 2'd2 ? 2'd0 : result_index + 2'd1;
        result_beat <= result_beat + 7'(result_index == 2'd2);
      end
      if (advance) begin
        release_beat <= release_beat + 7'd1;
        head_select <= {head_select[BEATS-2:0], head_select[BEATS-1]};
      end
      for (int b = 0; b < BEATS; b++) begin
        if (advance && head_entry == 3'(b)) begin
          store_done[b] <= 3'b000;
        end else begin
          store_done[b] <= store_done[b] | store_write[b];
        end
      end
    end
  end

  // output register, an incomplete beat leaves as three late pixels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lpx_valid <= 1'b0;
      lpx_data <= '0;
      lpx_late <= '0;
    end else begin
      lpx_valid <= due;
      lpx_data <= due && complete ? head_data : 192'd0;
      lpx_late <= !due ? 3'b000 : complete ? store_late[head_entry] : 3'b111;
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
      assert (!record_valid || record_count != 5'(RECORDS) || (advance && last_beat));
    end
  end
`endif

endmodule
