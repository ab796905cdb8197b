// Clock dividers, test muxes, forwarded clocks and reset synchronizers.
module clocks_resets (
  input  logic ref_clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic smp_clk,
  output logic rdo_clk,
  output logic ring_clk,
  output logic fe_smp_clk,
  output logic trig_clk,
  output logic rdo_fwd_clk,
  output logic ref_rst_n,
  output logic ref_sync_rst_n,
  output logic smp_rst_n,
  output logic rdo_rst_n,
  output logic ring_rst_n,
  output logic even_cycle
);

  logic run;
  logic smp_divided;
  logic rdo_divided;

  // REFERENCE RESET
  reset_sync u_ref_reset (
    .clk       (ref_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (ref_rst_n)
  );

  // DIVIDER RUN
  // The dividers must stop synchronously, so their enable is the reference reset resampled and has no reset.
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk   (ref_clk),
    .rst_n (1'b1),
    .d     (ref_rst_n),
    .q     (run)
  );

  // SYNCHRONOUSLY ASSERTED RESET
  // For the flops that drive the geometry SRAM's enable, write enable and address. The macro keeps its contents
  // over a core reset only if those pins change at clock edges, so this copy also asserts at a ref_clk edge.
  assign ref_sync_rst_n = test_mode ? ref_rst_n : run;

  // DIVIDER
  clock_divider u_divider (
    .ref_clk     (ref_clk),
    .ref_rst_n   (ref_rst_n),
    .run         (run),
    .smp_divided (smp_divided),
    .rdo_divided (rdo_divided),
    .even_cycle  (even_cycle)
  );

  // TEST MUXES
  clock_mux u_smp_mux (
    .functional_clk (smp_divided),
    .test_clk       (ref_clk),
    .test_mode      (test_mode),
    .clk            (smp_clk)
  );

  clock_mux u_rdo_mux (
    .functional_clk (rdo_divided),
    .test_clk       (ref_clk),
    .test_mode      (test_mode),
    .clk            (rdo_clk)
  );

  clock_mux u_ring_mux (
    .functional_clk (cfg_clk),
    .test_clk       (ref_clk),
    .test_mode      (test_mode),
    .clk            (ring_clk)
  );

  // DIVIDED RESETS
  // Taken from the reference reset, which asserts with rst_n and is released before the dividers restart.
  // A divided clock is stopped during reset, so this also gives a simulation a reset edge on its flops.
  reset_sync u_smp_reset (
    .clk       (smp_clk),
    .rst_in_n  (ref_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  reset_sync u_rdo_reset (
    .clk       (rdo_clk),
    .rst_in_n  (ref_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rdo_rst_n)
  );

  // RING RESET
  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // FORWARDED CLOCKS
  clock_buffer u_fe_smp_buffer (
    .clk_in  (smp_clk),
    .clk_out (fe_smp_clk)
  );

  clock_buffer u_trig_buffer (
    .clk_in  (smp_clk),
    .clk_out (trig_clk)
  );

  clock_buffer u_rdo_fwd_buffer (
    .clk_in  (rdo_clk),
    .clk_out (rdo_fwd_clk)
  );

endmodule
