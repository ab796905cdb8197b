// Reset synchronizer of the RTL without its test bypass, so that synthesis may gate enables behind its resets.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // RELEASE
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // RESET OUT
  // The test bypass is left out, because synthesis keeps the enable multiplexer of every register whose enable
  // reads a register cleared through it. test_mode is left unread.
  assign rst_out_n = released;

endmodule
