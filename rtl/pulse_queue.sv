// Pulse queue of one link in a single-port SRAM, with a two-entry head buffer.
module pulse_queue
  import tugela_pkg::*;
(
  input  logic   ref_clk,
  input  logic   ref_rst_n,
  input  logic   even_cycle,
  input  logic   scan_en,
  input  logic   wr_valid,
  input  pulse_t wr_data,
  output logic   room,
  output logic   head_valid,
  output pulse_t head_data,
  input  logic   head_take
);

  localparam int DEPTH = 512;

  // Two records can still arrive after room is sampled, one taken at that sample edge and one at the next.
  localparam int ROOM_LIMIT = DEPTH - 2;

  // SRAM ACCESS
  logic       write;
  logic       read;
  logic [8:0] write_address;
  logic [8:0] read_address;
  logic [9:0] occupancy;
  logic       fetch_valid;
  logic       spare_valid;
  logic        sram_enable;
  logic [8:0]  sram_address;
  logic [63:0] sram_rdata;

  assign write = even_cycle & wr_valid;
  assign read = ~even_cycle & (occupancy != '0) & ~(fetch_valid & spare_valid);

  assign sram_enable = write | read;
  assign sram_address = even_cycle ? write_address : read_address;

  sram_1p_512x64 u_sram (
    .clk     (ref_clk),
    .scan_en (scan_en),
    .en      (sram_enable),
    .we      (write),
    .addr    (sram_address),
    .wdata   (wr_data),
    .rdata   (sram_rdata)
  );

  // POINTERS AND OCCUPANCY
  logic [9:0] occupancy_next;

  always_comb begin
    occupancy_next = occupancy;
    if (write) begin
      occupancy_next = occupancy + 1'b1;
    end
    if (read) begin
      occupancy_next = occupancy - 1'b1;
    end
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      write_address <= '0;
      read_address <= '0;
      occupancy <= '0;
    end else begin
      if (write) begin
        write_address <= write_address + 1'b1;
      end
      if (read) begin
        read_address <= read_address + 1'b1;
      end
      occupancy <= occupancy_next;
    end
  end

  // ROOM
  // Updated only at odd edges, so the value stands still across every sample edge where the ingest unit reads it.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      room <= 1'b0;
    end else if (even_cycle) begin
      room <= (occupancy_next <= 10'(ROOM_LIMIT));
    end
  end

  // FETCH REGISTER
  // Loaded on every edge with no logic in front, since the read access leaves little of the cycle.
  // The SRAM output changes only after a read, so the register holds the last record read.
  pulse_t fetch_data;
  logic   landing;

  always_ff @(posedge ref_clk) begin
    fetch_data <= sram_rdata;
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      landing <= 1'b0;
    end else begin
      landing <= read;
    end
  end

  // HEAD BUFFER
  pulse_t spare_data;
  logic   take_spare;
  logic   take_fetch;
  logic   fetch_kept;

  assign head_valid = fetch_valid | spare_valid;
  assign head_data = spare_valid ? spare_data : fetch_data;

  assign take_spare = head_take & spare_valid;
  assign take_fetch = head_take & ~spare_valid;
  assign fetch_kept = fetch_valid & ~take_fetch;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      fetch_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (landing) begin
        fetch_valid <= 1'b1;
        spare_valid <= (spare_valid & ~take_spare) | fetch_kept;
      end else begin
        fetch_valid <= fetch_kept;
        spare_valid <= spare_valid & ~take_spare;
      end
    end
  end

  // The spare copies the fetch register whether or not it is taken in this cycle, so the wide enable does not wait
  // for the merge. A taken record leaves the spare empty, and its copy is never shown.
  always_ff @(posedge ref_clk) begin
    if (landing && fetch_valid) begin
      spare_data <= fetch_data;
    end
  end

  // ORDERING CHECKS
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) write |-> even_cycle);
  // Sampled at falling edges, where nothing changes, so the order of updates within a rising edge does not matter.
  assert property (@(negedge ref_clk) disable iff (!ref_rst_n) even_cycle |-> $stable(room));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) read |-> !even_cycle);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) write |-> occupancy < 10'(DEPTH));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) read |-> occupancy != '0);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) landing |-> !(fetch_valid && spare_valid));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) head_take |-> head_valid);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
                   ($past(head_take) && head_take) |-> $past(fetch_valid && spare_valid) || $past(landing));

endmodule
