module dve_texel_read (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 entry_pixel,
  input  logic [31:0]          entry_first,
  input  logic [31:0]          entry_second,
  input  logic [3:0]           entry_f,
  input  logic                 entry_nosrc,
  input  logic                 entry_late,
  input  logic                 entry_used,
  input  logic [255:0]         row_valid,

  output logic [3:0]           bank_read,
  output logic [3:0][7:0]      bank_addr,
  input  logic [3:0][127:0]    bank_data,

  output logic                 filter_valid,
  output logic                 filter_nosrc,
  output logic                 filter_late,
  output logic [31:0]          t00,
  output logic [31:0]          t10,
  output logic [31:0]          t01,
  output logic [31:0]          t11,
  output logic [3:0]           a_fu,
  output logic [3:0]           a_fv,
  output logic [3:0]           b_fu,
  output logic [3:0]           b_fv,
  output logic [3:0]           filter_f
);

  // one level footprint: {fv, fu, c1 mod 16, c0 mod 16, r1 mod 8, r0 mod 8, slot of c1, slot of c0}
  logic [23:0]     source;
  logic            source_active;
  logic [3:0]      grant_read;
  logic [3:0][7:0] grant_addr;
  logic [15:0]     grant_select [4];
  logic [5:0]      grant_rows;
  logic [31:0]     grant_slot_first;
  logic [31:0]     grant_slot_second;
  logic [7:0]      valid_first;
  logic [7:0]      valid_second;
  logic            grant_active;
  logic            check_late;
  logic [15:0]     align_select [4];
  logic            align_active;
  logic [3:0][31:0] texel;
  logic            texel_clk;

  // pixel control through the read pipeline
  logic            stage1_valid;
  logic            stage1_second_read;
  logic [31:0]     stage1_second;
  logic [3:0]      stage1_f;
  logic [7:0]      stage1_weights;
  logic            stage1_nosrc;
  logic            stage1_late;
  logic            stage2_valid;
  logic [3:0]      stage2_f;
  logic [15:0]     stage2_weights;
  logic            stage2_nosrc;
  logic            stage2_late;
  logic            stage2_second_read;
  logic            stage3_valid;
  logic [3:0]      stage3_f;
  logic [15:0]     stage3_weights;
  logic            stage3_nosrc;
  logic            stage3_late;
  logic            stage3_second_read;

  // level L is granted in the cycle after the lead read, level L+1 in the next
  always_comb begin
    if (entry_pixel) begin
      source = entry_first[23:0];
      source_active = !entry_nosrc && !entry_late;
    end else begin
      source = stage1_second[23:0];
      source_active = stage1_second_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_second_read <= 1'b0;
    end else begin
      stage1_valid <= entry_pixel;
      stage1_second_read <= entry_pixel && !entry_nosrc && !entry_late && entry_used;
    end
  end

  // read in the cycle after the entry only
  always_ff @(posedge clk) begin
    stage1_second <= entry_second;
    stage1_f <= entry_f;
    stage1_weights <= entry_first[31:24];
    stage1_nosrc <= entry_nosrc;
    stage1_late <= entry_late;
  end

  // bank k = wx mod 2 + 2 (r mod 2) holds row r and word column wx
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_read <= '0;
      grant_active <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic row_hit;
        logic column_hit;
        row_hit = source[10] == k[1] || source[13] == k[1];
        column_hit = source[18] == k[0] || source[22] == k[0];
        grant_read[k] <= source_active && row_hit && column_hit;
      end
      grant_active <= source_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] pair;
      logic [4:0] slot;
      logic       half;
      pair = source[10] == k[1] ? source[12:11] : source[15:14];
      slot = source[18] == k[0] ? source[4:0] : source[9:5];
      half = source[18] == k[0] ? source[19] : source[23];
      grant_addr[k] <= {slot, pair, half};
    end
    grant_select[0] <= 16'd1 << {source[10], source[18], source[17:16]};
    grant_select[1] <= 16'd1 << {source[10], source[22], source[21:20]};
    grant_select[2] <= 16'd1 << {source[13], source[18], source[17:16]};
    grant_select[3] <= 16'd1 << {source[13], source[22], source[21:20]};
    grant_rows <= {source[15:13], source[12:10]};
    grant_slot_first <= 32'd1 << source[4:0];
    grant_slot_second <= 32'd1 << source[9:5];
  end

  assign bank_read = grant_read;
  assign bank_addr = grant_addr;

  // rows must be valid at the grant, each slot's row flags picked first
  always_comb begin
    valid_first = '0;
    valid_second = '0;
    for (int n = 0; n < 32; n++) begin
      valid_first = valid_first | ({8{grant_slot_first[n]}} & row_valid[8 * n +: 8]);
      valid_second = valid_second | ({8{grant_slot_second[n]}} & row_valid[8 * n +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_late <= 1'b0;
      align_active <= 1'b0;
    end else begin
      check_late <= grant_active && !(valid_first[grant_rows[2:0]] && valid_second[grant_rows[2:0]]
                                      && valid_first[grant_rows[5:3]] && valid_second[grant_rows[5:3]]);
      align_active <= grant_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      align_select[t] <= grant_select[t];
    end
  end

  // pair alignment straight from the macros: t00, t10, t01, t11, each picked by bank and texel
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      texel[t] = '0;
      for (int n = 0; n < 16; n++) begin
        texel[t] = texel[t] | ({32{align_select[t][n]}} & bank_data[n / 4][32 * (n % 4) +: 32]);
      end
    end
  end

  // one texel register for both levels, level L in the filter's first cycle and level L+1 in its second
  dve_clock_gate u_texel_gate (
    .clk(clk),
    .en(align_active),
    .test_en(test_mode),
    .gated_clk(texel_clk)
  );

  always_ff @(posedge texel_clk) begin
    t00 <= texel[0];
    t10 <= texel[1];
    t01 <= texel[2];
    t11 <= texel[3];
  end

  // late from the lookup, from level L at stage 2, from level L+1 at stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_f <= stage1_f;
    stage2_weights <= {stage1_second[31:24], stage1_weights};
    stage2_nosrc <= stage1_nosrc;
    stage2_late <= stage1_late;
    stage2_second_read <= stage1_second_read;
    stage3_f <= stage2_f;
    stage3_weights <= stage2_weights;
    stage3_nosrc <= stage2_nosrc;
    stage3_late <= stage2_late || check_late;
    stage3_second_read <= stage2_second_read;
  end

  assign filter_valid = stage3_valid;
  assign filter_f = stage3_f;
  assign {b_fv, b_fu, a_fv, a_fu} = stage3_weights;
  assign filter_nosrc = stage3_nosrc;
  assign filter_late = stage3_late || (stage3_second_read && check_late);

endmodule
