// Record FIFO of 16 flash records, written at the reference clock and read at the readout clock.
module record_fifo (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        rdo_clk,
  input  logic        rdo_rst_n,
  input  logic        even_cycle,
  input  logic        scan_en,

  // WRITE SIDE, REF
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  output logic        room,

  // READ SIDE, RDO
  output logic        rd_ready,
  input  logic        rd_en,
  input  logic [4:0]  rd_word,
  output logic [31:0] rd_data,
  input  logic        release_record
);

  // WRITE COUNTS
  logic [4:0] word;
  logic [4:0] allocated;
  logic [4:0] committed;
  logic [4:0] committed_next;
  logic [4:0] committed_seen;
  logic [4:0] allocated_next;
  logic [4:0] head;
  logic [4:0] in_use;                  // 16 places in use when bit 4 is set

  assign allocated_next = allocated + 5'((wr_en && word == 5'd0) ? 1 : 0);
  assign committed_next = committed + 5'((wr_en && wr_last) ? 1 : 0);

  // The head count comes straight from the readout domain, timed as a synchronous path.
  assign in_use = allocated_next - head;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      word <= '0;
      allocated <= '0;
      committed <= '0;
      room <= 1'b0;
    end else begin
      allocated <= allocated_next;
      room <= in_use < 5'd16;
      if (wr_en) begin
        word <= word + 5'd1;
      end
      committed <= committed_next;
    end
  end

  // COMMIT COUNT FOR THE READ SIDE
  // Loaded only at odd edges, so it stands still across every readout edge.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      committed_seen <= '0;
    end else if (even_cycle) begin
      committed_seen <= committed_next;
    end
  end

  // READ COUNTS
  logic [4:0] head_next;

  assign head_next = head + 5'(release_record ? 1 : 0);

  always_ff @(posedge rdo_clk or negedge rdo_rst_n) begin
    if (!rdo_rst_n) begin
      head <= '0;
      rd_ready <= 1'b0;
    end else begin
      head <= head_next;
      rd_ready <= committed_seen != head_next;
    end
  end

  // MEMORY
  logic [31:0] read_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_port_word;        // port A only writes
  /* verilator lint_on UNUSEDSIGNAL */

  sram_2p_512x32 u_memory (
    .a_clk   (ref_clk),
    .b_clk   (rdo_clk),
    .scan_en (scan_en),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  ({committed[3:0], word}),
    .a_wdata (wr_data),
    .a_rdata (write_port_word),
    .b_en    (rd_en),
    .b_we    (1'b0),
    .b_addr  ({head[3:0], rd_word}),
    .b_wdata ('0),
    .b_rdata (read_word)
  );

  // The read word lands here straight from the macro's pins.
  always_ff @(posedge rdo_clk) begin
    rd_data <= read_word;
  end

  // CHECKS
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) wr_en && wr_last |-> word == 5'd31);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) wr_en && word == 5'd31 |-> wr_last);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) wr_en && word == 5'd0 |-> room);
  // Sampled at falling edges, where nothing changes, so the order of updates within a rising edge does not matter.
  assert property (@(negedge ref_clk) disable iff (!ref_rst_n) even_cycle |-> $stable(committed_seen));
  assert property (@(posedge rdo_clk) disable iff (!rdo_rst_n) rd_en || release_record |-> rd_ready);

endmodule
