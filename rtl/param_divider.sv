// Iterative unsigned divider, one quotient bit a cycle, saturating when the quotient exceeds 32 bits.
module param_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] dividend,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [31:0] quotient
);

  logic [31:0] remainder;
  logic [31:0] shifter;
  logic [31:0] divisor_held;
  logic [5:0]  steps;
  logic        busy;
  logic [32:0] trial;
  logic [32:0] difference;
  logic        fits;

  // ONE STEP
  assign trial = {remainder, shifter[31]};
  assign difference = trial - {1'b0, divisor_held};
  assign fits = !difference[32];

  // SEQUENCE
  // The shifter holds the dividend's low bits and collects the quotient bits from the right.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (dividend[63:32] >= divisor) begin
          done <= 1'b1;
        end else begin
          busy <= 1'b1;
          steps <= 6'd32;
        end
      end else if (busy) begin
        steps <= steps - 6'd1;
        if (steps == 6'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend[63:32];
      shifter <= dividend[31:0];
      divisor_held <= divisor;
      if (dividend[63:32] >= divisor) begin
        quotient <= '1;
      end
    end else if (busy) begin
      remainder <= fits ? difference[31:0] : trial[31:0];
      shifter <= {shifter[30:0], fits};
      if (steps == 6'd1) begin
        quotient <= {shifter[30:0], fits};
      end
    end
  end

endmodule
