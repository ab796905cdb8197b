// Extra bench of the flash builder: worst flashes at the full channel rate, forwarded adds, the record rate, lost pulses and ready at clears.
`timescale 1ns/1ps

module flash_rate_tb;

  import tugela_pkg::*;

  localparam int FRAME_BITS = 380;
  localparam int MAX_FLASHES = 64;
  localparam int HIT_SPACING = CHANNELS / 2;       // ticks between two pulses of one channel
  localparam int RULE_SPACING = CHANNELS / 2 + 1;  // the same at the front-end's limit, one pulse in any 25 ticks
  localparam int LINK_LATENCY = 4;                 // front-end latency, ticks
  localparam int TAKE_AFTER_SINGLET = 5;           // ref edges from a singlet fire in an odd cycle to its pad pulse

  // RUN SELECTION
  string test_name;
  int    seed;
  real   ref_period;
  int    watchdog_us;
  int    errors;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "burst";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", ref_period)) ref_period = 8.333;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 3000;
    errors = 0;
  end

  // CLOCKS
  logic ref_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    #1;
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  real cfg_stretch = 0.0;                          // added once to the next ring clock half period

  always begin
    real half;
    half = 25.0 + cfg_stretch;
    cfg_stretch = 0.0;
    #(half) cfg_clk = ~cfg_clk;
  end

  int ref_count = 0;                               // index of the latest reference edge

  always @(posedge ref_clk) ref_count = ref_count + 1;

  // DEVICE
  logic        rst_n;
  logic        cfg_rst_n;
  logic [3:0]  pl_valid;
  logic [63:0] pl_data [4];
  logic [3:0]  pl_ready;
  logic        pl_sync;
  logic        fe_smp_clk;
  logic        trig_beam;
  logic        trig_singlet;
  logic        trig_clk;
  logic        rd_valid;
  logic        rd_last;
  logic [31:0] rd_data;
  logic        rd_ready;
  logic        rdo_fwd_clk;
  logic        ring_in;
  logic        ring_load;
  logic        ring_capture;
  logic        ring_out;
  logic [7:0]  scan_out;

  tugela_fb dut (
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .pl0_valid    (pl_valid[0]),
    .pl0_data     (pl_data[0]),
    .pl0_ready    (pl_ready[0]),
    .pl1_valid    (pl_valid[1]),
    .pl1_data     (pl_data[1]),
    .pl1_ready    (pl_ready[1]),
    .pl2_valid    (pl_valid[2]),
    .pl2_data     (pl_data[2]),
    .pl2_ready    (pl_ready[2]),
    .pl3_valid    (pl_valid[3]),
    .pl3_data     (pl_data[3]),
    .pl3_ready    (pl_ready[3]),
    .pl_sync      (pl_sync),
    .fe_smp_clk   (fe_smp_clk),
    .trig_beam    (trig_beam),
    .trig_singlet (trig_singlet),
    .trig_clk     (trig_clk),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .rdo_fwd_clk  (rdo_fwd_clk),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .ring_in      (ring_in),
    .ring_load    (ring_load),
    .ring_capture (ring_capture),
    .ring_out     (ring_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ns %s: %s", $time, test_name, message);
  endtask

  // WATCHDOG
  initial begin
    #1000;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us", watchdog_us));
    $finish;
  end

  // CONFIGURATION
  int cfg_open;
  int cfg_close;
  int cfg_split;
  int cfg_beam;
  int cfg_min_mult;
  int cfg_valley;
  int cfg_singlet_fraction;
  int cfg_window;
  int cfg_allowance;
  int cfg_shape;
  int cfg_prewindow;
  int cfg_late_window;
  bit cfg_beam_enable;
  bit cfg_singlet_enable;
  bit channel_enable [64];

  function automatic logic [FRAME_BITS-1:0] config_frame();
    logic [FRAME_BITS-1:0] frame;
    frame = '0;
    frame[0] = cfg_singlet_enable;
    frame[1] = cfg_beam_enable;
    frame[9:2] = 8'(cfg_late_window);
    frame[13:10] = 4'(cfg_prewindow);
    frame[17:14] = 4'(cfg_shape);
    frame[26:18] = 9'(cfg_allowance);
    frame[35:27] = 9'(cfg_window);
    frame[43:36] = 8'(cfg_singlet_fraction);
    frame[51:44] = 8'(cfg_valley);
    frame[59:52] = 8'(cfg_min_mult);
    frame[75:60] = 16'(cfg_beam);
    frame[91:76] = 16'(cfg_split);
    frame[107:92] = 16'(cfg_close);
    frame[123:108] = 16'(cfg_open);
    return frame;
  endfunction

  // GEOMETRY
  function automatic int gain_of(input int channel);
    if (test_name == "forward" && channel == 3 * GROUP_CHANNELS) return 60000;
    return 13000 + (channel * 331) % 8000;
  endfunction

  function automatic int y_of(input int channel);
    return (channel * 37) % 401 - 200;
  endfunction

  function automatic int z_of(input int channel);
    return (channel * 53) % 301 - 150;
  endfunction

  function automatic logic [63:0] geometry_word(input int channel);
    logic [63:0] word;
    word = '0;
    word[63] = channel_enable[channel];
    word[35:20] = 16'(gain_of(channel));
    word[19:10] = 10'(z_of(channel));
    word[9:0] = 10'(y_of(channel));
    return word;
  endfunction

  // RING
  logic [FRAME_BITS-1:0] image;
  bit                    load_pending = 0;

  task automatic ring_capture_shift(input logic [FRAME_BITS-1:0] frame);
    @(negedge cfg_clk);
    ring_capture = 1'b1;
    @(negedge cfg_clk);
    ring_capture = 1'b0;
    for (int j = 0; j < FRAME_BITS; j++) begin
      image[j] = ring_out;
      ring_in = frame[j];
      @(negedge cfg_clk);
    end
    if (load_pending && image[375]) fail("a ring load was refused");
    if (load_pending && image[374]) fail("a ring load was rejected");
    load_pending = 0;
  endtask

  // Captures until the ring is idle with the core ready, leaving the frame in place, then loads it.
  task automatic ring_load_frame(input logic [FRAME_BITS-1:0] frame);
    int tries = 0;
    do begin
      ring_capture_shift(frame);
      tries++;
    end while ((image[372] || !image[373]) && tries < 40);
    if (tries >= 40) fail("the ring stayed busy");
    ring_load = 1'b1;
    @(negedge cfg_clk);
    ring_load = 1'b0;
    load_pending = 1;
    repeat (30) @(negedge cfg_clk);
  endtask

  // Shifts a frame in and loads it at the edge that follows the last shift.
  task automatic ring_shift_load(input logic [FRAME_BITS-1:0] frame);
    @(negedge cfg_clk);
    for (int j = 0; j < FRAME_BITS; j++) begin
      ring_in = frame[j];
      @(negedge cfg_clk);
    end
    ring_load = 1'b1;
    @(negedge cfg_clk);
    ring_load = 1'b0;
    load_pending = 1;
  endtask

  task automatic read_status();
    logic [FRAME_BITS-1:0] frame;
    frame = config_frame();
    ring_capture_shift(frame);
  endtask

  task automatic setup_core(input int channels [$]);
    logic [FRAME_BITS-1:0] frame;
    foreach (channels[n]) begin
      int channel = channels[n];
      frame = config_frame();
      frame[125:124] = 2'b01;
      frame[131:126] = 6'(channel);
      frame[195:132] = geometry_word(channel);
      ring_load_frame(frame);
    end
    read_status();
    if (image[123:0] != config_frame() ) fail("configuration readback differs");
  endtask

  // RESET
  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_load = 1'b0;
    ring_capture = 1'b0;
    rd_ready = 1'b0;
    repeat (24) @(posedge ref_clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge ref_clk);
    #1 rst_n = 1'b0;
    repeat (24) @(posedge ref_clk);
    #1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (48) @(posedge ref_clk);
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (40) @(posedge ref_clk);
    #1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // FRONT-END LINKS
  // Each link sends its records in the order queued, each no earlier than the edge at which its age is
  // LINK_LATENCY, and at most one every link_gap ticks.
  logic [63:0] link_record [4][$];
  int          link_due [4][$];
  int          link_gap [4] = '{1, 1, 1, 1};
  int          link_free [4] = '{0, 0, 0, 0};        // first tick at which the link may send again
  int          next_edge = 0;                      // timestamp of the coming sample edge
  bit          time_known = 0;
  int          sync_edge = 0;                      // reference edge of tick 0

  // Fillers are zero-charge pulses of each link's last channel, disabled, sent whenever the link has nothing
  // else, so that every link offers a record at every edge. At an age of FILLER_AGE each one is late in the run
  // clear_odd (E of 408 or 409), and its 7-bit stamp lies outside the lost-pulse window of the flash that follows.
  localparam int FILLER_AGE = 460;
  bit          link_filling = 0;
  int          fillers = 0;

  always @(negedge fe_smp_clk) begin
    if (pl_sync) begin
      next_edge = 1;
      time_known = 1;
      sync_edge = ref_count;
      link_free = '{0, 0, 0, 0};
    end else begin
      next_edge = next_edge + 1;
    end
    for (int g = 0; g < 4; g++) begin
      if (link_filling && time_known && link_record[g].size() == 0) begin
        link_record[g].push_back(pulse_record(next_edge - FILLER_AGE, g * GROUP_CHANNELS + GROUP_CHANNELS - 1, 0, 0, 8'd0));
        link_due[g].push_back(next_edge);
        fillers++;
      end
    end
    for (int g = 0; g < 4; g++) begin
      if (time_known && link_record[g].size() != 0 && link_due[g][0] <= next_edge && link_free[g] <= next_edge) begin
        pl_valid[g] = 1'b1;
        pl_data[g] = link_record[g][0];
        if (pl_ready[g]) begin
          void'(link_record[g].pop_front());
          void'(link_due[g].pop_front());
          link_free[g] = next_edge + link_gap[g];
        end
      end else begin
        pl_valid[g] = 1'b0;
        pl_data[g] = '0;
      end
    end
  end

  initial begin
    pl_valid = '0;
    for (int g = 0; g < 4; g++) pl_data[g] = '0;
  end

  function automatic int now_tick();
    return next_edge - 1;
  endfunction

  task automatic wait_tick(input int tick);
    while (now_tick() < tick) @(negedge fe_smp_clk);
  endtask

  function automatic bit links_idle();
    for (int g = 0; g < 4; g++) if (link_record[g].size() != 0) return 0;
    return 1;
  endfunction

  // EXPECTED FLASHES
  int         flashes = 0;
  int         vector [MAX_FLASHES][64];
  longint     sum_q [MAX_FLASHES];
  longint     sum_p [MAX_FLASHES];
  longint     sum_y [MAX_FLASHES];
  longint     sum_z [MAX_FLASHES];
  longint     sum_yy [MAX_FLASHES];
  longint     sum_zz [MAX_FLASHES];
  int         count [MAX_FLASHES];
  bit         channel_saturated [MAX_FLASHES];
  bit         sum_saturated [MAX_FLASHES];
  int         flash_start [MAX_FLASHES];
  int         flash_length [MAX_FLASHES];
  bit         flash_beam [MAX_FLASHES];

  function automatic int new_flash(input int start, input int length);
    int f = flashes;
    flashes++;
    for (int channel = 0; channel < 64; channel++) vector[f][channel] = 0;
    sum_q[f] = 0;
    sum_p[f] = 0;
    sum_y[f] = 0;
    sum_z[f] = 0;
    sum_yy[f] = 0;
    sum_zz[f] = 0;
    count[f] = 0;
    channel_saturated[f] = 0;
    sum_saturated[f] = 0;
    flash_start[f] = start;
    flash_length[f] = length;
    flash_beam[f] = 0;
    return f;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic void add_to_flash(input int f, input int channel, input int total, input int prompt);
    longint c;
    longint p;
    longint y;
    longint z;
    if (f < 0 || !channel_enable[channel] || channel >= CHANNELS) return;
    c = (longint'(total) * gain_of(channel) + 8192) >>> 14;
    p = (longint'(prompt) * gain_of(channel) + 8192) >>> 14;
    y = y_of(channel);
    z = z_of(channel);
    if (vector[f][channel] + c > (1 << CHARGE_BITS) - 1) begin
      vector[f][channel] = (1 << CHARGE_BITS) - 1;
      channel_saturated[f] = 1;
    end else begin
      vector[f][channel] = vector[f][channel] + int'(c);
    end
    sum_q[f] = sum_q[f] + c;
    sum_p[f] = sum_p[f] + p;
    sum_y[f] = clamp(sum_y[f] + c * y, -64'sd2147483648, 64'sd2147483647);
    sum_z[f] = clamp(sum_z[f] + c * z, -64'sd2147483648, 64'sd2147483647);
    sum_yy[f] = clamp(sum_yy[f] + c * y * y, 0, (64'sd1 << 42) - 1);
    sum_zz[f] = clamp(sum_zz[f] + c * z * z, 0, (64'sd1 << 42) - 1);
    if (count[f] < 1023) count[f]++;
  endfunction

  function automatic logic [31:0] divide(input logic [63:0] dividend, input logic [31:0] divisor);
    logic [63:0] quotient;
    quotient = dividend / {32'd0, divisor};
    return (quotient > 64'h0000_0000_FFFF_FFFF) ? 32'hFFFF_FFFF : quotient[31:0];
  endfunction

  function automatic logic [15:0] square_root(input logic [31:0] value);
    logic [31:0] root = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      logic [31:0] trial;
      trial = root | (32'd1 << bit_index);
      if (64'(trial) * 64'(trial) <= 64'(value)) root = trial;
    end
    return root[15:0];
  endfunction

  function automatic logic [15:0] centroid(input logic [31:0] sum, input logic [31:0] charge);
    logic [31:0] magnitude;
    logic [31:0] quotient;
    magnitude = sum[31] ? 32'(-sum) : sum;
    quotient = divide({26'd0, magnitude, 6'd0}, charge);
    if (sum[31]) return (quotient >= 32768) ? 16'h8000 : 16'(-quotient[15:0]);
    return (quotient >= 32767) ? 16'h7FFF : quotient[15:0];
  endfunction

  // The 32 words that the readout sends for flash f, with its number.
  function automatic void expected_words(input int f, input int number, output logic [31:0] words [32]);
    logic [31:0] q;
    logic [31:0] p;
    logic [31:0] yy;
    logic [31:0] zz;
    logic [15:0] cy;
    logic [15:0] cz;
    logic [31:0] my;
    logic [31:0] mz;
    logic [31:0] vy;
    logic [31:0] vz;
    logic [31:0] square_y;
    logic [31:0] square_z;
    logic [767:0] packed_charges;
    bit singlet;
    q = 32'(sum_q[f]);
    p = 32'(sum_p[f]);
    yy = 32'(sum_yy[f] >>> 10);
    zz = 32'(sum_zz[f] >>> 10);
    singlet = (q != 0) && (64'(p) * 256 >= 64'(q) * 64'(cfg_singlet_fraction));
    words[0] = {16'(number), 1'b0, sum_saturated[f], channel_saturated[f], 1'b0, singlet, flash_beam[f], 10'(flash_length[f])};
    words[1] = {10'(count[f]), 22'(flash_start[f])};
    words[2] = q;
    words[3] = p;
    if (q == 0) begin
      words[4] = 0;
      words[5] = 0;
      words[6] = 0;
      words[7] = 1;
    end else begin
      cy = centroid(32'(sum_y[f]), q);
      cz = centroid(32'(sum_z[f]), q);
      my = divide({10'd0, yy, 22'd0}, q);
      mz = divide({10'd0, zz, 22'd0}, q);
      square_y = 32'($signed(cy) * $signed(cy));
      square_z = 32'($signed(cz) * $signed(cz));
      vy = (my > square_y) ? my - square_y : 0;
      vz = (mz > square_z) ? mz - square_z : 0;
      words[4] = {cy, cz};
      words[5] = {square_root(vy), square_root(vz)};
      words[6] = divide({p, 32'd0}, q);
      words[7] = 0;
    end
    packed_charges = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      packed_charges[channel * CHARGE_BITS +: CHARGE_BITS] = CHARGE_BITS'(vector[f][channel]);
    end
    for (int j = 0; j < 24; j++) words[8 + j] = packed_charges[32 * j +: 32];
  endfunction

  // PULSES
  function automatic logic [63:0] pulse_record(input int ts, input int channel, input int total, input int prompt,
                                               input logic [7:0] flags);
    return {22'(ts), 6'(channel), 14'(total), 14'(prompt), flags};
  endfunction

  function automatic void send_flagged(input int link, input int ts, input int channel, input int total, input int prompt,
                                       input int f, input logic [7:0] flags);
    link_record[link].push_back(pulse_record(ts, channel, total, prompt, flags));
    link_due[link].push_back(ts + LINK_LATENCY);
    add_to_flash(f, channel, total, prompt);
  endfunction

  function automatic void send(input int link, input int ts, input int channel, input int total, input int prompt, input int f);
    send_flagged(link, ts, channel, total, prompt, f, 8'd0);
  endfunction

  function automatic int isolated_length();
    return cfg_window + 3 + cfg_prewindow;
  endfunction

  // READOUT
  logic [31:0] record_words [MAX_FLASHES][32];
  int          record_first_edge [MAX_FLASHES];
  int          record_last_edge [MAX_FLASHES];
  int          record_first_rdo [MAX_FLASHES];
  int          records = 0;
  int          word_index = 0;
  int          rdo_count = 0;
  bit          rd_ready_want = 1;

  always @(negedge rdo_fwd_clk) begin
    rdo_count++;
    rd_ready = rd_ready_want;
    if (rst_n && rd_valid && rd_ready) begin
      if (records >= MAX_FLASHES) begin
        fail("more records than flashes");
      end else begin
        if (word_index == 0) begin
          record_first_edge[records] = ref_count + 2;
          record_first_rdo[records] = rdo_count;
        end
        record_words[records][word_index] = rd_data;
        if (rd_last != (word_index == 31)) fail($sformatf("rd_last %0d on word %0d", rd_last, word_index));
        if (word_index == 31) begin
          record_last_edge[records] = ref_count + 2;
          records++;
          word_index = 0;
        end else begin
          word_index++;
        end
      end
    end
  end

  // SINGLET PULSES
  int singlet_edges [$];
  bit singlet_before = 0;

  always @(negedge trig_clk) begin
    if (trig_singlet && !singlet_before) singlet_edges.push_back(ref_count - 1);
    singlet_before = trig_singlet;
  end

  // BEAM PULSES
  int beam_edges [$];
  bit beam_before = 0;

  always @(negedge trig_clk) begin
    if (trig_beam && !beam_before) beam_edges.push_back(ref_count);
    beam_before = trig_beam;
  end

  // RECORD CHECK
  int number_base = -1;

  task automatic check_record(input int r, input int f, input string label);
    logic [31:0] expected [32];
    int number;
    if (number_base < 0) number_base = int'(record_words[r][0][31:16]) - f;
    number = number_base + f;
    expected_words(f, number, expected);
    for (int j = 0; j < 32; j++) begin
      if (record_words[r][j] !== expected[j]) begin
        fail($sformatf("%s: record %0d word %0d is %08h, expected %08h", label, r, j, record_words[r][j], expected[j]));
      end
    end
  endtask

  // A record leaves the readout every 502 ticks at most, once its flash has been dumped.
  task automatic wait_records(input int wanted);
    int limit = now_tick() + 600 * (wanted - records) + 400;
    while (records < wanted && now_tick() < limit) @(negedge fe_smp_clk);
    if (records < wanted) fail($sformatf("%0d records read, %0d expected", records, wanted));
  endtask

  bit lost_expected = 0;                           // a pulse of some flash left the delay line before its slot opened
  int late_expected = 0;

  task automatic check_counters(input int fifo_drops, input int opened);
    read_status();
    if (image[378] !== lost_expected) fail($sformatf("pulse_lost %0d, expected %0d", image[378], lost_expected));
    if (image[379] !== 1'b0) fail("reserved frame bit 379 is set");
    if (image[275:260] != 16'(late_expected)) fail($sformatf("late_count %0d, expected %0d", image[275:260], late_expected));
    if (image[291:276] != 0) fail($sformatf("future_count %0d", image[291:276]));
    if (image[259:196] != 0) fail("ingest drops");
    if (image[323:308] != 0) fail($sformatf("suppressed_count %0d", image[323:308]));
    if (image[339:324] != 16'(fifo_drops)) fail($sformatf("fifo_drop_count %0d, expected %0d", image[339:324], fifo_drops));
    if (image[307:292] != 16'(opened)) fail($sformatf("flash_count %0d, expected %0d", image[307:292], opened));
    $display("status: late %0d, flashes %0d, fifo drops %0d, singlet %0d, pulse lost %0d", image[275:260],
             image[307:292], image[339:324], image[371:356], image[378]);
  endtask

  // DEFAULT CONFIGURATION
  task automatic default_config();
    cfg_open = 20;
    cfg_close = 1;
    cfg_split = 65535;
    cfg_beam = 65535;
    cfg_min_mult = 1;
    cfg_valley = 0;
    cfg_singlet_fraction = 64;
    cfg_window = 8;
    cfg_allowance = 32;
    cfg_shape = 4;
    cfg_prewindow = 8;
    cfg_late_window = 4;
    cfg_beam_enable = 0;
    cfg_singlet_enable = 0;
    for (int channel = 0; channel < 64; channel++) channel_enable[channel] = 1;
  endtask

  // BURST FLASHES
  // Every channel fires in tick ts, GROUP_CHANNELS a link, lowest channel first on each link. The
  // channels in early[] fire early_offset ticks ahead instead, inside the pre-window. The open
  // threshold is the whole charge, so the pulse merged last is the crossing pulse.
  int burst_total [64];

  function automatic void burst_charges();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      burst_total[channel] = 4 * (2 + (channel * 7 + seed) % 5);
    end
    burst_total[5] = 16000;
  endfunction

  function automatic int burst_threshold();
    int sum = 0;
    for (int channel = 0; channel < CHANNELS; channel++) sum += burst_total[channel] / 4;
    return sum;
  endfunction

  function automatic void burst(input int ts, input int f, input int early [$], input int early_offset);
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < GROUP_CHANNELS; j++) begin
        int channel = g * GROUP_CHANNELS + j;
        foreach (early[e]) begin
          if (early[e] == channel) send(g, ts - early_offset, channel, burst_total[channel], burst_total[channel] / 2, f);
        end
      end
      for (int j = 0; j < GROUP_CHANNELS; j++) begin
        int channel = g * GROUP_CHANNELS + j;
        bit moved = 0;
        foreach (early[e]) if (early[e] == channel) moved = 1;
        if (!moved) send(g, ts, channel, burst_total[channel], burst_total[channel] / 2, f);
      end
    end
  endfunction

  // At 48 channels and by the merge rules, the pulse in the pre-window enters the delay line
  // 63 cycles ahead of the crossing pulse in variant 1 and 64 in variant 4.
  task automatic run_bursts();
    int ts;
    int first;
    int f;
    int early [$];
    int stretch = 12;
    int expected_records = 0;
    int all_channels [$];
    burst_charges();
    cfg_open = burst_threshold();
    for (int channel = 0; channel < CHANNELS; channel++) all_channels.push_back(channel);
    setup_core(all_channels);
    ts = now_tick() + 40;
    for (int variant = 0; variant < 5; variant++) begin
      early = {};
      if (variant == 1) begin
        early.push_back(CHANNELS - 1);
      end else if (variant == 2) begin
        for (int g = 0; g < 4; g++) early.push_back(g * GROUP_CHANNELS + GROUP_CHANNELS - 1);
      end else if (variant == 3) begin
        early.push_back(CHANNELS - 2);
        early.push_back(CHANNELS - 1);
      end else if (variant == 4) begin
        early.push_back(3 * GROUP_CHANNELS - 1);
      end
      f = new_flash(ts - cfg_prewindow, isolated_length());
      burst(ts, f, early, cfg_prewindow);
      expected_records++;
      $display("burst %0d at tick %0d, %0d channels in the pre-window, open threshold %0d pe", f, ts, early.size(), cfg_open);
      ts = ts + 160;
      wait_tick(ts - 20);
    end

    // SUSTAINED RATE
    // Every channel fires every HIT_SPACING ticks, in step, for a stretch that forms one long
    // flash. Its first burst has the last channel of link 3 (odd seeds) or of link 2 in the
    // pre-window. A lone burst follows.
    first = ts;
    f = new_flash(first - cfg_prewindow, (stretch - 1) * HIT_SPACING + isolated_length());
    for (int b = 0; b < stretch; b++) begin
      ts = first + b * HIT_SPACING;
      early = {};
      if (b == 0) early.push_back(seed % 2 == 1 ? CHANNELS - 1 : 3 * GROUP_CHANNELS - 1);
      burst(ts, f, early, cfg_prewindow);
      wait_tick(ts + HIT_SPACING - 12);
    end
    $display("sustained flash %0d from tick %0d, %0d bursts", f, first, stretch);
    ts = ts + 160;
    wait_tick(ts - 20);
    f = new_flash(ts - cfg_prewindow, isolated_length());
    early = {};
    burst(ts, f, early, 0);
    $display("burst %0d at tick %0d after the sustained stretch", f, ts);
    expected_records += 2;

    wait_records(expected_records);
    for (int r = 0; r < records; r++) check_record(r, r, $sformatf("burst %0d", r));
    check_counters(0, expected_records);
  endtask

  // GEOMETRY BUBBLE IN A WORST FLASH
  // A ring access rewrites the geometry word of channel 0 while the merge works through the
  // burst, so its bubble lies between the pre-window pulse and the crossing pulse. With the last
  // channel of link 3 ahead the pulse enters the line 64 cycles ahead of the crossing pulse, and
  // with that of link 2 66 cycles ahead.
  task automatic run_bubble();
    int ts;
    int f;
    int early [$];
    int all_channels [$];
    logic [FRAME_BITS-1:0] frame;
    real load_time;
    burst_charges();
    cfg_open = burst_threshold();
    for (int channel = 0; channel < CHANNELS; channel++) all_channels.push_back(channel);
    setup_core(all_channels);
    frame = config_frame();
    frame[125:124] = 2'b01;
    frame[131:126] = 6'd0;
    frame[195:132] = geometry_word(0);
    for (int variant = 0; variant < 2; variant++) begin
      @(negedge fe_smp_clk);
      ts = now_tick() + 1400;
      load_time = $realtime + (ts + LINK_LATENCY + 12 - now_tick()) * 2.0 * ref_period;
      early = {};
      early.push_back(variant == 0 ? CHANNELS - 1 : 3 * GROUP_CHANNELS - 1);
      f = new_flash(ts - cfg_prewindow, isolated_length());
      burst(ts, f, early, cfg_prewindow);
      $display("burst %0d at tick %0d with a geometry access, channel %0d in the pre-window", f, ts, early[0]);
      while ($realtime < load_time - (FRAME_BITS + 1) * 50.0) @(negedge cfg_clk);
      ring_shift_load(frame);
      wait_tick(ts + 100);
      read_status();
      if (image[376]) fail("the geometry access was aborted");
    end
    wait_records(2);
    for (int r = 0; r < records; r++) check_record(r, r, $sformatf("burst %0d with a bubble", r));
    check_counters(0, 2);
  endtask

  // DRAIN THROUGH ONE QUEUE
  // Link 2 sends its channels over the pre-window, so that queue 2 holds older records and the
  // lowest-link rule empties queues 0 to 2 first. Queue 3 then drains its last records alone, one
  // a tick, and its last channel, the crossing pulse, is taken at age L + 28, 70 cycles after the
  // pre-window pulse of link 2. All pulses carry the beam-gate flag, so the beam pulse at the pad
  // gives the crossing pulse's merge lag against that of a lone pulse.
  function automatic int drain_offset(input int channel);
    int j = channel - 2 * GROUP_CHANNELS;
    if (j == 0) return 8;
    if (j == 3 || j == 8 || j == 10) return 3;
    if (j == 5 || j == 6 || j == 7) return 2;
    if (j == 1) return 1;
    return 0;
  endfunction

  localparam int DRAIN_TOTAL = 4 * 5;              // 5 pe on every channel

  task automatic run_drain();
    int ts [2];
    int lone;
    int f;
    int all_channels [$];
    int lag [3];
    logic [FRAME_BITS-1:0] frame;
    real load_time;
    cfg_allowance = 40;
    cfg_open = CHANNELS * DRAIN_TOTAL / 4;
    cfg_beam = cfg_open;
    cfg_beam_enable = 1;
    for (int channel = 0; channel < CHANNELS; channel++) all_channels.push_back(channel);
    setup_core(all_channels);
    frame = config_frame();
    frame[125:124] = 2'b01;
    frame[131:126] = 6'd0;
    frame[195:132] = geometry_word(0);

    // Lone pulse of the whole charge, for the beam latency without contention
    @(negedge fe_smp_clk);
    lone = now_tick() + 40;
    f = new_flash(lone - cfg_prewindow, isolated_length());
    flash_beam[f] = 1;
    send_flagged(0, lone, 0, CHANNELS * DRAIN_TOTAL, CHANNELS * DRAIN_TOTAL / 2, f, 8'h01);
    wait_tick(lone + 100);

    for (int variant = 0; variant < 2; variant++) begin
      @(negedge fe_smp_clk);
      ts[variant] = now_tick() + 1400;
      load_time = $realtime + (ts[variant] + LINK_LATENCY + 12 - now_tick()) * 2.0 * ref_period;
      f = new_flash(ts[variant] - cfg_prewindow, isolated_length());
      flash_beam[f] = 1;
      for (int g = 0; g < 4; g++) begin
        for (int offset = cfg_prewindow; offset >= 0; offset--) begin
          for (int j = 0; j < GROUP_CHANNELS; j++) begin
            int channel = g * GROUP_CHANNELS + j;
            if (drain_offset(channel) == offset) begin
              send_flagged(g, ts[variant] - offset, channel, DRAIN_TOTAL, DRAIN_TOTAL / 2, f, 8'h01);
            end
          end
        end
      end
      if (variant == 0) $display("drain flash %0d at tick %0d", f, ts[variant]);
      else $display("drain flash %0d at tick %0d with a geometry access", f, ts[variant]);
      if (variant == 1) begin
        while ($realtime < load_time - (FRAME_BITS + 1) * 50.0) @(negedge cfg_clk);
        ring_shift_load(frame);
      end
      wait_tick(ts[variant] + 100);
      read_status();
      if (image[376]) fail("the geometry access was aborted");
    end
    wait_records(3);
    for (int r = 0; r < records; r++) check_record(r, r, $sformatf("drain %0d", r));

    // Merge lag at the ports, from each beam pulse's distance to its crossing tick
    if (beam_edges.size() != 3) begin
      fail($sformatf("%0d beam pulses for 3 flashes", beam_edges.size()));
    end else begin
      lag[0] = beam_edges[0] - (sync_edge + 2 * lone);
      lag[1] = beam_edges[1] - (sync_edge + 2 * ts[0]);
      lag[2] = beam_edges[2] - (sync_edge + 2 * ts[1]);
      $display("beam pulse %0d ref edges after the lone pulse's tick", lag[0]);
      for (int variant = 0; variant < 2; variant++) begin
        int ticks = (lag[variant + 1] - lag[0]) / 2;
        $display("drain flash %0d: crossing pulse taken %0d ticks late, at age %0d, %0d cycles after the pre-window pulse",
                 variant + 1, ticks, LINK_LATENCY + 1 + ticks, 2 * (cfg_prewindow + ticks));
        if (variant == 0) $display("FIGURE drain_lag_ticks %0d", ticks);
        else $display("FIGURE drain_lag_ticks_bubble %0d", ticks);
      end
    end
    check_counters(0, 3);
  endtask

  // FORWARDED ADDS
  // Links 0 and 1 keep the merge busy while links 2 and 3 fill their head buffers, so each of
  // those links then gives its first two records on consecutive cycles. Those are two pulses of
  // one channel, which break the hit spacing on purpose.
  task automatic run_forward();
    int ts;
    int f;
    int pair_total [3][2];
    int used [$];
    pair_total[0] = '{12000, 12000};
    pair_total[1] = '{400, 900};
    pair_total[2] = '{16383, 4};
    cfg_open = 0;
    for (int j = 0; j < 6; j++) cfg_open += 2 * 8;
    cfg_open += 4;
    for (int j = 0; j < 6; j++) begin
      used.push_back(j);
      used.push_back(GROUP_CHANNELS + j);
    end
    for (int j = 0; j < 2; j++) begin
      used.push_back(2 * GROUP_CHANNELS + j);
      used.push_back(3 * GROUP_CHANNELS + j);
    end
    setup_core(used);
    ts = now_tick() + 40;
    for (int variant = 0; variant < 3; variant++) begin
      f = new_flash(ts - cfg_prewindow, isolated_length());
      for (int j = 0; j < 6; j++) begin
        send(0, ts, j, 4 * 8, 4 * 3, f);
        send(1, ts, GROUP_CHANNELS + j, 4 * 8, 4 * 3, f);
      end
      send(2, ts, 2 * GROUP_CHANNELS, pair_total[variant][0], pair_total[variant][0] / 4, f);
      send(2, ts, 2 * GROUP_CHANNELS, pair_total[variant][1], pair_total[variant][1] / 4, f);
      send(2, ts, 2 * GROUP_CHANNELS + 1, 4, 0, f);
      send(3, ts, 3 * GROUP_CHANNELS, pair_total[variant][1], pair_total[variant][1] / 2, f);
      send(3, ts, 3 * GROUP_CHANNELS, pair_total[variant][0], pair_total[variant][0] / 2, f);
      send(3, ts, 3 * GROUP_CHANNELS + 1, 4, 4, f);
      ts = ts + 160;
      wait_tick(ts - 20);
    end
    wait_records(3);
    for (int r = 0; r < records; r++) check_record(r, r, $sformatf("forwarded adds %0d", r));
    check_counters(0, 3);
  endtask

  // RECORD PERIOD
  // Small flashes come faster than the parameterizer takes them, so records leave back to back.
  localparam int RECORD_PERIOD_RDO = 251;          // readout cycles per flash
  localparam int EMPTY_RECORD_PERIOD_RDO = 46;     // readout cycles for a record with Q = 0

  task automatic run_period();
    int ts;
    int f;
    int disabled = GROUP_CHANNELS - 1;
    bit empty [MAX_FLASHES];
    int period;
    int used [$];
    channel_enable[disabled] = 0;
    used.push_back(disabled);
    for (int n = 0; n < 7; n++) for (int j = 0; j < 4; j++) used.push_back(j * GROUP_CHANNELS + n);
    setup_core(used);
    ts = now_tick() + 40;
    for (int n = 0; n < 7; n++) begin
      f = new_flash(ts - cfg_prewindow, isolated_length());
      empty[f] = (n == 3);
      if (empty[f]) begin
        send(0, ts, disabled, 4 * 20, 4 * 5, f);
      end else begin
        for (int j = 0; j < 4; j++) send(j, ts, j * GROUP_CHANNELS + n, 4 * 5, 4 * (n + 1) / 2, f);
      end
      ts = ts + 70;
      wait_tick(ts - 20);
    end
    wait_records(7);
    for (int r = 0; r < records; r++) check_record(r, r, $sformatf("period flash %0d", r));

    // The last words of two records that follow each other lie one period of the later one apart.
    for (int r = 1; r < records; r++) begin
      period = (record_last_edge[r] - record_last_edge[r - 1]) / 4;
      $display("record %0d: %0d readout cycles after record %0d, Q %0s0", r, period, r - 1, empty[r] ? "= " : "> ");
      if (record_last_edge[r] - record_last_edge[r - 1] != 4 * period) fail("record ends off the readout edges");
      if (period != (empty[r] ? EMPTY_RECORD_PERIOD_RDO : RECORD_PERIOD_RDO)) begin
        fail($sformatf("record %0d took %0d readout cycles", r, period));
      end
      if (empty[r]) $display("FIGURE record_period_empty_rdo %0d", period);
      else if (r == 1) $display("FIGURE record_period_rdo %0d", period);
    end
    check_counters(0, 7);
  endtask

  // FIFO RELEASE LEAD
  // The FIFO is kept full while the readout streams. At each record's end a test flash is dumped
  // near the release of its place, and a filler flash well after it, so exactly one of the two
  // takes the place. The writer's take cycle follows from the flash's singlet pulse.
  localparam int ROOM_LEAD_WRITTEN = 7;            // a dump taken this many ref cycles before the 32nd word is written
  localparam int ROOM_LEAD_DROPPED = 9;            // and one taken this many before is dropped

  task automatic small_flash(input int ts, input int f);
    for (int j = 0; j < 4; j++) send(0, ts, j, 4 * 5, 4 * 4, f);
  endtask

  function automatic int take_edge(input int singlet_edge);
    return singlet_edge - TAKE_AFTER_SINGLET + 2 * (cfg_late_window + 1);
  endfunction

  task automatic run_release();
    int ts;
    int f;
    int offset;
    int period;
    int next_end;
    int target;
    int fill = 20;
    int tests = 10;
    int test_flash [16];
    int filler_flash [16];
    int test_end [16];
    bit written [MAX_FLASHES];
    int number;
    int drops = 0;
    int last_written = -1;
    int first_dropped = 1000;
    int used [$];
    cfg_singlet_enable = 1;
    for (int j = 0; j < 4; j++) used.push_back(j);
    setup_core(used);
    rd_ready_want = 1;
    ts = now_tick() + 40;
    for (int n = 0; n < fill; n++) begin
      f = new_flash(ts - cfg_prewindow, isolated_length());
      small_flash(ts, f);
      if (n == 0) begin
        wait_tick(ts + 200);
        @(negedge fe_smp_clk);
        if (singlet_edges.size() == 0) begin
          fail("no singlet pulse");
          return;
        end
        offset = take_edge(singlet_edges[0]) - ((ts - now_tick()) * 2 + ref_count);
        ts = now_tick() + 2;
      end
      ts = ts + 60;
      wait_tick(ts - 20);
      if (n == fill - 1 && records < 2) n--;
    end

    // The readout now streams with a full FIFO, so record ends follow at the record period.
    period = record_last_edge[1] - record_last_edge[0];
    next_end = record_last_edge[1];
    @(negedge fe_smp_clk);
    while (next_end < ref_count + 400) next_end += period;
    for (int t = 0; t < tests; t++) begin
      @(negedge fe_smp_clk);
      target = next_end - (14 - t);
      ts = now_tick() + (target - offset - ref_count) / 2;
      test_flash[t] = new_flash(ts - cfg_prewindow, isolated_length());
      small_flash(ts, test_flash[t]);
      ts = ts + 150;
      filler_flash[t] = new_flash(ts - cfg_prewindow, isolated_length());
      small_flash(ts, filler_flash[t]);
      test_end[t] = next_end;
      next_end += period;
      wait_tick(ts + 10);
      while (next_end < ref_count + 400) next_end += period;
    end

    // Every written record leaves, and its flash number tells which flashes were dropped.
    rd_ready_want = 1;
    wait_tick(now_tick() + 200);
    while (!links_idle()) @(negedge fe_smp_clk);
    repeat (17 * 1004) @(posedge ref_clk);
    for (int i = 0; i < flashes; i++) written[i] = 0;
    for (int r = 0; r < records; r++) begin
      number = int'(record_words[r][0][31:16]);
      if (r == 0) number_base = number;
      if (number - number_base < 0 || number - number_base >= flashes) begin
        fail($sformatf("record %0d has flash number %0d", r, number));
      end else begin
        written[number - number_base] = 1;
        check_record(r, number - number_base, $sformatf("flash %0d", number - number_base));
      end
    end
    for (int i = 0; i < flashes; i++) if (!written[i]) drops++;
    if (singlet_edges.size() != flashes) fail($sformatf("%0d singlet pulses for %0d flashes", singlet_edges.size(), flashes));
    for (int t = 0; t < tests && singlet_edges.size() == flashes; t++) begin
      int lead;
      lead = test_end[t] - take_edge(singlet_edges[test_flash[t]]);
      $display("test %0d: dump taken %0d ref cycles before the 32nd word, %s, filler %s", t, lead,
               written[test_flash[t]] ? "written" : "dropped", written[filler_flash[t]] ? "written" : "dropped");
      if (written[test_flash[t]] == written[filler_flash[t]]) fail($sformatf("test %0d: the FIFO was not full", t));
      if (written[test_flash[t]] && lead > last_written) last_written = lead;
      if (!written[test_flash[t]] && lead < first_dropped) first_dropped = lead;
      if (lead <= ROOM_LEAD_WRITTEN && !written[test_flash[t]]) fail($sformatf("dump %0d cycles ahead dropped", lead));
      if (lead >= ROOM_LEAD_DROPPED && written[test_flash[t]]) fail($sformatf("dump %0d cycles ahead written", lead));
    end
    $display("FIGURE fifo_room_lead_written_max %0d", last_written);
    $display("FIGURE fifo_room_lead_dropped_min %0d", first_dropped);
    if (last_written < 0 || first_dropped == 1000) fail("the sweep did not cross the release");
    check_counters(drops, flashes);
  endtask

  // LOST PULSES
  // In each case the pre-window pulse f, channel 24 at c - 8, is taken at the merge more than
  // DELAY_CYCLES cycles ahead of the crossing pulse, channel 47 at c, because link 3 breaks one
  // of its obligations. f leaves the line before the flash's slot opens, is missing from the
  // record, and sets pulse_lost. The allowance and window keep every pulse of the cases in time.
  localparam int LOST_TOTAL = 4 * 5;               // 5 pe on every charged pulse
  localparam int LOST_CHANNEL = 2 * GROUP_CHANNELS;
  localparam int CROSSING_CHANNEL = CHANNELS - 1;

  task automatic lost_config();
    cfg_allowance = 80;
    cfg_window = 32;
    lost_expected = 1;
  endtask

  // Channels 36 to 46 fire every 2 ticks over the pre-window with no charge, 44 records ahead of the
  // crossing pulse on link 3. Their geometry words are disabled, so no record holds them. With odd_start
  // the flash starts on an odd tick: the lost pulse's timestamp then equals the start with its lowest bit
  // set, so a kept timestamp that is one off below the start reads as outside the flash.
  task automatic run_lost_spacing(input bit odd_start = 0);
    int ts;
    int f;
    int used [$];
    lost_config();
    for (int j = 0; j < GROUP_CHANNELS - 1; j++) channel_enable[3 * GROUP_CHANNELS + j] = 0;
    for (int channel = 0; channel < CHANNELS; channel++) used.push_back(channel);
    cfg_open = (2 * GROUP_CHANNELS + 2) * LOST_TOTAL / 4;
    setup_core(used);
    ts = now_tick() + 40;
    if (odd_start && (ts - cfg_prewindow) % 2 == 0) ts++;
    f = new_flash(ts - cfg_prewindow, isolated_length());
    send(2, ts - cfg_prewindow, LOST_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, -1);
    for (int channel = 0; channel < 2 * GROUP_CHANNELS; channel++) begin
      send(channel / GROUP_CHANNELS, ts, channel, LOST_TOTAL, LOST_TOTAL / 4, f);
    end
    for (int offset = cfg_prewindow; offset > 0; offset -= 2) begin
      for (int j = 0; j < GROUP_CHANNELS - 1; j++) send(3, ts - offset, 3 * GROUP_CHANNELS + j, 0, 0, -1);
    end
    send(3, ts, CROSSING_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, f);
    $display("spacing breach: flash %0d at tick %0d, %0d records ahead of the crossing pulse on link 3", f, ts,
             link_record[3].size() - 1);
    wait_records(1);
    check_record(0, 0, "spacing breach");
    check_counters(0, 1);
  endtask

  // Link 3 sends its channels of the flash, then two older pulses of every channel from before the
  // flash, then the crossing pulse. It never idles and keeps the spacing, but breaks the order.
  task automatic run_lost_order();
    int ts;
    int f;
    int used [$];
    lost_config();
    for (int channel = 0; channel < CHANNELS; channel++) used.push_back(channel);
    cfg_open = (GROUP_CHANNELS + 1) * LOST_TOTAL / 4;
    setup_core(used);
    ts = now_tick() + 80;
    f = new_flash(ts - cfg_prewindow, isolated_length());
    send(2, ts - cfg_prewindow, LOST_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, -1);
    for (int j = 0; j < GROUP_CHANNELS - 1; j++) send(3, ts, 3 * GROUP_CHANNELS + j, LOST_TOTAL, LOST_TOTAL / 4, f);
    for (int j = 0; j < GROUP_CHANNELS; j++) begin
      send(3, ts - 2 * RULE_SPACING - j, 3 * GROUP_CHANNELS + j, 0, 0, -1);
      send(3, ts - RULE_SPACING - j, 3 * GROUP_CHANNELS + j, 0, 0, -1);
    end
    send(3, ts, CROSSING_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, f);
    $display("order breach: flash %0d at tick %0d, %0d older records ahead of the crossing pulse on link 3", f, ts,
             2 * GROUP_CHANNELS);
    wait_records(1);
    check_record(0, 0, "order breach");
    check_counters(0, 1);
  endtask

  // Link 3 sends one record in three ticks while records wait, so the crossing pulse reaches the merge
  // at age L + 33 and the pre-window pulse leaves the line 4 cycles before the slot opens. Afterwards
  // the flag must survive captures and a ring reset, and clear at a core reset.
  task automatic run_lost_idle();
    int ts;
    int f;
    int used [$];
    lost_config();
    for (int channel = 0; channel < CHANNELS; channel++) used.push_back(channel);
    cfg_open = CHANNELS * LOST_TOTAL / 4;
    setup_core(used);
    link_gap[3] = 3;
    ts = now_tick() + 40;
    f = new_flash(ts - cfg_prewindow, isolated_length());
    send(2, ts - cfg_prewindow, LOST_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, -1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel != LOST_CHANNEL) send(channel / GROUP_CHANNELS, ts, channel, LOST_TOTAL, LOST_TOTAL / 2, f);
    end
    $display("idle link: flash %0d at tick %0d, link 3 sends one record in %0d ticks", f, ts, link_gap[3]);
    wait_records(1);
    check_record(0, 0, "idle link");
    check_counters(0, 1);
    link_gap[3] = 1;

    // STICKY FLAG
    read_status();
    if (!image[378]) fail("a capture cleared pulse_lost");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (16) @(negedge cfg_clk);
    wait_status();
    if (!image[378]) fail("a ring reset cleared pulse_lost in the core");
    @(negedge ref_clk);
    rst_n = 1'b0;
    repeat (16) @(negedge ref_clk);
    rst_n = 1'b1;
    wait_status();
    if (image[378]) fail("pulse_lost stayed set through a core reset");
    $display("pulse_lost kept through a capture and a ring reset, cleared by a core reset");
  endtask

  // Captures until the ring sees the core ready, then once more after a whole status transfer.
  task automatic wait_status();
    int tries = 0;
    do begin
      read_status();
      tries++;
    end while (!image[373] && tries < 40);
    if (tries >= 40) fail("the ring never saw the core ready");
    repeat (20) @(negedge cfg_clk);
    read_status();
  endtask

  // FULL RATE
  // Every channel keeps the spacing, the order and the latency. Channel 11, whose geometry word is
  // disabled, fires without charge ahead of each flash, so that a pulse leaves the line without a
  // slot shortly before each opening. The isolated flashes take the drain pattern of link 2, whose
  // pre-window pulse enters the line 70 cycles ahead of the crossing pulse. A stretch of one-tick
  // bursts every RULE_SPACING ticks then offers the highest rate that the spacing allows. Its
  // bursts are not drained through one queue, because a drained burst would still be in the merge
  // when the next one starts, and the sum would cross on a pulse of the next burst.
  localparam int QUIET_CHANNEL = GROUP_CHANNELS - 1;

  task automatic full_rate_burst(input int ts, input int quiet_lead, input bit drained, input int f);
    send(0, ts - quiet_lead, QUIET_CHANNEL, 0, 0, -1);
    for (int g = 0; g < 4; g++) begin
      for (int offset = cfg_prewindow; offset >= 0; offset--) begin
        for (int j = 0; j < GROUP_CHANNELS; j++) begin
          int channel = g * GROUP_CHANNELS + j;
          int channel_offset = drained ? drain_offset(channel) : 0;
          if (channel != QUIET_CHANNEL && channel_offset == offset) begin
            send(g, ts - offset, channel, DRAIN_TOTAL, DRAIN_TOTAL / 2, f);
          end
        end
      end
    end
  endtask

  task automatic run_full_rate();
    int ts;
    int first;
    int f;
    int stretch = 12;
    int period = RULE_SPACING;
    int lead [3];
    int used [$];
    lead = '{20, 24, 16};
    cfg_allowance = 40;
    cfg_open = (CHANNELS - 1) * DRAIN_TOTAL / 4;
    channel_enable[QUIET_CHANNEL] = 0;
    for (int channel = 0; channel < CHANNELS; channel++) used.push_back(channel);
    setup_core(used);
    ts = now_tick() + 40;
    for (int n = 0; n < 3; n++) begin
      f = new_flash(ts - cfg_prewindow, isolated_length());
      full_rate_burst(ts, lead[n], 1, f);
      $display("drain flash %0d at tick %0d, quiet pulse %0d ticks ahead", f, ts, lead[n]);
      ts = ts + 200;
      wait_tick(ts - 40);
    end
    first = ts;
    f = new_flash(first - cfg_prewindow, (stretch - 1) * period + isolated_length());
    for (int b = 0; b < stretch; b++) begin
      full_rate_burst(first + b * period, lead[0], 0, f);
      wait_tick(first + b * period + period - 12);
    end
    $display("sustained flash %0d from tick %0d, %0d bursts %0d ticks apart", f, first, stretch, period);
    wait_records(4);
    for (int r = 0; r < records; r++) check_record(r, r, $sformatf("full rate %0d", r));
    check_counters(0, 4);
  endtask

  // SPLIT AFTER A QUIET GAP
  // Flash A, four pulses of 20 pe in tick a, opens and its pulses keep the window sum up through a gap without
  // traffic, in which stream time follows the ticks and the shape sum of S = 8 falls to 0, so A's valley flag is set.
  // Four pulses in tick a + gap then make the split crossing: A ends at a + gap and B opens there with no pre-window.
  // The evaluation port holds A's last pulse through the gap, and its charge must not reach the shape sum at the
  // tick evaluations. The gap runs from T = a + 8 (now = a + D + 9) to well before A leaves the window sum at
  // now = a + W + D. Two gaps one tick apart put the last tick evaluation before B on two different shape entries.
  localparam int SHAPE_TOTAL = 4 * 20;             // 20 pe on every pulse

  task automatic run_shape_tick();
    int ts;
    int gap;
    int f;
    int used [$];
    cfg_window = 64;
    cfg_shape = 8;
    cfg_split = 15;
    cfg_valley = 128;
    for (int j = 0; j < 4; j++) used.push_back(j);
    setup_core(used);
    ts = now_tick() + 40;
    for (int n = 0; n < 2; n++) begin
      gap = 60 + n;
      f = new_flash(ts - cfg_prewindow, gap + cfg_prewindow);
      for (int j = 0; j < 4; j++) send(0, ts, j, SHAPE_TOTAL, SHAPE_TOTAL / 4, f);
      f = new_flash(ts + gap, isolated_length() - cfg_prewindow);
      for (int j = 0; j < 4; j++) send(0, ts + gap, j, SHAPE_TOTAL, SHAPE_TOTAL / 4, f);
      $display("flash %0d at tick %0d, split by flash %0d at tick %0d", f - 1, ts, f, ts + gap);
      ts = ts + gap + 200;
      wait_tick(ts - 20);
    end
    wait_records(4);
    for (int r = 0; r < records; r++) check_record(r, r, $sformatf("split flash %0d", r));
    check_counters(0, 4);
  endtask

  // LINK READY AROUND HISTOGRAM CLEARS
  // Each load changes W, so the core raises hist_clear for one cycle c and the histogram is busy in cycles c + 1
  // to c + 520. Ready after the sample edge that ends odd cycle o must be room and not busy, both as in cycle o.
  // The load's request toggle flips at the ring edge that accepts it. The core passes it through three
  // synchronizer stages and two more flops, acts in the cycle after the fifth reference edge, copies cfg at the
  // sixth, and raises hist_clear in the cycle that the sixth edge starts (ring chapter, Transfers).
  // The queues stay far from full in this run, so room is 1 throughout. Every link offers fillers from shortly
  // before each load, and at the clear a flash of three pulses a link, whose first pulse is offered at the first
  // edge after c and whose others wait through the clear. The flash is merged after the clear, so its record
  // holds every pulse, and late_count holds every filler.
  localparam int CLEAR_CYCLES = 520;
  localparam int CLEAR_PULSES = 3;                 // flash pulses a link
  localparam int CLEAR_TOTAL = 4 * 5;              // 5 pe on every flash pulse

  bit ready_watch = 0;
  int clears = 0;
  int clear_cycle [$];
  bit clear_odd [$];
  int last_clear = -1;
  bit busy_before = 0;                             // modelled busy in the previous cycle
  bit clear_load = 0;                              // the load being shifted changes W
  int clear_due = -1;                              // reference edge that starts the predicted clear cycle

  always @(posedge cfg_clk) begin
    if (ring_load && clear_load) begin
      clear_due = ref_count + 6;
      clear_load = 0;
    end
  end
  int ready_edges = 0;
  int ready_low_edges = 0;

  // The sample clock is high in each even cycle, so fe_smp_clk in the middle of a cycle gives its parity.
  always @(negedge ref_clk) begin
    bit odd;
    bit busy_now;
    int since;
    odd = !fe_smp_clk;
    busy_now = last_clear >= 0 && ref_count > last_clear && ref_count <= last_clear + CLEAR_CYCLES;
    since = ref_count - last_clear;
    if (ready_watch && !odd) begin
      for (int g = 0; g < 4; g++) begin
        if (pl_ready[g] !== !busy_before) begin
          fail($sformatf("pl%0d_ready %b after the sample edge that ends cycle c + %0d, hist_clear in c, expected %b", g,
                         pl_ready[g], since - 1, !busy_before));
        end
      end
      ready_edges++;
      if (busy_before) ready_low_edges++;
    end
    if (ready_watch && odd && last_clear >= 0 &&
        ((since >= 0 && since <= 2) || (since >= CLEAR_CYCLES - 1 && since <= CLEAR_CYCLES + 2))) begin
      for (int g = 0; g < 4; g++) begin
        if (pl_valid[g] !== 1'b1) fail($sformatf("link %0d offers nothing at the edge that ends cycle c + %0d", g, since));
      end
    end
    if (clear_due >= 0 && ref_count == clear_due) begin
      clear_due = -1;
      last_clear = ref_count;
      if (ready_watch) begin
        clear_cycle.push_back(ref_count);
        clear_odd.push_back(odd);
        clears++;
      end
    end
    busy_before = busy_now;
  end

  // Stretches the ring clock once so that a ring_shift_load started now loads at the given fraction of a sample
  // period after a sample edge.
  task automatic ring_phase(input real fraction);
    realtime sample_edge;
    realtime sample_period;
    realtime load_edge;
    realtime offset;
    @(posedge fe_smp_clk);
    sample_edge = $realtime;
    @(posedge fe_smp_clk);
    sample_period = $realtime - sample_edge;
    @(negedge cfg_clk);
    load_edge = $realtime + 50.0 + FRAME_BITS * 50.0 + 25.0;
    offset = load_edge - sample_edge;
    offset = offset - sample_period * $floor(offset / sample_period);
    offset = fraction * sample_period - offset;
    if (offset < 0) offset = offset + sample_period;
    cfg_stretch = offset;
  endtask

  task automatic run_clear_odd();
    int used [$];
    int ts;
    int f;
    int c;
    int seen_odd = 0;
    int seen_even = 0;
    int limit;
    cfg_allowance = 400;
    cfg_open = 4 * CLEAR_PULSES * CLEAR_TOTAL / 4;
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < CLEAR_PULSES; j++) used.push_back(g * GROUP_CHANNELS + j);
      used.push_back(g * GROUP_CHANNELS + GROUP_CHANNELS - 1);
      channel_enable[g * GROUP_CHANNELS + GROUP_CHANNELS - 1] = 0;
    end
    setup_core(used);
    ready_watch = 1;

    for (int n = 0; n < 4 && (seen_odd == 0 || seen_even == 0); n++) begin
      // The core's first synchronizer stage takes a load at the first reference edge after it, so loads a quarter
      // and three quarters of a sample period after a sample edge reach it on edges of opposite parity.
      ring_phase(n % 2 == 0 ? 0.25 : 0.75);
      cfg_window = (cfg_window == 8) ? 9 : 8;
      fork
        begin
          clear_load = 1;
          ring_shift_load(config_frame());
        end
        begin
          repeat (FRAME_BITS - 6) @(negedge cfg_clk);
          link_filling = 1;
        end
      join
      limit = ref_count + 400;
      wait (clears > n || ref_count > limit);
      link_filling = 0;
      if (clears <= n) begin
        fail($sformatf("no hist_clear after load %0d, which changed W", n));
        break;
      end

      // FLASH THROUGH THE CLEAR
      c = clear_cycle[n];
      ts = next_edge - LINK_LATENCY;
      f = new_flash(ts - cfg_prewindow, isolated_length());
      for (int g = 0; g < 4; g++) begin
        for (int j = 0; j < CLEAR_PULSES; j++) send(g, ts, g * GROUP_CHANNELS + j, CLEAR_TOTAL, CLEAR_TOTAL / 4, f);
      end
      if (clear_odd[n]) seen_odd++;
      else seen_even++;
      $display("load %0d: W %0d, hist_clear in %0s cycle %0d, flash %0d at tick %0d", n, cfg_window,
               clear_odd[n] ? "odd" : "even", c, f, ts);
      while (ref_count < c + CLEAR_CYCLES + 40) @(posedge ref_clk);
    end
    if (seen_odd == 0 || seen_even == 0) fail($sformatf("%0d clears in odd cycles and %0d in even ones", seen_odd, seen_even));

    while (!links_idle()) @(negedge fe_smp_clk);
    wait_records(flashes);
    for (int r = 0; r < records; r++) check_record(r, r, $sformatf("flash through clear %0d", r));
    if (ready_low_edges != clears * CLEAR_CYCLES / 2) begin
      fail($sformatf("ready expected low at %0d edges for %0d clears", ready_low_edges, clears));
    end
    $display("ready checked at %0d sample edges, %0d of them inside a clear; %0d fillers", ready_edges, ready_low_edges,
             fillers);
    late_expected = fillers;
    check_counters(0, flashes);
  endtask

  // MAIN
  initial begin
    default_config();
    power_up();
    wait (time_known);
    case (test_name)
      "burst": run_bursts();
      "bubble": run_bubble();
      "drain": run_drain();
      "forward": run_forward();
      "period": run_period();
      "release": run_release();
      "lost_spacing": run_lost_spacing();
      "lost_odd_start": run_lost_spacing(1);
      "lost_order": run_lost_order();
      "lost_idle": run_lost_idle();
      "full_rate": run_full_rate();
      "shape_tick": run_shape_tick();
      "clear_odd": run_clear_odd();
      default: fail("unknown test");
    endcase
    if (word_index != 0) fail("a record was cut");
    $display("%0d records, %0d flashes, %0d errors", records, flashes, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
