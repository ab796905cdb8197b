// Sample-tick counter and the restart mark for the front-end's timestamps.
module timebase
  import tugela_pkg::*;
(
  input  logic               ref_clk,
  input  logic               ref_rst_n,
  input  logic               smp_clk,
  input  logic               smp_rst_n,
  input  logic               even_cycle,
  output logic [TS_BITS-1:0] now,
  output logic               pl_sync
);

  // RESTART MARK
  // High for the first sample cycle after the sample reset, the cycle in which now is 0.
  logic smp_started;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_started <= 1'b0;
      pl_sync <= 1'b0;
    end else begin
      smp_started <= 1'b1;
      pl_sync <= ~smp_started;
    end
  end

  // SAMPLE TICKS
  // now holds 0 until the odd half of the marked cycle and then advances at every sample edge.
  logic running;
  logic advance;

  assign advance = ~even_cycle & (running | pl_sync);

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      running <= 1'b0;
      now <= '0;
    end else begin
      if (advance) begin
        running <= 1'b1;
        now <= now + 1'b1;
      end
    end
  end

  // TICK CHECKS
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) running && !even_cycle |=> now == $past(now) + 1'b1);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) even_cycle |=> now == $past(now));

endmodule
