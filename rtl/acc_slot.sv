// Charge vector, weighted sums and flags of one flash slot.
module acc_slot
  import tugela_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             clear,

  // READ STAGE
  input  logic                             read_add,
  input  logic [5:0]                       read_channel,

  // CHARGE STAGE
  input  logic                             add_charge,
  input  logic [5:0]                       channel,
  input  logic [15:0]                      charge,
  input  logic [15:0]                      prompt,
  input  logic                             adc_saturated,

  // MOMENT STAGE
  input  logic                             add_moment,
  input  logic signed [25:0]               moment_y,
  input  logic signed [25:0]               moment_z,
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

  // CHANNEL ENTRY READ
  // The entry is read one stage ahead of its add. When the pulse in the charge stage adds to the
  // channel being read, its result is forwarded, so back-to-back pulses on one channel need no stall.
  logic [CHARGE_BITS-1:0]    entry;
  logic [CHARGE_BITS-1:0]    entry_read;
  logic [ENTRY_SUM_BITS-1:0] entry_sum;
  logic [CHARGE_BITS-1:0]    entry_next;
  logic                      entry_clamped;

  always_comb begin
    entry = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (read_channel == 6'(i)) begin
        entry = vector[i*CHARGE_BITS +: CHARGE_BITS];
      end
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_add),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (add_charge && channel == read_channel) begin
      entry_read <= entry_next;
    end else begin
      entry_read <= entry;
    end
  end

  // CHANNEL ENTRY ADD
  assign entry_sum = ENTRY_SUM_BITS'(entry_read) + ENTRY_SUM_BITS'(charge);
  assign entry_clamped = entry_sum > ENTRY_MAX;
  assign entry_next = entry_clamped ? CHARGE_BITS'(ENTRY_MAX) : entry_sum[CHARGE_BITS-1:0];

  // ENTRY ENABLES
  // The add is decoded one stage ahead into a registered one-hot, so that every entry gate takes its
  // enable from a flop. The add already carries the channel enable of the geometry word.
  logic [CHANNELS-1:0] entry_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_add <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        entry_add[i] <= read_add && read_channel == 6'(i);
      end
    end
  end

  // CHANNEL ENTRIES
  for (genvar i = 0; i < CHANNELS; i++) begin : g_entry
    logic                   entry_clk;
    logic [CHARGE_BITS-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_add[i] | clear),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= clear ? '0 : entry_next;
      end
    end

    assign vector[i*CHARGE_BITS +: CHARGE_BITS] = value;
  end

  // CHARGE SUMS
  // Q, P, SYY and SZZ only grow, so each wraps in its own register and a sticky overflow bit
  // reads it as full scale from then on. This gives the saturated sum with no clamp in the loop.
  // Q and P add in two halves, the upper half taken ready incremented, to keep the carry chain short.
  logic [31:0] charge_value;
  logic [31:0] prompt_value;
  logic        charge_overflow;
  logic        prompt_overflow;
  logic [16:0] charge_low;
  logic [16:0] prompt_low;
  logic [16:0] charge_high;
  logic [16:0] prompt_high;
  logic [32:0] charge_sum;
  logic [32:0] prompt_sum;
  logic [10:0] count_sum;

  assign charge_low = {1'b0, charge_value[15:0]} + {1'b0, charge};
  assign prompt_low = {1'b0, prompt_value[15:0]} + {1'b0, prompt};
  assign charge_high = {1'b0, charge_value[31:16]} + 17'd1;
  assign prompt_high = {1'b0, prompt_value[31:16]} + 17'd1;
  assign charge_sum = {charge_low[16] ? charge_high : {1'b0, charge_value[31:16]}, charge_low[15:0]};
  assign prompt_sum = {prompt_low[16] ? prompt_high : {1'b0, prompt_value[31:16]}, prompt_low[15:0]};
  assign count_sum = {1'b0, count} + 11'd1;

  // FIRST MOMENTS
  // Carry select, the upper half is added for both carries out of the lower half.
  logic [16:0]        y_low;
  logic [16:0]        z_low;
  logic [16:0]        y_upper;
  logic [16:0]        z_upper;
  logic [16:0]        y_carry_upper;
  logic [16:0]        z_carry_upper;
  logic signed [32:0] y_sum;
  logic signed [32:0] z_sum;
  logic signed [31:0] y_next;
  logic signed [31:0] z_next;
  logic               y_clamped;
  logic               z_clamped;

  assign y_low = {1'b0, sum_y[15:0]} + {1'b0, moment_y[15:0]};
  assign z_low = {1'b0, sum_z[15:0]} + {1'b0, moment_z[15:0]};
  assign y_upper = {sum_y[31], sum_y[31:16]} + {{7{moment_y[25]}}, moment_y[25:16]};
  assign z_upper = {sum_z[31], sum_z[31:16]} + {{7{moment_z[25]}}, moment_z[25:16]};
  assign y_carry_upper = {sum_y[31], sum_y[31:16]} + {{7{moment_y[25]}}, moment_y[25:16]} + 17'd1;
  assign z_carry_upper = {sum_z[31], sum_z[31:16]} + {{7{moment_z[25]}}, moment_z[25:16]} + 17'd1;
  assign y_sum = {y_low[16] ? y_carry_upper : y_upper, y_low[15:0]};
  assign z_sum = {z_low[16] ? z_carry_upper : z_upper, z_low[15:0]};
  assign y_clamped = y_sum[32] != y_sum[31];
  assign z_clamped = z_sum[32] != z_sum[31];
  assign y_next = y_clamped ? {y_sum[32], {31{~y_sum[32]}}} : y_sum[31:0];
  assign z_next = z_clamped ? {z_sum[32], {31{~z_sum[32]}}} : z_sum[31:0];

  // SECOND MOMENTS
  logic [41:0] yy_value;
  logic [41:0] zz_value;
  logic        yy_overflow;
  logic        zz_overflow;
  logic [42:0] yy_sum;
  logic [42:0] zz_sum;

  assign yy_sum = {1'b0, yy_value} + 43'(square_y);
  assign zz_sum = {1'b0, zz_value} + 43'(square_z);

  // CHARGE GROUP
  logic charge_clk;

  clock_gate u_charge_gate (
    .clk         (clk),
    .enable      (add_charge | clear),
    .test_enable (scan_en),
    .gated_clk   (charge_clk)
  );

  always_ff @(posedge charge_clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_value <= '0;
      prompt_value <= '0;
      charge_overflow <= 1'b0;
      prompt_overflow <= 1'b0;
      count <= '0;
      flag_adc <= 1'b0;
      flag_channel <= 1'b0;
    end else if (clear) begin
      charge_value <= '0;
      prompt_value <= '0;
      charge_overflow <= 1'b0;
      prompt_overflow <= 1'b0;
      count <= '0;
      flag_adc <= 1'b0;
      flag_channel <= 1'b0;
    end else begin
      charge_value <= charge_sum[31:0];
      prompt_value <= prompt_sum[31:0];
      charge_overflow <= charge_overflow | charge_sum[32];
      prompt_overflow <= prompt_overflow | prompt_sum[32];
      count <= count_sum[10] ? '1 : count_sum[9:0];
      flag_adc <= flag_adc | adc_saturated;
      flag_channel <= flag_channel | entry_clamped;
    end
  end

  // MOMENT GROUP
  logic moment_clk;
  logic moment_clamped;

  clock_gate u_moment_gate (
    .clk         (clk),
    .enable      (add_moment | clear),
    .test_enable (scan_en),
    .gated_clk   (moment_clk)
  );

  always_ff @(posedge moment_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_y <= '0;
      sum_z <= '0;
      yy_value <= '0;
      zz_value <= '0;
      yy_overflow <= 1'b0;
      zz_overflow <= 1'b0;
      moment_clamped <= 1'b0;
    end else if (clear) begin
      sum_y <= '0;
      sum_z <= '0;
      yy_value <= '0;
      zz_value <= '0;
      yy_overflow <= 1'b0;
      zz_overflow <= 1'b0;
      moment_clamped <= 1'b0;
    end else begin
      sum_y <= y_next;
      sum_z <= z_next;
      yy_value <= yy_sum[41:0];
      zz_value <= zz_sum[41:0];
      yy_overflow <= yy_overflow | yy_sum[42];
      zz_overflow <= zz_overflow | zz_sum[42];
      moment_clamped <= moment_clamped | y_clamped | z_clamped;
    end
  end

  // SATURATED VIEW
  assign sum_charge = charge_value | {32{charge_overflow}};
  assign sum_prompt = prompt_value | {32{prompt_overflow}};
  assign sum_yy = yy_value | {42{yy_overflow}};
  assign sum_zz = zz_value | {42{zz_overflow}};
  assign flag_sum = charge_overflow | prompt_overflow | yy_overflow | zz_overflow | moment_clamped;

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
