// Delay line of gated rows written in turn, read into an ungated last stage.
module acc_delay_line #(
  parameter int DEPTH = 64,
  parameter int CONTROL_BITS = 6,
  parameter int DATA_BITS = 47
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    out_rst_n,
  input  logic                    scan_en,
  input  logic [CONTROL_BITS-1:0] in_control,
  input  logic [DATA_BITS-1:0]    in_data,
  output logic [CONTROL_BITS-1:0] out_control,
  output logic [DATA_BITS-1:0]    out_data
);

  // The rows hold DEPTH - 1 stages and the output register the last one. A word written into a row
  // is read back when the pointer returns to that row, DEPTH - 1 edges later, on the edge that
  // overwrites it, so the delay is exactly that of a shift register of DEPTH stages.
  localparam int ROWS = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ROWS);

  // WRITE POINTER
  logic [POINTER_BITS-1:0] pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pointer == POINTER_BITS'(ROWS - 1)) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  // ROW DECODE
  logic [ROWS-1:0] row_select;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_select[r] = pointer == POINTER_BITS'(r);
    end
  end

  // ROWS
  logic [ROWS-1:0][CONTROL_BITS-1:0] row_control;
  logic [ROWS-1:0][DATA_BITS-1:0]    row_data;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                    row_clk;
    logic [CONTROL_BITS-1:0] control;
    logic [DATA_BITS-1:0]    data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_select[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        control <= '0;
      end else begin
        control <= in_control;
      end
    end

    // Data is qualified by the control bits at the exit, so it carries no reset.
    always_ff @(posedge row_clk) begin
      data <= in_data;
    end

    assign row_control[r] = control;
    assign row_data[r] = data;
  end

  // READ MULTIPLEXER
  logic [CONTROL_BITS-1:0] read_control;
  logic [DATA_BITS-1:0]    read_data;

  always_comb begin
    read_control = '0;
    read_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      read_control = read_control | (row_control[r] & {CONTROL_BITS{row_select[r]}});
      read_data = read_data | (row_data[r] & {DATA_BITS{row_select[r]}});
    end
  end

  // LAST STAGE
  // The output control has a reset of its own, so that a user can keep an SRAM behind it free of asynchronous
  // changes.
  always_ff @(posedge clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      out_control <= '0;
    end else begin
      out_control <= read_control;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= read_data;
  end

endmodule
