// Four-state check that no control output of the block is unknown after both resets of minimum length.
`timescale 1ns/1ps

module reset_check_tb;

  localparam real REF_PERIOD = 8.333;
  localparam real CFG_PERIOD = 50.0;
  localparam int CHECK_CYCLES = 600;   // ref cycles checked after both releases, 100 cfg cycles

  // PORTS
  logic        ref_clk = 1'b0;
  logic        rst_n;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n;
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
  logic [7:0]  scan_out;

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
    .rd_ready     (1'b1),
    .rdo_fwd_clk  (rdo_fwd_clk),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .ring_in      (1'b0),
    .ring_load    (1'b0),
    .ring_capture (1'b0),
    .ring_out     (ring_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(REF_PERIOD / 2) ref_clk = !ref_clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  // RESETS
  // The lengths are the specification's minimum. A length of 0 leaves that reset high from the start,
  // which is the fault that shows the check failing.
  int ref_reset_cycles = 16;
  int cfg_reset_cycles = 4;

  initial begin
    void'($value$plusargs("ref_reset_cycles=%d", ref_reset_cycles));
    rst_n = (ref_reset_cycles == 0);
    repeat (ref_reset_cycles) @(posedge ref_clk);
    @(negedge ref_clk);
    rst_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    cfg_rst_n = (cfg_reset_cycles == 0);
    repeat (cfg_reset_cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  // OUTPUTS
  localparam int OUTPUTS = 15;
  logic [OUTPUTS-1:0] unknown_now;
  string names [OUTPUTS] = '{"pl0_ready", "pl1_ready", "pl2_ready", "pl3_ready", "pl_sync", "fe_smp_clk",
                             "trig_beam", "trig_singlet", "trig_clk", "rd_valid", "rd_last", "rdo_fwd_clk",
                             "ring_out", "scan_out", "rd_data"};
  int unknown [OUTPUTS];
  int samples;
  bit failed;

  assign unknown_now[0] = $isunknown(link_ready[0]);
  assign unknown_now[1] = $isunknown(link_ready[1]);
  assign unknown_now[2] = $isunknown(link_ready[2]);
  assign unknown_now[3] = $isunknown(link_ready[3]);
  assign unknown_now[4] = $isunknown(pl_sync);
  assign unknown_now[5] = $isunknown(fe_smp_clk);
  assign unknown_now[6] = $isunknown(trig_beam);
  assign unknown_now[7] = $isunknown(trig_singlet);
  assign unknown_now[8] = $isunknown(trig_clk);
  assign unknown_now[9] = $isunknown(rd_valid);
  assign unknown_now[10] = $isunknown(rd_last);
  assign unknown_now[11] = $isunknown(rdo_fwd_clk);
  assign unknown_now[12] = $isunknown(ring_out);
  assign unknown_now[13] = $isunknown(scan_out);
  // rd_data is a bus and counts only while rd_valid is high
  assign unknown_now[14] = rd_valid !== 1'b0 && $isunknown(rd_data);

  // CHECK
  initial begin
    samples = 0;
    failed = 0;
    wait (rst_n && cfg_rst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge ref_clk);
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown_now[i]) begin
          unknown[i]++;
        end
      end
    end

    $display("unknown samples of %0d, by output", samples);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%6d  %s", unknown[i], names[i]);
      if (unknown[i] != 0) begin
        failed = 1;
      end
    end
    if (failed) begin
      $error("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
