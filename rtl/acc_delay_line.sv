// Fixed-length shift register that delays the segmenter's stream for the accumulator.
module acc_delay_line #(
  parameter int DEPTH = 64,
  parameter int CONTROL_BITS = 6,
  parameter int DATA_BITS = 47
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [CONTROL_BITS-1:0] in_control,
  input  logic [DATA_BITS-1:0]    in_data,
  output logic [CONTROL_BITS-1:0] out_control,
  output logic [DATA_BITS-1:0]    out_data
);

  logic [DEPTH-1:0][CONTROL_BITS-1:0] control;
  logic [DEPTH-1:0][DATA_BITS-1:0]    data;

  // CONTROL BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= {control[DEPTH-2:0], in_control};
    end
  end

  // DATA BITS
  // Data is qualified by the control bits at the exit, so it carries no reset.
  always_ff @(posedge clk) begin
    data <= {data[DEPTH-2:0], in_data};
  end

  assign out_control = control[DEPTH-1];
  assign out_data = data[DEPTH-1];

endmodule
