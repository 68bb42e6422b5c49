module dve_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int PEEK = 1,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic [AW:0]      write_count,
  output logic             write_cleared,
  output logic             read_seen_cleared,
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_next_valid,
  output logic [PEEK-1:0]  read_next_data,
  output logic             read_cleared,
  output logic             write_seen_cleared,
  input  logic             test_mode
);

  logic [AW:0]      write_bin;
  logic [AW:0]      write_gray;
  logic [AW:0]      write_gray_seen;
  logic [AW:0]      write_bin_seen;
  logic [AW:0]      read_bin;
  logic [AW:0]      read_gray;
  logic [AW:0]      read_gray_seen;
  logic [AW:0]      read_bin_seen;
  logic [AW:0]      read_count;
  logic [AW:0]      write_bin_next;
  logic [AW:0]      read_bin_next;
  logic [AW-1:0]    read_next_addr;
  logic             push_ok;
  logic             write_open;
  logic [DEPTH-1:0] write_place;
  logic             pop_ok;
  logic [WIDTH-1:0] storage [DEPTH];

  function automatic logic [AW:0] to_bin(input logic [AW:0] gray);
    logic [AW:0] bin;
    bin[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  // Write side. Neither pointer has a reset of its own domain: each is
  // cleared only while the other side is stopped, and that side restarts
  // only after the cleared value has passed its synchronizer, so the other
  // side never acts on a Gray pointer caught in a jump of several bits.
  assign write_count = write_bin - read_bin_seen;
  assign write_open = (write_count != (AW + 1)'(DEPTH));
  assign push_ok = write_push && write_open;
  assign write_bin_next = write_bin + (AW + 1)'(push_ok);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // one-hot copy of the write address, so that each entry's gate enable is
  // the push ANDed with registers and shares no logic with the pointer sum
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_place <= DEPTH'(1);
    end else if (push_ok) begin
      write_place <= {write_place[DEPTH-2:0], write_place[DEPTH-1]};
    end
  end

  dve_sync #(
    .WIDTH(AW + 1)
  ) u_read_ptr_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_seen)
  );

  assign read_bin_seen = to_bin(read_gray_seen);

  // pointers at zero, for the reset round
  assign write_cleared = (write_bin == '0);
  assign read_seen_cleared = (read_gray_seen == '0);

  // storage, written in the write domain only
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    dve_clock_gate u_gate (
      .clk      (write_clk),
      .en       (write_push && write_open && write_place[e]),
      .test_en  (test_mode),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[e] = word;
  end

  // read side
  dve_sync #(
    .WIDTH(AW + 1)
  ) u_write_ptr_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_seen)
  );

  assign write_bin_seen = to_bin(write_gray_seen);
  assign read_count = write_bin_seen - read_bin;
  assign read_valid = (read_count != '0);
  assign read_next_valid = (read_count > (AW + 1)'(1));
  assign pop_ok = read_pop && read_valid;
  assign read_bin_next = read_bin + (AW + 1)'(pop_ok);
  assign read_next_addr = read_bin[AW-1:0] + 1'b1;
  assign read_cleared = (read_bin == '0);
  assign write_seen_cleared = (write_gray_seen == '0);
  assign read_data = storage[read_bin[AW-1:0]];
  assign read_next_data = storage[read_next_addr][PEEK-1:0];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
