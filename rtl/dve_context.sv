module dve_context (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  write_valid,
  input  logic [2:0]            write_kind,
  input  logic [1:0]            write_ctx,
  input  logic [4:0]            write_register,
  input  logic [31:0]           write_value,
  output logic [3:0][8:0][31:0] matrix,
  output logic [3:0][9:0]       tiles_w,
  output logic [3:0][9:0]       tiles_h,
  output logic [3:0][3:0]       levels,
  output logic [3:0][7:0]       bias,
  output logic [3:0][7:0][30:0] base,
  output logic [3:0][9:0]       previous_tiles_w,
  output logic [3:0][7:0][30:0] previous_base,
  output logic [3:0]            ctx_valid,
  output logic [3:0]            frame,
  output logic [3:0]            pending
);

  localparam logic [2:0] KIND_FLIP = 3'd1;
  localparam logic [2:0] KIND_CONFIG = 3'd2;
  localparam logic [2:0] KIND_COMMIT = 3'd3;

  logic        reset_n;
  logic [31:0] value;
  logic [3:0]  level_count;

  // local copy of the main reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the value bus is forced to zero in reset and every shadow register is
  // enabled, so reset clears the shadow copies without a reset term per bit
  assign value = reset_n ? write_value : '0;

  always_comb begin
    if (value[3:0] == 4'd0) begin
      level_count = 4'd1;
    end else if (value[3:0] > 4'd8) begin
      level_count = 4'd8;
    end else begin
      level_count = value[3:0];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_ctx
    logic [8:0][31:0] shadow_matrix;
    logic [19:0]      shadow_size;
    logic [11:0]      shadow_lod;
    logic [7:0][30:0] shadow_base;
    logic [18:0]      write_enable;
    logic [18:0]      register_clk;
    logic             apply;
    logic             active_clk;
    logic             flip;
    logic             previous_clk;

    assign flip = write_valid && (write_kind == KIND_FLIP) && (write_ctx == 2'(c));
    assign apply = flip && pending[c];

    // shadow registers, one clock gate each
    for (genvar r = 0; r < 19; r++) begin : g_register
      assign write_enable[r] = !reset_n || (write_valid && (write_kind == KIND_CONFIG) && (write_ctx == 2'(c)) && (write_register == 5'(r)));

      dve_clock_gate u_gate (
        .clk      (clk),
        .en       (write_enable[r]),
        .test_en  (test_mode),
        .gated_clk(register_clk[r])
      );
    end

    for (genvar r = 0; r < 9; r++) begin : g_matrix
      logic [31:0] word;

      always_ff @(posedge register_clk[r]) begin
        word <= value;
      end

      assign shadow_matrix[r] = word;
    end

    always_ff @(posedge register_clk[9]) begin
      shadow_size <= {value[25:16], value[9:0]};
    end

    always_ff @(posedge register_clk[10]) begin
      shadow_lod <= {value[15:8], level_count};
    end

    for (genvar k = 0; k < 8; k++) begin : g_base
      logic [30:0] word;

      always_ff @(posedge register_clk[11+k]) begin
        word <= value[30:0];
      end

      assign shadow_base[k] = word;
    end

    // active copy, loaded at a frame start with a commit pending
    dve_clock_gate u_active_gate (
      .clk      (clk),
      .en       (apply || !reset_n),
      .test_en  (test_mode),
      .gated_clk(active_clk)
    );

    logic [8:0][31:0] active_matrix;
    logic [19:0]      active_size;
    logic [11:0]      active_lod;
    logic [7:0][30:0] active_base;

    always_ff @(posedge active_clk) begin
      active_matrix <= shadow_matrix;
      active_size <= shadow_size;
      active_lod <= shadow_lod;
      active_base <= shadow_base;
    end

    // the frame that ends keeps its bases and width for the fills still to
    // be issued for it, which carry its frame bit
    logic [9:0]       kept_tiles_w;
    logic [7:0][30:0] kept_base;

    dve_clock_gate u_previous_gate (
      .clk      (clk),
      .en       (flip || !reset_n),
      .test_en  (test_mode),
      .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      kept_tiles_w <= active_size[9:0];
      kept_base <= active_base;
    end

    assign previous_tiles_w[c] = kept_tiles_w;
    assign previous_base[c] = kept_base;
    assign matrix[c] = active_matrix;
    assign tiles_w[c] = active_size[9:0];
    assign tiles_h[c] = active_size[19:10];
    assign levels[c] = active_lod[3:0];
    assign bias[c] = active_lod[11:4];
    assign base[c] = active_base;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending[c] <= 1'b0;
        ctx_valid[c] <= 1'b0;
        frame[c] <= 1'b0;
      end else if (write_valid && (write_ctx == 2'(c))) begin
        if (write_kind == KIND_COMMIT) begin
          pending[c] <= 1'b1;
        end
        if (write_kind == KIND_FLIP) begin
          pending[c] <= 1'b0;
          frame[c] <= !frame[c];
          if (pending[c]) begin
            ctx_valid[c] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
