// Latch clock gate with test enable, for netlist simulation with cells read from Liberty.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  // The enable passes while the clock is low, so the gated clock never gets a runt pulse.
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule
