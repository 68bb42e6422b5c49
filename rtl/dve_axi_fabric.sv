module dve_axi_fabric (
  input  logic         aclk,
  input  logic         arst_n,
  input  logic         aresetn,
  input  logic         test_mode,
  input  logic         hold,
  output logic         drained,
  input  logic         request_valid,
  input  logic [41:0]  request_data,
  input  logic         request_idle,
  output logic         request_pop,
  output logic         return_push,
  output logic [264:0] return_data,
  input  logic [3:0]   return_count,
  input  logic         return_idle,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [6:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [6:0]   m_axi_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         m_axi_rlast
);

  localparam int RETURN_DEPTH = 8;

  logic        address_valid;
  logic [7:0]  outstanding;
  logic        issued;
  logic        finished;
  logic        ready;
  logic        address_done;
  logic        beat_done;
  logic        load;
  logic        take;
  logic        address_free;
  logic        address_clk;
  logic [41:0] address_data;
  logic        next_valid;
  logic [41:0] next_data;
  logic        room_now;
  logic        room_after;

  // Both handshake outputs are forced low by the raw pin so that they are
  // low for the whole of aresetn, ahead of the synchronizer. No register
  // reads the pin, so the handshakes below take the registers instead. Until
  // the synchronized reset arrives, a beat that the fabric still presents is
  // taken into the return FIFO.
  assign m_axi_arvalid = address_valid && aresetn;
  assign m_axi_rready = ready && aresetn;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  assign address_done = address_valid && m_axi_arready;
  assign beat_done = m_axi_rvalid && ready;

  // Address register with a second place behind it. The second place is
  // filled only behind a presented address, so a request can be taken from
  // the FIFO whenever it is empty, and arready never reaches the FIFO
  // pointers. A taken request goes straight to the address register when
  // that is free, and otherwise waits in the second place. A presented
  // request stays until it is accepted. While held, no new address is loaded
  // and the waiting request is dropped with the queue.
  assign take = request_valid && !hold && !next_valid;
  assign request_pop = take;
  assign address_free = !address_valid || address_done;
  assign load = address_free && !hold && (next_valid || take);
  assign address_data = next_valid ? next_data : request_data;

  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      address_valid <= 1'b0;
    end else if (load) begin
      address_valid <= 1'b1;
    end else if (address_done) begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!arst_n || hold) begin
      next_valid <= 1'b0;
    end else if (address_free) begin
      next_valid <= 1'b0;
    end else if (take) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (take) begin
      next_data <= request_data;
    end
  end

  dve_clock_gate u_address_gate (
    .clk      (aclk),
    .en       (load),
    .test_en  (test_mode),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    m_axi_araddr <= {address_data[41:8], 6'd0};
    m_axi_arid <= address_data[7:1];
    m_axi_arlen <= {6'd0, address_data[0], 1'b1};
  end

  // Bursts issued and not yet finished. The handshakes are registered
  // before the count so that the pins see only a flip-flop, and an issue still
  // in that register keeps the side from counting as drained.
  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      issued <= 1'b0;
      finished <= 1'b0;
      outstanding <= '0;
    end else begin
      issued <= address_done;
      finished <= beat_done && m_axi_rlast;
      outstanding <= outstanding + 8'(issued) - 8'(finished);
    end
  end

  // read data; while held every beat is taken and dropped
  assign return_push = beat_done && !hold;
  assign return_data = {m_axi_rdata, m_axi_rresp[1], m_axi_rlast, m_axi_rid};

  // rready is a register that promises room for one more beat. Both
  // outcomes are found from the count, and rvalid only picks one.
  assign room_now = (return_count < 4'(RETURN_DEPTH));
  assign room_after = (return_count < 4'(RETURN_DEPTH - 1));

  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= hold || (beat_done ? room_after : room_now);
    end
  end

  assign drained = !address_valid && !next_valid && !issued && (outstanding == '0) && request_idle && return_idle;

endmodule
