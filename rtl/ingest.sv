// Pulse link input register, ready and record checks of one channel group.
module ingest
  import tugela_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                  smp_clk,
  input  logic                  smp_rst_n,
  input  logic                  link_valid,
  input  logic [63:0]           link_data,
  output logic                  link_ready,
  input  logic                  room,
  input  logic                  hold,
  output logic                  rec_valid,
  output pulse_t                rec_data,
  output logic [COUNT_BITS-1:0] drops
);

  localparam int FIRST_CHANNEL = GROUP * GROUP_CHANNELS;
  localparam int LAST_CHANNEL = FIRST_CHANNEL + GROUP_CHANNELS - 1;

  // LINK INPUT REGISTER
  // The front-end launches on the exported clock, so nothing may sit before these flops.
  logic   in_valid;
  logic   in_ready;
  pulse_t in_record;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= link_valid;
      in_ready <= link_ready;
    end
  end

  always_ff @(posedge smp_clk) begin
    in_record <= link_data;
  end

  // READY
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= room & ~hold;
    end
  end

  // RECORD CHECKS
  logic transfer;
  logic channel_ok;
  logic charge_ok;
  logic record_ok;

  assign transfer = in_valid & in_ready;
  assign channel_ok = (int'(in_record.channel) >= FIRST_CHANNEL) && (int'(in_record.channel) <= LAST_CHANNEL);
  assign charge_ok = in_record.prompt <= in_record.total;
  assign record_ok = channel_ok & charge_ok;

  assign rec_valid = transfer & record_ok;
  assign rec_data = in_record;

  // DROP COUNTER
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      drops <= '0;
    end else if (transfer && !record_ok && drops != '1) begin
      drops <= drops + 1'b1;
    end
  end

endmodule
