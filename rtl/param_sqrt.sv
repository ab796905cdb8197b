// Iterative integer square root, one result bit a cycle.
module param_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] radicand,
  output logic        done,
  output logic [15:0] root
);

  logic [31:0] shifter;
  logic [15:0] remainder;
  logic [4:0]  steps;
  logic        busy;
  logic [17:0] partial;
  logic [17:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;

  // ONE STEP
  // Before the last step the remainder is at most twice the partial root, below 2^16, so its upper
  // bits and those of the last difference are never needed.
  assign partial = {remainder[15:0], shifter[31:30]};
  assign trial = {root, 2'b01};
  assign difference = partial - trial;
  assign fits = partial >= trial;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        steps <= 5'd16;
      end else if (busy) begin
        steps <= steps - 5'd1;
        if (steps == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DATA PATH
  logic step_load;
  logic step_clk;

  assign step_load = start || busy;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      shifter <= radicand;
      remainder <= '0;
      root <= '0;
    end else begin
      shifter <= {shifter[29:0], 2'b00};
      remainder <= fits ? difference[15:0] : partial[15:0];
      root <= {root[14:0], fits};
    end
  end

endmodule
