// Iterative unsigned divider, one quotient bit a cycle, saturating when the quotient exceeds 32 bits.
module param_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic        saturate;

  // ONE STEP
  assign trial = {remainder, shifter[31]};
  assign difference = trial - {1'b0, divisor_held};
  assign fits = !difference[32];
  assign saturate = dividend[63:32] >= divisor;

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
        if (saturate) begin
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

  // DATA PATH
  // Each group has its own gate, so that none of them holds its value through a multiplexer.
  logic step_load;
  logic quotient_load;
  logic step_clk;
  logic divisor_clk;
  logic quotient_clk;

  assign step_load = start || busy;
  assign quotient_load = start ? saturate : busy && steps == 6'd1;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (quotient_load),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= dividend[63:32];
      shifter <= dividend[31:0];
    end else begin
      remainder <= fits ? difference[31:0] : trial[31:0];
      shifter <= {shifter[30:0], fits};
    end
  end

  always_ff @(posedge divisor_clk) begin
    divisor_held <= divisor;
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= start ? '1 : {shifter[30:0], fits};
  end

endmodule
