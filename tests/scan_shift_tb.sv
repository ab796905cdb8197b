// Shifts a random pattern through each scan chain of a stitched netlist and checks its length and content.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 256;         // bits compared at each trial delay
  localparam int DEPTH = 8192;         // longest shift that the bench holds
  localparam real PERIOD = 40.0;       // shift clock, 25 MHz

  // PORTS
  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [3:0]  link_ready;
  logic        pl_sync;
  logic        fe_smp_clk;
  logic        trig_beam;
  logic        trig_singlet;
  logic        trig_clk;
  logic        rd_valid;
  logic        rd_last;
  logic [31:0] rd_data;
  logic        rdo_fwd_clk;
  logic        ring_out;

  tugela_fb dut (
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .pl0_valid    (1'b0),
    .pl0_data     (64'd0),
    .pl0_ready    (link_ready[0]),
    .pl1_valid    (1'b0),
    .pl1_data     (64'd0),
    .pl1_ready    (link_ready[1]),
    .pl2_valid    (1'b0),
    .pl2_data     (64'd0),
    .pl2_ready    (link_ready[2]),
    .pl3_valid    (1'b0),
    .pl3_data     (64'd0),
    .pl3_ready    (link_ready[3]),
    .pl_sync      (pl_sync),
    .fe_smp_clk   (fe_smp_clk),
    .trig_beam    (trig_beam),
    .trig_singlet (trig_singlet),
    .trig_clk     (trig_clk),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_ready     (1'b0),
    .rdo_fwd_clk  (rdo_fwd_clk),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .ring_in      (1'b0),
    .ring_load    (1'b0),
    .ring_capture (1'b0),
    .ring_out     (ring_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCK
  always #(PERIOD / 2) ref_clk = !ref_clk;

  // SHIFT AND COMPARE
  logic [CHAINS-1:0] sent [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];
  int expected [CHAINS];
  int flops;
  int listed;
  int longest;
  int cycles;
  int hits;
  int measured;
  bit failed;
  bit same;

  initial begin
    failed = 0;
    listed = 0;
    longest = 0;

    // EXPECTED LENGTHS
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN SHIFT FAIL: no +flops given");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), expected[i])) begin
        $display("SCAN SHIFT FAIL: no +length%0d given", i);
        $finish;
      end
      listed += expected[i];
      longest = (expected[i] > longest) ? expected[i] : longest;
    end

    // Trial delays reach twice the longest chain, so a chain much longer than listed is still measured.
    cycles = 2 * longest + 16 + WINDOW;
    if (cycles > DEPTH) begin
      $display("SCAN SHIFT FAIL: chains of %0d need %0d cycles, the bench holds %0d", longest, cycles, DEPTH);
      $finish;
    end

    // SHIFT
    for (int k = 0; k < cycles; k++) begin
      @(negedge ref_clk);
      seen[k] = scan_out;
      sent[k] = CHAINS'($urandom);
      scan_in = sent[k];
    end

    // DELAY OF EACH CHAIN
    $display("chain  listed  measured  result");
    for (int i = 0; i < CHAINS; i++) begin
      hits = 0;
      measured = -1;
      for (int delay = 1; delay <= 2 * longest + 16; delay++) begin
        same = 1;
        for (int k = cycles - WINDOW; k < cycles; k++) begin
          if (seen[k][i] !== sent[k - delay][i]) begin
            same = 0;
          end
        end
        if (same) begin
          hits++;
          measured = delay;
        end
      end
      if (hits == 1 && measured == expected[i]) begin
        $display("%5d  %6d  %8d  pass", i, expected[i], measured);
      end else begin
        $display("%5d  %6d  %8d  FAIL (%0d delays match)", i, expected[i], measured, hits);
        failed = 1;
      end
    end

    // EVERY FLOP IN ONE CHAIN
    $display("scan flops in the netlist %0d, in the chains %0d", flops, listed);
    if (flops != listed) begin
      failed = 1;
    end

    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
