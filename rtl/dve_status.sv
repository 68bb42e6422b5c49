module dve_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  late_seen,
  input  logic        fill_error_seen,
  input  logic        packet_error_seen,
  output logic        st_late,
  output logic        st_fill_error,
  output logic        st_packet_error,
  output logic [15:0] st_late_count
);

  logic        reset_n;
  logic [1:0]  late_pixels;
  logic [16:0] count_sum;
  logic [15:0] count_base;

  // local copy of the main reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign late_pixels = {1'b0, late_seen[0]} + {1'b0, late_seen[1]} + {1'b0, late_seen[2]};

  // a clear and an event in the same cycle leave the event counted
  assign count_base = clear ? '0 : st_late_count;
  assign count_sum = {1'b0, count_base} + {15'd0, late_pixels};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_late <= 1'b0;
      st_fill_error <= 1'b0;
      st_packet_error <= 1'b0;
      st_late_count <= '0;
    end else begin
      st_late <= (st_late && !clear) || (late_seen != '0);
      st_fill_error <= (st_fill_error && !clear) || fill_error_seen;
      st_packet_error <= (st_packet_error && !clear) || packet_error_seen;
      st_late_count <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
    end
  end

endmodule
