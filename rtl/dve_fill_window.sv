module dve_fill_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               cancel,

  input  logic               beat_valid,
  input  logic [4:0]         beat_slot,
  input  logic [2:0]         beat_row,
  input  logic               beat_half,
  input  logic               beat_error,
  input  logic [255:0]       beat_data,

  input  logic [3:0]         bank_read,
  output logic [3:0]         bank_write,
  output logic [3:0][7:0]    write_addr,
  output logic [3:0][127:0]  write_data,

  output logic [1:0]         done_valid,
  output logic [1:0][4:0]    done_slot,
  output logic [1:0][1:0]    done_pair,
  output logic [1:0]         done_half,
  output logic               fill_credit
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]        used;
  logic [4:0]                slot [ENTRIES];
  logic [2:0]                row [ENTRIES];
  logic                      half [ENTRIES];
  logic [1:0]                written [ENTRIES];
  logic [255:0]              data [ENTRIES];
  logic [ENTRIES-1:0]        older [ENTRIES];
  logic [ENTRIES-1:0]        data_clk;
  logic [ENTRIES-1:0]        take;
  logic [ENTRIES-1:0]        grant [4];
  logic [1:0]                written_next [ENTRIES];
  logic [ENTRIES-1:0]        finish [2];
  logic [ENTRIES-1:0]        release_entry;
  logic [4:0]                credits;
  logic [1:0]                freed;
  logic [3:0]                dropped;

  // new beat to the lowest free entry
  always_comb begin
    logic below;
    below = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      take[e] = beat_valid && !used[e] && !below;
      below = below || !used[e];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    dve_clock_gate u_data_gate (
      .clk(clk),
      .en(take[e]),
      .test_en(test_mode),
      .gated_clk(data_clk[e])
    );

    logic [255:0] entry_data;
    logic [4:0]   entry_slot;
    logic [2:0]   entry_row;
    logic         entry_half;

    always_ff @(posedge data_clk[e]) begin
      entry_data <= beat_error ? 256'd0 : beat_data;
      entry_slot <= beat_slot;
      entry_row <= beat_row;
      entry_half <= beat_half;
    end

    assign data[e] = entry_data;
    assign slot[e] = entry_slot;
    assign row[e] = entry_row;
    assign half[e] = entry_half;
  end

  // each bank writes its oldest waiting word unless a read holds the bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [ENTRIES-1:0] waiting;
      for (int e = 0; e < ENTRIES; e++) begin
        waiting[e] = used[e] && row[e][0] == k[1] && !written[e][k % 2];
      end
      for (int e = 0; e < ENTRIES; e++) begin
        grant[k][e] = waiting[e] && !bank_read[k] && (waiting & older[e]) == '0;
      end
      bank_write[k] = grant[k] != '0;
      write_addr[k] = '0;
      write_data[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (grant[k][e]) begin
          write_addr[k] = write_addr[k] | {slot[e], row[e][2:1], half[e]};
          write_data[k] = write_data[k] | data[e][128 * (k % 2) +: 128];
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      written_next[e][0] = written[e][0] || grant[0][e] || grant[2][e];
      written_next[e][1] = written[e][1] || grant[1][e] || grant[3][e];
    end
  end

  // one finished beat of each row parity is reported and freed per cycle
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic below;
      below = 1'b0;
      done_valid[p] = 1'b0;
      done_slot[p] = '0;
      done_pair[p] = '0;
      done_half[p] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        finish[p][e] = used[e] && row[e][0] == p[0] && written[e] == 2'b11 && !below;
        below = below || (used[e] && row[e][0] == p[0] && written[e] == 2'b11);
        if (finish[p][e]) begin
          done_valid[p] = 1'b1;
          done_slot[p] = slot[e];
          done_pair[p] = row[e][2:1];
          done_half[p] = half[e];
        end
      end
    end
    release_entry = finish[0] | finish[1];
    freed = {1'b0, done_valid[0]} + {1'b0, done_valid[1]};
    dropped = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      dropped = dropped + 4'(used[e] | take[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        written[e] <= 2'b00;
      end
    end else if (cancel) begin
      used <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (take[e]) begin
          used[e] <= 1'b1;
          written[e] <= 2'b00;
        end else begin
          used[e] <= used[e] && !release_entry[e];
          written[e] <= written_next[e];
        end
      end
    end
  end

  // age matrix, older[i] marks the entries that arrived before entry i
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (take[e]) begin
        older[e] <= used & ~release_entry;
        for (int i = 0; i < ENTRIES; i++) begin
          if (i != e) begin
            older[i][e] <= 1'b0;
          end
        end
      end
    end
  end

  // credit return, one pulse per freed entry. A cancel drops every beat in the window,
  // the one arriving with it too, because their slots may be reallocated once the
  // pending rows are cleared, and each dropped beat still returns its credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'd0;
      fill_credit <= 1'b0;
    end else begin
      if (cancel) begin
        credits <= credits + {1'b0, dropped} - 5'(credits != 5'd0);
      end else begin
        credits <= credits + {3'b000, freed} - 5'(credits != 5'd0);
      end
      fill_credit <= credits != 5'd0;
    end
  end

  // the credit loop must keep an entry free for every beat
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
      assert (!beat_valid || !(&used));
    end
  end
`endif

endmodule
