// Receiving end of a request or acknowledge toggle from the other ring crossing side.
module ring_toggle_receiver #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic toggle_delayed
);

  logic       synchronized;
  logic [1:0] delay;

  // SYNCHRONIZER
  sync_cell #(
    .STAGES      (STAGES),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (synchronized)
  );

  // ORDERING DELAY
  // The sender's ready indication crosses with STAGES flops and may resolve one cycle apart from the toggle.
  // Two more flops here make the receiver see a sender reset before the toggle change that the reset caused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 2'b00;
    end else begin
      delay <= {delay[0], synchronized};
    end
  end

  assign toggle_delayed = delay[1];

endmodule
