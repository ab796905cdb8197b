// Delays the segmenter's stream and adds each pulse to its flash slot, then writes finished flashes out.
module accumulator
  import tugela_pkg::*;
(
  input  logic                     ref_clk,
  input  logic                     ref_rst_n,
  input  logic                     ref_sync_rst_n,   // asserted at a clock edge
  input  logic                     even_cycle,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TS_BITS-1:0]       now,              // low bits only, for the lost-pulse aging mark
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
  output logic [COUNT_BITS-1:0]    fifo_drop_count,
  output logic                     pulse_lost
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
    .out_rst_n   (ref_sync_rst_n),
    .scan_en     (scan_en),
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

  logic s1_clk;

  clock_gate u_s1_gate (
    .clk         (ref_clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_channel <= line_channel;
    s1_total <= line_total;
    s1_prompt <= line_prompt;
    s1_adc <= line_adc;
  end

  // LOST PULSES
  // A pulse that leaves the line while no flash is open keeps its low timestamp bits. A flash that opens
  // with its start at most 15 ticks before that timestamp has lost the pulse, because an open flash takes
  // every pulse from its start on. The kept stamp expires at the second aging mark after it was taken, so
  // that its distance to any start fits in 7 bits.
  localparam int LOST_BITS = 7;
  localparam int LOST_WINDOW = 16;

  logic [1:0]           slot_open;
  logic                 aging_mark;
  logic [LOST_BITS-1:0] lost_stamp;
  logic                 lost_valid;
  logic                 lost_aged;
  logic [LOST_BITS-1:0] lost_start;
  logic [LOST_BITS-1:0] lost_offset;
  logic                 lost_in_flash;

  assign slot_open = slot_busy & ~slot_closed;
  assign aging_mark = even_cycle && (now[3:0] == 4'd0);
  assign lost_start = slot_open[1] ? slot_start[1][LOST_BITS-1:0] : slot_start[0][LOST_BITS-1:0];
  assign lost_offset = lost_stamp - lost_start;
  assign lost_in_flash = lost_offset < LOST_BITS'(LOST_WINDOW);

  // The stamp shares the first stage's gate, which opens for every pulse that leaves the line.
  always_ff @(posedge s1_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      lost_stamp <= '0;
    end else begin
      lost_stamp <= line_stamp[LOST_BITS-1:0];
    end
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      lost_valid <= 1'b0;
      lost_aged <= 1'b0;
      pulse_lost <= 1'b0;
    end else begin
      if (line_valid) begin
        lost_valid <= slot_open == 2'b00;
        lost_aged <= 1'b0;
      end else if (aging_mark) begin
        lost_valid <= lost_valid && !lost_aged;
        lost_aged <= lost_valid;
      end
      if (lost_valid && slot_open != 2'b00 && lost_in_flash) begin
        pulse_lost <= 1'b1;
      end
    end
  end

  // STAGE 2, GAIN PARTIAL PRODUCTS
  geometry_t   geometry;
  logic [1:0]  s2_take;
  logic        s2_geom;
  logic [1:0]  s2_close;
  logic [1:0]  s2_dump;
  logic [5:0]  s2_channel;
  logic [13:0] s2_total;
  logic [13:0] s2_prompt;
  logic        s2_adc;

  // The read word lands here straight from the macro's pins. The macro's output changes only after an
  // access, so the register is clocked in the cycle after each one and holds the same word as when it
  // was clocked every cycle. The access bit has no reset, so that an access just before a reset is
  // still taken, as before.
  logic s1_access;
  logic geometry_clk;

  always_ff @(posedge ref_clk) begin
    s1_access <= geom_enable;
  end

  clock_gate u_geometry_gate (
    .clk         (ref_clk),
    .enable      (s1_access),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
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

  logic s2_clk;

  clock_gate u_s2_gate (
    .clk         (ref_clk),
    .enable      (s1_take != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_channel <= s1_channel;
    s2_total <= s1_total;
    s2_prompt <= s1_prompt;
    s2_adc <= s1_adc;
  end

  assign geom_done = s2_geom;
  assign geom_rdata = geometry;

  // STAGE 3, GAIN SUM AND COORDINATE SQUARES
  logic [1:0]         s3_add;
  logic [1:0]         s3_close;
  logic [1:0]         s3_dump;
  logic [5:0]         s3_channel;
  logic               s3_adc;
  logic [21:0]        s3_total_low;
  logic [21:0]        s3_total_high;
  logic [21:0]        s3_prompt_low;
  logic [21:0]        s3_prompt_high;
  logic signed [9:0]  s3_y;
  logic signed [9:0]  s3_z;
  logic [15:0]        total_charge;
  logic [15:0]        prompt_charge;
  logic [18:0]        y_square;
  logic [18:0]        z_square;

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

  logic s3_clk;

  clock_gate u_s3_gate (
    .clk         (ref_clk),
    .enable      (s2_take != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_channel <= s2_channel;
    s3_adc <= s2_adc;
    s3_total_low <= s2_total * geometry.gain[7:0];
    s3_total_high <= s2_total * geometry.gain[15:8];
    s3_prompt_low <= s2_prompt * geometry.gain[7:0];
    s3_prompt_high <= s2_prompt * geometry.gain[15:8];
    s3_y <= geometry.y;
    s3_z <= geometry.z;
  end

  // Rounded half up, 1.0 = 16384, so neither product can exceed 30 bits.
  assign total_charge = 16'(({s3_total_high, 8'd0} + 30'(s3_total_low) + 30'd8192) >> 14);
  assign prompt_charge = 16'(({s3_prompt_high, 8'd0} + 30'(s3_prompt_low) + 30'd8192) >> 14);

  // Both squares lie below 2^19.
  assign y_square = 19'(20'(s3_y) * 20'(s3_y));
  assign z_square = 19'(20'(s3_z) * 20'(s3_z));

  // STAGE 4, CHARGE ADD AND MOMENT PARTIAL PRODUCTS
  logic [1:0]         s4_add;
  logic [1:0]         s4_close;
  logic [1:0]         s4_dump;
  logic [5:0]         s4_channel;
  logic               s4_adc;
  logic [15:0]        s4_charge;
  logic [15:0]        s4_prompt;
  logic signed [9:0]  s4_y;
  logic signed [9:0]  s4_z;
  logic [18:0]        s4_y_square;
  logic [18:0]        s4_z_square;
  logic [20:0]        y_high_product;
  logic [20:0]        z_high_product;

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

  logic s4_clk;

  clock_gate u_s4_gate (
    .clk         (ref_clk),
    .enable      (s3_add != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_channel <= s3_channel;
    s4_adc <= s3_adc;
    s4_charge <= total_charge;
    s4_prompt <= prompt_charge;
    s4_y <= s3_y;
    s4_z <= s3_z;
    s4_y_square <= y_square;
    s4_z_square <= z_square;
  end

  // The coordinate splits into a signed high part and an unsigned low part of 5 bits.
  assign y_high_product = 21'(22'($signed({1'b0, s4_charge})) * 22'($signed(s4_y[9:5])));
  assign z_high_product = 21'(22'($signed({1'b0, s4_charge})) * 22'($signed(s4_z[9:5])));

  // STAGE 5, MOMENT SUMS
  logic [1:0]         s5_add;
  logic [1:0]         s5_close;
  logic [1:0]         s5_dump;
  logic [20:0]        s5_y_low;
  logic [20:0]        s5_y_high;
  logic [20:0]        s5_z_low;
  logic [20:0]        s5_z_high;
  logic [22:0]        s5_yy_low;
  logic [21:0]        s5_yy_middle;
  logic [21:0]        s5_yy_high;
  logic [22:0]        s5_zz_low;
  logic [21:0]        s5_zz_middle;
  logic [21:0]        s5_zz_high;
  logic signed [25:0] moment_y;
  logic signed [25:0] moment_z;
  logic [34:0]        square_y;
  logic [34:0]        square_z;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s5_add <= '0;
      s5_close <= '0;
      s5_dump <= '0;
    end else begin
      s5_add <= s4_add;
      s5_close <= s4_close;
      s5_dump <= s4_dump;
    end
  end

  logic s5_clk;

  clock_gate u_s5_gate (
    .clk         (ref_clk),
    .enable      (s4_add != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_y_low <= s4_charge * s4_y[4:0];
    s5_y_high <= y_high_product;
    s5_z_low <= s4_charge * s4_z[4:0];
    s5_z_high <= z_high_product;
    s5_yy_low <= s4_charge * s4_y_square[6:0];
    s5_yy_middle <= s4_charge * s4_y_square[12:7];
    s5_yy_high <= s4_charge * s4_y_square[18:13];
    s5_zz_low <= s4_charge * s4_z_square[6:0];
    s5_zz_middle <= s4_charge * s4_z_square[12:7];
    s5_zz_high <= s4_charge * s4_z_square[18:13];
  end

  // The second moment c*(y*y) equals (c*y)*y, is never negative and stays below 2^35.
  assign moment_y = $signed({s5_y_high, 5'd0} + 26'(s5_y_low));
  assign moment_z = $signed({s5_z_high, 5'd0} + 26'(s5_z_low));
  assign square_y = {s5_yy_high, 13'd0} + 35'({s5_yy_middle, 7'd0}) + 35'(s5_yy_low);
  assign square_z = {s5_zz_high, 13'd0} + 35'({s5_zz_middle, 7'd0}) + 35'(s5_zz_low);

  // STAGE 6, MOMENT ADD
  logic [1:0]         s6_add;
  logic [1:0]         s6_dump;
  logic signed [25:0] s6_moment_y;
  logic signed [25:0] s6_moment_z;
  logic [34:0]        s6_square_y;
  logic [34:0]        s6_square_z;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s6_add <= '0;
      s6_dump <= '0;
    end else begin
      s6_add <= s5_add;
      s6_dump <= s5_dump;
    end
  end

  logic s6_clk;

  clock_gate u_s6_gate (
    .clk         (ref_clk),
    .enable      (s5_add != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_moment_y <= moment_y;
    s6_moment_z <= moment_z;
    s6_square_y <= square_y;
    s6_square_z <= square_z;
  end

  // STAGES 7 AND 8, DUMP DELAY
  logic [1:0] s7_dump;
  logic [1:0] s8_dump;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s7_dump <= '0;
      s8_dump <= '0;
    end else begin
      s7_dump <= s6_dump;
      s8_dump <= s7_dump;
    end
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
      .scan_en          (scan_en),
      .clear            (clear[k]),
      .read_add         (s3_add[k]),
      .read_channel     (s3_channel),
      .add_charge       (s4_add[k]),
      .channel          (s4_channel),
      .charge           (s4_charge),
      .prompt           (s4_prompt),
      .adc_saturated    (s4_adc),
      .add_moment       (s6_add[k]),
      .moment_y         (s6_moment_y),
      .moment_z         (s6_moment_z),
      .square_y         (s6_square_y),
      .square_z         (s6_square_z),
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

  // SINGLET SNAPSHOT
  // The segmenter closes at most one slot per item, so one compare serves both slots. The snapshot
  // is taken while the close marker is one stage behind the charge stage, so it holds every pulse
  // ahead of the marker, the marker's own pulse included, and none behind it.
  logic        s6_singlet;
  logic        s6_singlet_slot;
  logic [31:0] s6_singlet_charge;
  logic [31:0] s6_singlet_prompt;
  logic        s6_singlet_nonzero;
  logic [7:0]  singlet_fraction;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s6_singlet <= 1'b0;
      s6_singlet_slot <= 1'b0;
    end else begin
      s6_singlet <= s5_close != 2'b00;
      s6_singlet_slot <= s5_close[1];
    end
  end

  // The fraction is copied next to the multiplier, because the ring bridge lies far away.
  logic s6_singlet_clk;

  clock_gate u_s6_singlet_gate (
    .clk         (ref_clk),
    .enable      (s5_close != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (s6_singlet_clk)
  );

  always_ff @(posedge s6_singlet_clk) begin
    s6_singlet_charge <= sum_charge[s5_close[1]];
    s6_singlet_prompt <= sum_prompt[s5_close[1]];
    s6_singlet_nonzero <= sum_charge[s5_close[1]] != '0;
    singlet_fraction <= cfg.singlet_fraction;
  end

  // SINGLET PARTIAL PRODUCTS
  logic        s7_singlet;
  logic        s7_singlet_slot;
  logic [35:0] s7_limit_low;
  logic [35:0] s7_limit_high;
  logic [31:0] s7_singlet_prompt;
  logic        s7_singlet_nonzero;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s7_singlet <= 1'b0;
      s7_singlet_slot <= 1'b0;
    end else begin
      s7_singlet <= s6_singlet;
      s7_singlet_slot <= s6_singlet_slot;
    end
  end

  logic s7_singlet_clk;

  clock_gate u_s7_singlet_gate (
    .clk         (ref_clk),
    .enable      (s6_singlet),
    .test_enable (scan_en),
    .gated_clk   (s7_singlet_clk)
  );

  always_ff @(posedge s7_singlet_clk) begin
    s7_limit_low <= s6_singlet_charge * singlet_fraction[3:0];
    s7_limit_high <= s6_singlet_charge * singlet_fraction[7:4];
    s7_singlet_prompt <= s6_singlet_prompt;
    s7_singlet_nonzero <= s6_singlet_nonzero;
  end

  // SINGLET LIMIT
  logic        s8_singlet;
  logic        s8_singlet_slot;
  logic [39:0] s8_limit;
  logic [31:0] s8_singlet_prompt;
  logic        s8_singlet_nonzero;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      s8_singlet <= 1'b0;
      s8_singlet_slot <= 1'b0;
    end else begin
      s8_singlet <= s7_singlet;
      s8_singlet_slot <= s7_singlet_slot;
    end
  end

  logic s8_singlet_clk;

  clock_gate u_s8_singlet_gate (
    .clk         (ref_clk),
    .enable      (s7_singlet),
    .test_enable (scan_en),
    .gated_clk   (s8_singlet_clk)
  );

  always_ff @(posedge s8_singlet_clk) begin
    s8_limit <= {s7_limit_high, 4'd0} + 40'(s7_limit_low);
    s8_singlet_prompt <= s7_singlet_prompt;
    s8_singlet_nonzero <= s7_singlet_nonzero;
  end

  // SINGLET DECISION
  assign singlet_pass = s8_singlet_nonzero && {s8_singlet_prompt, 8'd0} >= s8_limit;
  assign singlet_write[0] = s8_singlet && !s8_singlet_slot;
  assign singlet_write[1] = s8_singlet && s8_singlet_slot;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      singlet_fire <= 1'b0;
    end else begin
      singlet_fire <= s8_singlet && singlet_pass && cfg.singlet_enable;
    end
  end

  // RECORD WRITER
  logic writing;
  logic writing_slot;

  acc_record_writer u_writer (
    .clk          (ref_clk),
    .rst_n        (ref_rst_n),
    .scan_en      (scan_en),
    .dump         (s8_dump),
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

  // Only a core reset clears the lost-pulse flag.
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) pulse_lost |=> pulse_lost);

  // No pulse reaches a slot while its record is being written.
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) writing |-> !s3_add[writing_slot]);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) writing |-> !s4_add[writing_slot]);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) writing |-> !s6_add[writing_slot]);

endmodule
