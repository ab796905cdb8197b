// Charge vector, weighted sums and flags of one flash slot.
module acc_slot
  import tugela_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clear,

  // CHARGE STAGE
  input  logic                             add_charge,
  input  logic [5:0]                       channel,
  input  logic [15:0]                      charge,
  input  logic [15:0]                      prompt,
  input  logic                             adc_saturated,

  // MOMENT STAGES
  input  logic                             add_moment,
  input  logic signed [25:0]               moment_y,
  input  logic signed [25:0]               moment_z,
  input  logic                             add_square,
  input  logic [34:0]                      square_y,
  input  logic [34:0]                      square_z,

  // SINGLET DECISION
  input  logic                             singlet_write,
  input  logic                             singlet_value,

  // CONTENT
  output logic [CHANNELS*CHARGE_BITS-1:0]  vector,
  output logic [31:0]                      sum_charge,
  output logic [31:0]                      sum_prompt,
  output logic signed [31:0]               sum_y,
  output logic signed [31:0]               sum_z,
  output logic [41:0]                      sum_yy,
  output logic [41:0]                      sum_zz,
  output logic [9:0]                       count,
  output logic                             flag_adc,
  output logic                             flag_channel,
  output logic                             flag_sum,
  output logic                             flag_singlet
);

  localparam int ENTRY_SUM_BITS = (CHARGE_BITS > 16 ? CHARGE_BITS : 16) + 1;
  localparam logic [ENTRY_SUM_BITS-1:0] ENTRY_MAX = ENTRY_SUM_BITS'((1 << CHARGE_BITS) - 1);

  // CHANNEL ENTRY ADD
  logic [CHARGE_BITS-1:0]    entry;
  logic [ENTRY_SUM_BITS-1:0] entry_sum;
  logic [CHARGE_BITS-1:0]    entry_next;
  logic                      entry_clamped;

  always_comb begin
    entry = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (channel == 6'(i)) begin
        entry = vector[i*CHARGE_BITS +: CHARGE_BITS];
      end
    end
  end

  assign entry_sum = ENTRY_SUM_BITS'(entry) + ENTRY_SUM_BITS'(charge);
  assign entry_clamped = entry_sum > ENTRY_MAX;
  assign entry_next = entry_clamped ? CHARGE_BITS'(ENTRY_MAX) : entry_sum[CHARGE_BITS-1:0];

  // CHARGE SUMS
  logic [32:0] charge_sum;
  logic [32:0] prompt_sum;
  logic [10:0] count_sum;
  logic        charge_clamped;

  assign charge_sum = {1'b0, sum_charge} + 33'(charge);
  assign prompt_sum = {1'b0, sum_prompt} + 33'(prompt);
  assign count_sum = {1'b0, count} + 11'd1;
  assign charge_clamped = charge_sum[32] | prompt_sum[32];

  // FIRST MOMENTS
  logic signed [32:0] y_sum;
  logic signed [32:0] z_sum;
  logic signed [31:0] y_next;
  logic signed [31:0] z_next;
  logic               y_clamped;
  logic               z_clamped;

  assign y_sum = 33'(sum_y) + 33'(moment_y);
  assign z_sum = 33'(sum_z) + 33'(moment_z);
  assign y_clamped = y_sum[32] != y_sum[31];
  assign z_clamped = z_sum[32] != z_sum[31];
  assign y_next = y_clamped ? {y_sum[32], {31{~y_sum[32]}}} : y_sum[31:0];
  assign z_next = z_clamped ? {z_sum[32], {31{~z_sum[32]}}} : z_sum[31:0];

  // SECOND MOMENTS
  logic [42:0] yy_sum;
  logic [42:0] zz_sum;

  assign yy_sum = {1'b0, sum_yy} + 43'(square_y);
  assign zz_sum = {1'b0, sum_zz} + 43'(square_z);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector <= '0;
      sum_charge <= '0;
      sum_prompt <= '0;
      count <= '0;
      flag_adc <= 1'b0;
      flag_channel <= 1'b0;
    end else if (clear) begin
      vector <= '0;
      sum_charge <= '0;
      sum_prompt <= '0;
      count <= '0;
      flag_adc <= 1'b0;
      flag_channel <= 1'b0;
    end else if (add_charge) begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (channel == 6'(i)) begin
          vector[i*CHARGE_BITS +: CHARGE_BITS] <= entry_next;
        end
      end
      sum_charge <= charge_sum[32] ? '1 : charge_sum[31:0];
      sum_prompt <= prompt_sum[32] ? '1 : prompt_sum[31:0];
      count <= count_sum[10] ? '1 : count_sum[9:0];
      flag_adc <= flag_adc | adc_saturated;
      flag_channel <= flag_channel | entry_clamped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_y <= '0;
      sum_z <= '0;
    end else if (clear) begin
      sum_y <= '0;
      sum_z <= '0;
    end else if (add_moment) begin
      sum_y <= y_next;
      sum_z <= z_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_yy <= '0;
      sum_zz <= '0;
    end else if (clear) begin
      sum_yy <= '0;
      sum_zz <= '0;
    end else if (add_square) begin
      sum_yy <= yy_sum[42] ? '1 : yy_sum[41:0];
      sum_zz <= zz_sum[42] ? '1 : zz_sum[41:0];
    end
  end

  // SUM SATURATION FLAG
  logic sum_clamped;

  assign sum_clamped = (add_charge & charge_clamped)
                     | (add_moment & (y_clamped | z_clamped))
                     | (add_square & (yy_sum[42] | zz_sum[42]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_sum <= 1'b0;
    end else if (clear) begin
      flag_sum <= 1'b0;
    end else if (sum_clamped) begin
      flag_sum <= 1'b1;
    end
  end

  // SINGLET FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_singlet <= 1'b0;
    end else if (clear) begin
      flag_singlet <= 1'b0;
    end else if (singlet_write) begin
      flag_singlet <= singlet_value;
    end
  end

endmodule
