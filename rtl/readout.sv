// Registered valid/ready output link of the flash words, with a two-entry buffer for full rate.
module readout (
  input  logic        rdo_clk,
  input  logic        rdo_rst_n,

  // FROM THE PARAMETERIZER
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  // LINK
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_last,
  input  logic        rd_ready
);

  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_last;
  logic        take;
  logic        advance;

  // The spare entry catches the word accepted in the cycle the link stalls, so in_ready is a flop.
  assign in_ready = !spare_valid;
  assign take = in_valid && in_ready;
  assign advance = !rd_valid || rd_ready;

  // LINK REGISTER
  always_ff @(posedge rdo_clk or negedge rdo_rst_n) begin
    if (!rdo_rst_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else if (advance) begin
      rd_valid <= spare_valid || take;
      rd_last <= spare_valid ? spare_last : in_last && take;
    end
  end

  always_ff @(posedge rdo_clk) begin
    if (advance) begin
      rd_data <= spare_valid ? spare_data : in_data;
    end
  end

  // SPARE ENTRY
  always_ff @(posedge rdo_clk or negedge rdo_rst_n) begin
    if (!rdo_rst_n) begin
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
    end else if (advance) begin
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
      spare_last <= in_last;
    end
  end

  always_ff @(posedge rdo_clk) begin
    if (!advance && take) begin
      spare_data <= in_data;
    end
  end

  // CHECKS
  assert property (@(posedge rdo_clk) disable iff (!rdo_rst_n) rd_valid && !rd_ready |=> rd_valid && $stable(rd_data) && $stable(rd_last));

endmodule
