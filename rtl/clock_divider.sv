// Divides the reference clock by two and by four with aligned rising edges.
module clock_divider (
  input  logic ref_clk,
  input  logic ref_rst_n,
  input  logic run,
  output logic smp_divided,
  output logic rdo_divided,
  output logic even_cycle
);

  logic smp_next;
  logic rdo_next;

  // NEXT STATE
  // Stopped, a high phase that has begun runs to its full width and both clocks then stay low.
  always_comb begin
    if (run) begin
      smp_next = !smp_divided;
      rdo_next = smp_divided ? rdo_divided : !rdo_divided;
    end else begin
      smp_next = 1'b0;
      rdo_next = rdo_divided && smp_divided;
    end
  end

  // DIVIDER FLOPS
  // No asynchronous reset, because a reset that cut a high phase would send a runt pulse to the front-end.
  always_ff @(posedge ref_clk) begin
    smp_divided <= smp_next;
    rdo_divided <= rdo_next;
  end

  // EVEN CYCLE
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      even_cycle <= 1'b0;
    end else begin
      even_cycle <= smp_next;
    end
  end

endmodule
