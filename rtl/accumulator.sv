// Delays the segmenter's stream and adds each pulse to its flash slot, then writes finished flashes out.
module accumulator
  import tugela_pkg::*;
(
  input  logic                     ref_clk,
  input  logic                     ref_rst_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TS_BITS-1:0]       now,              // not used, the stream carries its own time
  input  config_t                  cfg,              // singlet fields only
  input  pulse_t                   in_pulse,         // flags bit 1 only
  input  logic [1:0][TS_BITS-1:0]  slot_start,       // low bits compared, all bits recorded
  input  logic [1:0][TS_BITS-1:0]  slot_end,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     in_valid,
  input  logic                     in_geom,
  input  logic [1:0]               in_close,
  input  logic [1:0]               in_dump,
  input  logic [1:0]               slot_busy,
  input  logic [1:0]               slot_closed,
  input  logic [1:0][15:0]         slot_number,
  input  logic [1:0]               slot_beam,
  output logic [1:0]               dump_done,
  input  logic                     geom_write,
  input  logic [5:0]               geom_addr,
  input  logic [63:0]              geom_wdata,
  output logic                     geom_done,
  output logic [63:0]              geom_rdata,
  output logic                     fifo_wr_en,
  output logic [31:0]              fifo_wr_data,
  output logic                     fifo_wr_last,
  input  logic                     fifo_room,
  output logic                     singlet_fire,
  output logic [COUNT_BITS-1:0]    fifo_drop_count
);

  localparam int STAMP_BITS = 12;

  // DELAY LINE
  logic [5:0]            line_control;
  logic [46:0]           line_data;
  logic                  line_valid;
  logic                  line_geom;
  logic [1:0]            line_close;
  logic [1:0]            line_dump;
  logic [STAMP_BITS-1:0] line_stamp;
  logic [5:0]            line_channel;
  logic [13:0]           line_total;
  logic [13:0]           line_prompt;
  logic                  line_adc;

  acc_delay_line #(
    .DEPTH        (DELAY_CYCLES),
    .CONTROL_BITS (6),
    .DATA_BITS    (47)
  ) u_line (
    .clk         (ref_clk),
    .rst_n       (ref_rst_n),
    .in_control  ({in_valid, in_geom, in_close, in_dump}),
    .in_data     ({in_pulse.ts[STAMP_BITS-1:0], in_pulse.channel, in_pulse.total, in_pulse.prompt,
                   in_pulse.flags[FLAG_SATURATED]}),
    .out_control (line_control),
    .out_data    (line_data)
  );

  assign {line_valid, line_geom, line_close, line_dump} = line_control;
  assign {line_stamp, line_channel, line_total, line_prompt, line_adc} = line_data;

  // SLOT MEMBERSHIP
  logic [1:0]                 retired;
  logic [1:0][15:0]           retired_number;
  logic [1:0]                 live;
  logic [1:0]                 in_interval;
  logic [1:0]                 take;
  logic [1:0][STAMP_BITS-1:0] offset;
  logic [1:0][STAMP_BITS-1:0] span;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      offset[k] = line_stamp - slot_start[k][STAMP_BITS-1:0];
      span[k] = slot_end[k][STAMP_BITS-1:0] - slot_start[k][STAMP_BITS-1:0];
      in_interval[k] = slot_closed[k] ? (offset[k] < span[k]) : !offset[k][STAMP_BITS-1];
      live[k] = slot_busy[k] && !(retired[k] && slot_number[k] == retired_number[k]);
    end
    take[0] = line_valid && live[0] && in_interval[0];
    take[1] = line_valid && live[1] && in_interval[1] && !take[0];
  end

  // A dumped slot takes no more pulses until the segmenter puts a new flash into it.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      retired <= '0;
      retired_number <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (line_dump[k]) begin
          retired[k] <= 1'b1;
          retired_number[k] <= slot_number[k];
        end
      end
    end
  end

  // GEOMETRY MEMORY
  logic        geom_enable;
  logic        geom_we;
  logic [5:0]  geom_address;
  logic [63:0] geom_word;

  assign geom_enable = line_valid | line_geom;
  assign geom_we = line_geom & geom_write;
  assign geom_address = line_geom ? geom_addr : line_channel;

  sram_1p_64x64 u_geometry (
    .clk     (ref_clk),
    .scan_en (scan_en),
    .en      (geom_enable),
    .we      (geom_we),
    .addr    (geom_address),
    .wdata   (geom_wdata),
    .rdata   (geom_word)
  );

  // STAGE 1, MEMORY ACCESS
  logic [1:0]  s1_take;
  logic        s1_geom;
  logic [1:0]  s1_close;
  logic [1:0]  s1_dump;
  logic [5:0]  s1_channel;
  logic [13:0] s1_total;
  logic [13:0] s1_prompt;
  logic        s1_adc;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s1_take <= '0;
      s1_geom <= 1'b0;
      s1_close <= '0;
      s1_dump <= '0;
    end else begin
      s1_take <= (32'(line_channel) < CHANNELS) ? take : 2'b00;
      s1_geom <= line_geom;
      s1_close <= line_close;
      s1_dump <= line_dump;
    end
  end

  always_ff @(posedge ref_clk) begin
    s1_channel <= line_channel;
    s1_total <= line_total;
    s1_prompt <= line_prompt;
    s1_adc <= line_adc;
  end

  // STAGE 2, GAIN PRODUCTS
  geometry_t   geometry;
  logic [1:0]  s2_take;
  logic        s2_geom;
  logic [1:0]  s2_close;
  logic [1:0]  s2_dump;
  logic [5:0]  s2_channel;
  logic [13:0] s2_total;
  logic [13:0] s2_prompt;
  logic        s2_adc;
  logic [15:0] total_charge;
  logic [15:0] prompt_charge;

  // The read word lands here straight from the macro's pins.
  always_ff @(posedge ref_clk) begin
    geometry <= geometry_t'(geom_word);
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s2_take <= '0;
      s2_geom <= 1'b0;
      s2_close <= '0;
      s2_dump <= '0;
    end else begin
      s2_take <= s1_take;
      s2_geom <= s1_geom;
      s2_close <= s1_close;
      s2_dump <= s1_dump;
    end
  end

  always_ff @(posedge ref_clk) begin
    s2_channel <= s1_channel;
    s2_total <= s1_total;
    s2_prompt <= s1_prompt;
    s2_adc <= s1_adc;
  end

  // Rounded half up, 1.0 = 16384, so neither product can exceed 30 bits.
  assign total_charge = 16'((30'(s2_total * geometry.gain) + 30'd8192) >> 14);
  assign prompt_charge = 16'((30'(s2_prompt * geometry.gain) + 30'd8192) >> 14);

  assign geom_done = s2_geom;
  assign geom_rdata = geometry;

  // STAGE 3, CHANNEL AND CHARGE ADD
  logic [1:0]         s3_add;
  logic [1:0]         s3_close;
  logic [1:0]         s3_dump;
  logic [5:0]         s3_channel;
  logic [15:0]        s3_charge;
  logic [15:0]        s3_prompt;
  logic               s3_adc;
  logic signed [9:0]  s3_y;
  logic signed [9:0]  s3_z;
  logic signed [25:0] moment_y;
  logic signed [25:0] moment_z;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s3_add <= '0;
      s3_close <= '0;
      s3_dump <= '0;
    end else begin
      s3_add <= geometry.enable ? s2_take : 2'b00;
      s3_close <= s2_close;
      s3_dump <= s2_dump;
    end
  end

  always_ff @(posedge ref_clk) begin
    s3_channel <= s2_channel;
    s3_charge <= total_charge;
    s3_prompt <= prompt_charge;
    s3_adc <= s2_adc;
    s3_y <= geometry.y;
    s3_z <= geometry.z;
  end

  assign moment_y = 26'($signed({1'b0, s3_charge}) * s3_y);
  assign moment_z = 26'($signed({1'b0, s3_charge}) * s3_z);

  // STAGE 4, FIRST MOMENTS
  logic [1:0]         s4_add;
  logic [1:0]         s4_close;
  logic [1:0]         s4_dump;
  logic signed [25:0] s4_moment_y;
  logic signed [25:0] s4_moment_z;
  logic signed [9:0]  s4_y;
  logic signed [9:0]  s4_z;
  logic [34:0]        square_y;
  logic [34:0]        square_z;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s4_add <= '0;
      s4_close <= '0;
      s4_dump <= '0;
    end else begin
      s4_add <= s3_add;
      s4_close <= s3_close;
      s4_dump <= s3_dump;
    end
  end

  always_ff @(posedge ref_clk) begin
    s4_moment_y <= moment_y;
    s4_moment_z <= moment_z;
    s4_y <= s3_y;
    s4_z <= s3_z;
  end

  // The product of c*y and y is never negative and stays below 2^35.
  assign square_y = 35'(s4_moment_y * s4_y);
  assign square_z = 35'(s4_moment_z * s4_z);

  // STAGE 5, SECOND MOMENTS
  logic [1:0]  s5_add;
  logic [1:0]  s5_dump;
  logic [34:0] s5_square_y;
  logic [34:0] s5_square_z;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s5_add <= '0;
      s5_dump <= '0;
    end else begin
      s5_add <= s4_add;
      s5_dump <= s4_dump;
    end
  end

  always_ff @(posedge ref_clk) begin
    s5_square_y <= square_y;
    s5_square_z <= square_z;
  end

  // FLASH SLOTS
  logic [1:0]                           clear;
  logic [1:0]                           singlet_write;
  logic                                 singlet_pass;
  logic [1:0][CHANNELS*CHARGE_BITS-1:0] vector;
  logic [1:0][31:0]                     sum_charge;
  logic [1:0][31:0]                     sum_prompt;
  logic [1:0][31:0]                     sum_y;
  logic [1:0][31:0]                     sum_z;
  logic [1:0][41:0]                     sum_yy;
  logic [1:0][41:0]                     sum_zz;
  logic [1:0][9:0]                      count;
  logic [1:0]                           flag_adc;
  logic [1:0]                           flag_channel;
  logic [1:0]                           flag_sum;
  logic [1:0]                           flag_singlet;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    acc_slot u_slot (
      .clk              (ref_clk),
      .rst_n            (ref_rst_n),
      .clear            (clear[k]),
      .add_charge       (s3_add[k]),
      .channel          (s3_channel),
      .charge           (s3_charge),
      .prompt           (s3_prompt),
      .adc_saturated    (s3_adc),
      .add_moment       (s4_add[k]),
      .moment_y         (s4_moment_y),
      .moment_z         (s4_moment_z),
      .add_square       (s5_add[k]),
      .square_y         (s5_square_y),
      .square_z         (s5_square_z),
      .singlet_write    (singlet_write[k]),
      .singlet_value    (singlet_pass),
      .vector           (vector[k]),
      .sum_charge       (sum_charge[k]),
      .sum_prompt       (sum_prompt[k]),
      .sum_y            (sum_y[k]),
      .sum_z            (sum_z[k]),
      .sum_yy           (sum_yy[k]),
      .sum_zz           (sum_zz[k]),
      .count            (count[k]),
      .flag_adc         (flag_adc[k]),
      .flag_channel     (flag_channel[k]),
      .flag_sum         (flag_sum[k]),
      .flag_singlet     (flag_singlet[k])
    );
  end

  // SINGLET DECISION
  // The segmenter closes at most one slot per item, so one compare serves both slots. The snapshot
  // is taken while the close marker is one stage behind the charge stage, so it holds every pulse
  // ahead of the marker, the marker's own pulse included, and none behind it.
  logic        close_stage;
  logic        close_slot;
  logic [39:0] singlet_limit;
  logic [39:0] singlet_prompt;
  logic        singlet_nonzero;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      close_stage <= 1'b0;
      close_slot <= 1'b0;
    end else begin
      close_stage <= s4_close != 2'b00;
      close_slot <= s4_close[1];
    end
  end

  always_ff @(posedge ref_clk) begin
    if (s4_close != 2'b00) begin
      singlet_limit <= sum_charge[s4_close[1]] * cfg.singlet_fraction;
      singlet_prompt <= {sum_prompt[s4_close[1]], 8'd0};
      singlet_nonzero <= sum_charge[s4_close[1]] != '0;
    end
  end

  assign singlet_pass = singlet_nonzero && singlet_prompt >= singlet_limit;
  assign singlet_write[0] = close_stage && !close_slot;
  assign singlet_write[1] = close_stage && close_slot;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      singlet_fire <= 1'b0;
    end else begin
      singlet_fire <= close_stage && singlet_pass && cfg.singlet_enable;
    end
  end

  // RECORD WRITER
  logic writing;
  logic writing_slot;

  acc_record_writer u_writer (
    .clk          (ref_clk),
    .rst_n        (ref_rst_n),
    .dump         (s5_dump),
    .slot_start   (slot_start),
    .slot_end     (slot_end),
    .slot_number  (slot_number),
    .slot_beam    (slot_beam),
    .vector       (vector),
    .sum_charge   (sum_charge),
    .sum_prompt   (sum_prompt),
    .sum_y        (sum_y),
    .sum_z        (sum_z),
    .sum_yy       (sum_yy),
    .sum_zz       (sum_zz),
    .count        (count),
    .flag_adc     (flag_adc),
    .flag_channel (flag_channel),
    .flag_sum     (flag_sum),
    .flag_singlet (flag_singlet),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .fifo_wr_last (fifo_wr_last),
    .fifo_room    (fifo_room),
    .clear        (clear),
    .writing      (writing),
    .writing_slot (writing_slot),
    .drop_count   (fifo_drop_count)
  );

  assign dump_done = clear;

  // CHECKS
  // A bubble never carries a pulse, and an item closes at most one slot.
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) !(in_valid && in_geom));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) in_close != 2'b11);

  // No pulse reaches a slot while its record is being written.
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) writing |-> !s3_add[writing_slot]);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) writing |-> !s5_add[writing_slot]);

endmodule
