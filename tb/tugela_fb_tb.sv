// Self-checking top-level testbench of the flash builder.
`timescale 1ns/1ps

module tugela_fb_tb;
  import tugela_pkg::*;
  import tugela_model_pkg::*;

  // RUN SETTINGS
  real   period_ns;
  real   cfg_period_ns;
  real   cfg_phase_ns;
  string test_list;
  int    seed;
  bit    failed;
  bit    verbose;

  // PORTS
  logic        ref_clk;
  logic        rst_n;
  logic [3:0]  link_valid;
  logic [63:0] link_data [4];
  logic        pl0_ready;
  logic        pl1_ready;
  logic        pl2_ready;
  logic        pl3_ready;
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
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        ring_in;
  logic        ring_load;
  logic        ring_capture;
  logic        ring_out;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  tugela_fb dut (
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .pl0_valid    (link_valid[0]),
    .pl0_data     (link_data[0]),
    .pl0_ready    (pl0_ready),
    .pl1_valid    (link_valid[1]),
    .pl1_data     (link_data[1]),
    .pl1_ready    (pl1_ready),
    .pl2_valid    (link_valid[2]),
    .pl2_data     (link_data[2]),
    .pl2_ready    (pl2_ready),
    .pl3_valid    (link_valid[3]),
    .pl3_data     (link_data[3]),
    .pl3_ready    (pl3_ready),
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // FAILURE REPORTING
  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0t)", reason, $time);
      $error("%s", reason);
    end
  endtask

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // CLOCKS
  bit clocks_started;

  initial begin
    ref_clk = 1'b0;
    wait (clocks_started);
    forever begin
      #(period_ns / 2.0) ref_clk = 1'b1;
      #(period_ns / 2.0) ref_clk = 1'b0;
    end
  end

  // The ring clock starts at a non-integer offset so that its edges walk across the reference phases.
  initial begin
    cfg_clk = 1'b0;
    wait (clocks_started);
    #(cfg_phase_ns);
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  // EXPORTED CLOCK EDGES
  longint smp_edges;
  longint rdo_edges;

  always @(posedge fe_smp_clk) smp_edges++;
  always @(posedge rdo_fwd_clk) rdo_edges++;

  // EXPORTED CLOCK PULSE WIDTHS
  // Every high phase must be exactly its nominal length, so a divider cut short by reset shows as a runt.
  realtime fe_rise;
  realtime trig_rise;
  realtime rdo_rise;
  realtime fe_fall;
  bit      width_check;

  task automatic check_width(string name, realtime rise, real nominal);
    realtime high;
    high = $realtime - rise;
    if (width_check && (high < nominal - 0.01 || high > nominal + 0.01))
      fail($sformatf("%s high for %0.3f ns, nominal %0.3f ns", name, high, nominal));
  endtask

  always @(posedge fe_smp_clk) begin
    if (width_check && $realtime - fe_fall < period_ns - 0.01)
      fail($sformatf("fe_smp_clk low for %0.3f ns", $realtime - fe_fall));
    fe_rise = $realtime;
  end
  always @(negedge fe_smp_clk) begin
    check_width("fe_smp_clk", fe_rise, period_ns);
    fe_fall = $realtime;
  end
  always @(posedge trig_clk) trig_rise = $realtime;
  always @(negedge trig_clk) check_width("trig_clk", trig_rise, period_ns);
  always @(posedge rdo_fwd_clk) rdo_rise = $realtime;
  always @(negedge rdo_fwd_clk) check_width("rdo_fwd_clk", rdo_rise, 2.0 * period_ns);

  // MODEL AND WHAT THE BLOCK MUST HOLD
  tugela_model model;
  config_t     shadow;             // the ring's shadow as the bench loaded it
  bit          shadow_loaded;
  config_t     core_config;        // the core's configuration
  logic [63:0] geometry [64];      // the geometry SRAM
  bit          geometry_known [64];
  bit          model_running;
  bit          exact;              // trigger edges compared exactly
  int          trigger_slack;      // sample edges of slack when not exact

  // FRONT-END
  // Each link sends its queued pulses in order, one per sample cycle, once the front-end's tick reaches the
  // pulse's release tick. The tick restarts with pl_sync as the timestamp rule of the ingest chapter says, so a
  // pulse released at tick r is captured at the sample edge whose now is r + 1.
  typedef struct {
    pulse_t pulse;
    longint release_tick;
  } send_t;

  send_t      send_queue [4][$];
  longint     fe_tick;             // now of the current sample cycle, as the front-end counts it
  bit         fe_synced;
  bit         offer_in_reset;      // offer a word while the core is in reset, which no link may take
  logic [3:0] ready_sample;
  logic [3:0] ready_now;
  longint     last_smp_edge;
  int         offer_percent;
  bit         ready_in_reset_seen;
  bit         hold_seen;           // every link not ready with nothing queued, a clear
  logic [3:0] alone_not_ready;     // one link not ready while the other three are
  longint     hold_cycles;
  longint     hold_longest;
  bit         first_ready_after_reset;
  longint     first_capture_edge;

  assign ready_now = {pl3_ready, pl2_ready, pl1_ready, pl0_ready};

  function automatic pulse_t make_pulse(longint ts, int channel, int total, int prompt, logic [7:0] flags);
    pulse_t pulse;
    pulse.ts = ts[21:0];
    pulse.channel = channel[5:0];
    pulse.total = total[13:0];
    pulse.prompt = prompt[13:0];
    pulse.flags = flags;
    return pulse;
  endfunction

  // A pulse with front-end latency L ticks reaches the link input register at age L
  function automatic void fe_send(pulse_t pulse, int latency);
    fe_send_link(pulse.channel / GROUP_CHANNELS, pulse, latency);
  endfunction

  function automatic void fe_send_link(int link, pulse_t pulse, int latency);
    send_t item;
    item.pulse = pulse;
    item.release_tick = longint'(pulse.ts) + latency - 1;
    if (item.release_tick < fe_tick) item.release_tick = fe_tick;
    send_queue[link].push_back(item);
  endfunction

  function automatic int fe_pending();
    int total;
    total = 0;
    for (int g = 0; g < 4; g++) total += send_queue[g].size();
    return total;
  endfunction

  // TRIGGER MONITOR
  longint beam_edges [$];
  longint singlet_edges [$];
  longint beam_edges_last;
  longint beam_matched [$];
  logic   beam_level_last;
  logic   singlet_level_last;
  int     beam_seen;
  int     singlet_seen;
  int     latency_max;
  int     latency_count;
  bit     latency_check;           // every beam trigger must be free of contention

  // READOUT SINK
  typedef logic [1023:0] record_bits_t;
  record_bits_t received [$];
  record_bits_t assembling;
  int           word_count;
  int           records_seen;
  logic         rd_valid_sample;
  logic         rd_last_sample;
  logic [31:0]  rd_data_sample;
  logic         rd_valid_held;
  logic [31:0]  rd_data_held;
  logic         rd_last_held;
  longint       last_rdo_edge;
  int           rd_ready_percent;
  bit           rd_hold_off;

  // RESET STATE SEEN BY THE MONITORS
  bit core_in_reset;
  bit monitors_on;

  // With release_lead at 0 or more, the model frees the next place that many reference cycles before the
  // expected last word of the next record, which comes release_period reference cycles after this one.
  int     release_lead;
  longint release_period;
  longint receipt_cycles [$];

  // RECORD CHECK
  // Records leave in the order the accumulator writes them, which the model predicts, so each received record
  // is matched with the next expected one and consumed once.
  task automatic check_record(record_bits_t bits);
    logic [31:0] expected_record [32];
    logic [31:0] expected [32];
    record_t     entry;
    records_seen++;
    if (model.records.size() == 0) begin
      fail($sformatf("record %0d arrived (flash %0d) without a flash in the model", records_seen, bits[31:16]));
      return;
    end
    entry = model.records.pop_front();
    for (int j = 0; j < 32; j++) expected_record[j] = entry.words[32*j +: 32];
    model.readout_words(expected_record, expected);
    for (int j = 0; j < 32; j++) begin
      if (bits[32*j +: 32] !== expected[j]) begin
        fail($sformatf("record of flash %0d word %0d is %h, model %h", entry.number, j, bits[32*j +: 32], expected[j]));
        return;
      end
    end
    model.record_released();
    if (release_lead >= 0 && model.fifo_used >= 2) model.release_cycles.push_back(model.cycle + release_period - release_lead);
    receipt_cycles.push_back(model.cycle);
  endtask

  // TRIGGER CHECK
  // Each expected trigger is consumed by exactly one pad pulse, so a pulse can never answer two flashes.
  task automatic check_triggers();
    while (beam_edges.size() > 0 && model.beam_triggers.size() > 0) begin
      longint   seen;
      trigger_t expected;
      int       latency;
      seen = beam_edges.pop_front();
      expected = model.beam_triggers.pop_front();
      beam_seen++;
      beam_matched.push_back(seen);
      if (exact && seen != expected.sample_edge)
        fail($sformatf("beam trigger of flash %0d at sample edge %0d, model %0d", expected.number, seen, expected.sample_edge));
      if (!exact && (seen > expected.sample_edge + trigger_slack || seen + trigger_slack < expected.sample_edge))
        fail($sformatf("beam trigger of flash %0d at sample edge %0d, model %0d", expected.number, seen, expected.sample_edge));
      if (expected.capture_edge >= 0) begin
        latency = int'(seen - expected.capture_edge);
        if (latency_check) begin
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          if (latency > 11) fail($sformatf("beam latency %0d sample cycles for flash %0d", latency, expected.number));
        end
      end
    end
    while (singlet_edges.size() > 0 && model.singlet_triggers.size() > 0) begin
      longint   seen;
      trigger_t expected;
      seen = singlet_edges.pop_front();
      expected = model.singlet_triggers.pop_front();
      singlet_seen++;
      if (exact && seen != expected.sample_edge)
        fail($sformatf("singlet trigger of flash %0d at sample edge %0d, model %0d", expected.number, seen, expected.sample_edge));
      if (!exact && (seen > expected.sample_edge + trigger_slack || seen + trigger_slack < expected.sample_edge))
        fail($sformatf("singlet trigger of flash %0d at sample edge %0d, model %0d", expected.number, seen, expected.sample_edge));
    end
    if (beam_edges.size() > 0 && beam_edges[0] + trigger_slack + 1 < smp_edges)
      fail($sformatf("beam trigger at sample edge %0d that no flash of the model fires", beam_edges[0]));
    if (singlet_edges.size() > 0 && singlet_edges[0] + trigger_slack + 1 < smp_edges)
      fail($sformatf("singlet trigger at sample edge %0d that no flash of the model fires", singlet_edges[0]));
    if (model.beam_triggers.size() > 0 && model.beam_triggers[0].sample_edge + trigger_slack + 1 < smp_edges)
      fail($sformatf("beam trigger of flash %0d missing", model.beam_triggers[0].number));
    if (model.singlet_triggers.size() > 0 && model.singlet_triggers[0].sample_edge + trigger_slack + 1 < smp_edges)
      fail($sformatf("singlet trigger of flash %0d missing", model.singlet_triggers[0].number));
  endtask

  // PER-CYCLE MONITORS
  // Every output is sampled at the falling reference edge, half a cycle away from any edge that moves it.
  // A transfer is counted for the rising edge that lies between the sample and the next falling edge.
  always @(negedge ref_clk) begin
    bit     new_smp;
    bit     new_rdo;
    bit     captured [4];
    pulse_t data [4];
    new_smp = smp_edges != last_smp_edge;
    new_rdo = rdo_edges != last_rdo_edge;
    last_smp_edge = smp_edges;
    last_rdo_edge = rdo_edges;
    for (int g = 0; g < 4; g++) begin
      captured[g] = 1'b0;
      data[g] = '0;
    end

    // pl_sync marks the sample cycle in which now is 0
    if (new_smp) begin
      fe_tick++;
      if (pl_sync === 1'b1) begin
        fe_tick = 0;
        fe_synced = 1'b1;
      end
    end

    // LINK TRANSFERS AT THE SAMPLE EDGE JUST PASSED
    if (new_smp) begin
      for (int g = 0; g < 4; g++) begin
        if (link_valid[g] && ready_sample[g] === 1'b1) begin
          if (core_in_reset || !fe_synced || send_queue[g].size() == 0) fail($sformatf("link %0d took a word in reset", g));
          else begin
            send_t    item;
            item = send_queue[g].pop_front();
            captured[g] = 1'b1;
            data[g] = item.pulse;
            if (first_capture_edge < 0) first_capture_edge = smp_edges;
            if (verbose) note($sformatf("link %0d took ts %0d channel %0d total %0d at edge %0d now %0d", g,
                                        item.pulse.ts, item.pulse.channel, item.pulse.total, smp_edges, fe_tick));
          end
        end
      end
    end

    // TRIGGER LEVELS OF THE SAMPLE CYCLE THAT BEGAN AT THAT EDGE
    if (new_smp && monitors_on) begin
      if (trig_beam !== 1'b0 && trig_beam !== 1'b1) fail("trig_beam unknown after reset");
      if (trig_singlet !== 1'b0 && trig_singlet !== 1'b1) fail("trig_singlet unknown after reset");
      if (trig_beam === 1'b1) begin
        if (beam_level_last) fail("trig_beam high for two sample cycles in a row");
        beam_edges.push_back(smp_edges);
        beam_edges_last = smp_edges;
        if (verbose) note($sformatf("trig_beam at edge %0d", smp_edges));
      end
      if (trig_singlet === 1'b1) begin
        if (singlet_level_last) fail("trig_singlet high for two sample cycles in a row");
        singlet_edges.push_back(smp_edges);
      end
      beam_level_last = trig_beam === 1'b1;
      singlet_level_last = trig_singlet === 1'b1;
    end
    if (monitors_on && core_in_reset && (trig_beam === 1'b1 || trig_singlet === 1'b1))
      fail("trigger high while the core is in reset");

    // MODEL
    if (model_running) begin
      model.step(new_smp, fe_synced ? fe_tick[21:0] : 22'd0, smp_edges, captured, data);
      check_triggers();
    end

    // NEXT LINK WORDS
    if (new_smp || core_in_reset) begin
      for (int g = 0; g < 4; g++) begin
        bit offer;
        offer = fe_synced && !core_in_reset && send_queue[g].size() > 0 && send_queue[g][0].release_tick <= fe_tick;
        if (offer && offer_percent < 100 && $urandom_range(99) >= offer_percent) offer = 1'b0;
        if (core_in_reset && offer_in_reset) begin
          link_valid[g] = 1'b1;
          link_data[g] = {$urandom, $urandom};
        end
        else begin
          link_valid[g] = offer;
          if (offer) link_data[g] = 64'(send_queue[g][0].pulse);
        end
      end
    end

    // READY SAMPLE FOR THE NEXT EDGE
    if (verbose && ready_now !== ready_sample) note($sformatf("ready %b", ready_now));
    ready_sample = ready_now;
    if (monitors_on && core_in_reset && ready_now !== 4'b0000) ready_in_reset_seen = 1'b1;
    for (int g = 0; g < 4; g++) begin
      logic [3:0] pattern;
      pattern = 4'b1111;
      pattern[g] = 1'b0;
      if (!core_in_reset && ready_now === pattern) alone_not_ready[g] = 1'b1;
    end
    if (model_running && !first_ready_after_reset && ready_now !== 4'b0000) begin
      first_ready_after_reset = 1'b1;
      model.busy_until = model.cycle;
    end
    if (!core_in_reset && ready_now === 4'b0000) begin
      hold_cycles++;
      if (hold_cycles > hold_longest) hold_longest = hold_cycles;
      if (hold_cycles == 4 && first_ready_after_reset && model_running && !hold_seen) begin
        hold_seen = 1'b1;
        model.start_clear();
        model.clear_start = model.cycle - 4;
        model.busy_until = model.cycle + 516;
      end
    end
    else hold_cycles = 0;

    // READOUT TRANSFER AT THE READOUT EDGE JUST PASSED
    // Words count only once the reset has acted, since a random start state may show anything before.
    if (new_rdo && monitors_on) begin
      if (rd_valid_sample === 1'b1 && rd_ready) begin
        assembling[32*word_count +: 32] = rd_data_sample;
        word_count++;
        if (rd_last_sample !== (word_count == 32)) fail($sformatf("rd_last wrong on word %0d", word_count - 1));
        if (word_count == 32) begin
          received.push_back(assembling);
          check_record(assembling);
          word_count = 0;
        end
      end
      if (monitors_on && rd_valid_held && !rd_ready && !core_in_reset) begin
        if (rd_valid !== 1'b1 || rd_data !== rd_data_held || rd_last !== rd_last_held)
          fail("readout word changed while stalled");
      end
      rd_valid_held = rd_valid === 1'b1;
      rd_data_held = rd_data;
      rd_last_held = rd_last;
      rd_ready = !rd_hold_off && ($urandom_range(99) < rd_ready_percent);
    end
    rd_valid_sample = rd_valid;
    rd_last_sample = rd_last;
    rd_data_sample = rd_data;
    if (monitors_on && core_in_reset && rd_valid !== 1'b0) fail("rd_valid not low while the core is in reset");
  end

  // RING DRIVER
  // Inputs change at the falling edge of cfg_clk and ring_out is read there too, half a ring cycle from the
  // rising edge that moves it.
  typedef logic [379:0] frame_t;

  frame_t      image;               // last captured image
  logic [63:0] read_data;           // geometry data of the image, from the last completed read

  localparam int FLAG_BUSY = 372;
  localparam int FLAG_CORE_READY = 373;
  localparam int FLAG_REJECTED = 374;
  localparam int FLAG_LOAD_LOST = 375;
  localparam int FLAG_ABORTED = 376;
  localparam int FLAG_LOADED = 377;

  task automatic ring_edge_now(bit data_in, bit load, bit capture);
    @(negedge cfg_clk);
    ring_in = data_in;
    ring_load = load;
    ring_capture = capture;
    @(posedge cfg_clk);
  endtask

  // One process drives the ring, so the shift loops exist once; the tests post requests to it.
  typedef enum int {RING_EDGE, RING_IDLE, RING_EXCHANGE} ring_operation_t;

  ring_operation_t ring_operation;
  frame_t          ring_frame;
  int              ring_count;
  bit [2:0]        ring_inputs;
  bit              ring_request;

  initial begin
    ring_request = 1'b0;
    forever begin
      wait (ring_request);
      case (ring_operation)
        RING_EDGE: begin
          ring_edge_now(ring_inputs[0], ring_inputs[1], ring_inputs[2]);
          if (verbose && ring_inputs[1]) note($sformatf("ring load edge, tick %0d, %0d words waiting at the links", fe_tick, fe_pending()));
        end
        RING_IDLE: begin
          repeat (ring_count) ring_edge_now(1'b0, 1'b0, 1'b0);
        end
        default: begin
          // capture, then shift the whole frame in while the image comes out
          ring_edge_now(1'b0, 1'b0, 1'b1);
          for (int k = 0; k < 380; k++) begin
            @(negedge cfg_clk);
            image[k] = ring_out;
            ring_in = ring_frame[k];
            ring_load = 1'b0;
            ring_capture = 1'b0;
            @(posedge cfg_clk);
          end
        end
      endcase
      ring_request = 1'b0;
    end
  end

  task automatic ring_edge(bit data_in, bit load, bit capture);
    ring_operation = RING_EDGE;
    ring_inputs = {capture, load, data_in};
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic ring_idle(int cycles);
    ring_operation = RING_IDLE;
    ring_count = cycles;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic ring_exchange(frame_t frame_in);
    ring_operation = RING_EXCHANGE;
    ring_frame = frame_in;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  function automatic frame_t make_frame(config_t value, logic [1:0] command, int address, logic [63:0] word);
    frame_t frame;
    frame = '0;
    frame[123:0] = value;
    frame[125:124] = command;
    frame[131:126] = address[5:0];
    frame[195:132] = word;
    return frame;
  endfunction

  function automatic config_t apply_rules(config_t value);
    config_t result;
    result = value;
    if (int'(value.window) + int'(value.allowance) > 500) begin
      result.window = shadow.window;
      result.allowance = shadow.allowance;
    end
    return result;
  endfunction

  // Load a frame once the ring is not busy; the image of the capture before the load is in image
  task automatic ring_load_frame(frame_t frame);
    int tries;
    tries = 0;
    ring_exchange(frame);
    while (image[FLAG_BUSY] !== 1'b0 || image[FLAG_CORE_READY] !== 1'b1) begin
      tries++;
      if (tries > 20) begin
        fail("ring stays busy");
        return;
      end
      ring_idle(40);
      ring_exchange(frame);
    end
    ring_edge(1'b0, 1'b1, 1'b0);
    ring_idle(1);
  endtask

  // Configuration load; the core applies it within two ring cycles, the model at the same time
  task automatic load_config_now(config_t value);
    config_t applied;
    bit      clears;
    ring_load_frame(make_frame(value, 2'b00, 0, '0));
    applied = apply_rules(value);
    clears = applied.window != core_config.window || applied.allowance != core_config.allowance;
    shadow = applied;
    shadow_loaded = 1'b1;
    core_config = applied;
    hold_seen = !clears;
    ring_idle(12);
    model.cfg = applied;
  endtask

  task automatic geometry_write_now(int channel, logic [63:0] word);
    ring_load_frame(make_frame(shadow, 2'b01, channel, word));
    ring_idle(40);
    geometry[channel] = word;
    geometry_known[channel] = 1'b1;
    model.geometry[channel] = word;
  endtask

  // The bound is 2 ring cycles to the core, about 80 reference cycles (13 ring cycles) from geom_start through the
  // merge slot and the delay line to geom_done, and 10 ring cycles for busy to fall: 25, checked at 30.
  task automatic geometry_read_check_now(int channel);
    ring_load_frame(make_frame(shadow, 2'b10, channel, '0));
    ring_idle(29);
    ring_exchange(make_frame(shadow, 2'b00, 0, '0));
    if (image[FLAG_BUSY] !== 1'b0) fail($sformatf("geometry read of channel %0d still busy after 30 ring cycles", channel));
    else if (geometry_known[channel] && image[195:132] !== geometry[channel])
      fail($sformatf("geometry read of channel %0d gave %h, expected %h", channel, image[195:132], geometry[channel]));
    read_data = geometry[channel];
  endtask

  // A capture after 20 quiet ring cycles reads the counters exactly
  task automatic check_counters_now(string when);
    ring_idle(24);
    ring_exchange(make_frame(shadow, 2'b00, 0, '0));
    check_image_counters(when);
  endtask

  task automatic check_image_counters(string when);
    longint expected [11];
    string  names [11];
    names = '{"drops0", "drops1", "drops2", "drops3", "late", "future", "flashes", "suppressed", "fifo drops",
              "beam", "singlet"};
    expected = '{model.counters.drops[0], model.counters.drops[1], model.counters.drops[2], model.counters.drops[3],
                 model.counters.late, model.counters.future, model.counters.flashes, model.counters.suppressed,
                 model.counters.fifo_drops, model.counters.beams, model.counters.singlets};
    for (int i = 0; i < 11; i++) begin
      if (image[196 + 16*i +: 16] !== 16'(expected[i]))
        fail($sformatf("%s: counter %s is %0d, model %0d", when, names[i], image[196 + 16*i +: 16], expected[i]));
    end
    if (image[123:0] !== (shadow_loaded ? shadow : tugela_model::reset_config()))
      fail($sformatf("%s: configuration readback differs from the shadow", when));
    if (image[FLAG_LOADED] !== shadow_loaded) fail($sformatf("%s: config_loaded flag wrong", when));
  endtask

  // RESETS
  // Both resets assert a quarter reference cycle after a rising edge, plus a chosen offset in picoseconds.
  task automatic core_reset_begin(int offset_ps);
    @(posedge ref_clk);
    #(period_ns / 4.0 + offset_ps / 1000.0);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    model_running = 1'b0;
    fe_synced = 1'b0;
    for (int g = 0; g < 4; g++) send_queue[g].delete();
    word_count = 0;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    beam_edges.delete();
    singlet_edges.delete();
    beam_level_last = 1'b0;
    singlet_level_last = 1'b0;
    model.reset();
    model.cfg = shadow_loaded ? shadow : tugela_model::reset_config();
    core_config = model.cfg;
    for (int i = 0; i < 64; i++) model.geometry[i] = geometry[i];
    first_ready_after_reset = 1'b0;
    hold_seen = 1'b1;
    model_running = 1'b1;
  endtask

  task automatic core_reset(int cycles, int offset_ps);
    core_reset_begin(offset_ps);
    repeat (cycles) @(posedge ref_clk);
    #(period_ns / 4.0);
    core_reset_end();
  endtask

  task automatic ring_reset(int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    shadow = tugela_model::reset_config();
    shadow_loaded = 1'b0;
    read_data = '0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Waits until the links take words again after a reset or clear
  task automatic wait_links_ready_now();
    int waited;
    waited = 0;
    while (ready_sample !== 4'b1111 || !fe_synced) begin
      @(posedge ref_clk);
      waited++;
      if (waited > 4000) begin
        fail("links not ready 4,000 cycles after a reset");
        return;
      end
    end
  endtask

  task automatic wait_ticks(int ticks);
    longint target;
    target = fe_tick + ticks;
    while (fe_tick < target) @(posedge ref_clk);
  endtask

  // Waits until everything sent has become records and triggers, or the time is up
  task automatic drain_now(int max_ticks);
    int ticks;
    ticks = 0;
    while (fe_pending() > 0 || !model.quiet() || model.records.size() > 0 || word_count != 0 ||
           beam_edges.size() > 0 || singlet_edges.size() > 0 ||
           model.beam_triggers.size() > 0 || model.singlet_triggers.size() > 0) begin
      wait_ticks(1);
      ticks++;
      if (ticks > max_ticks) begin
        if (verbose) begin
          ring_exchange(make_frame(shadow, 2'b00, 0, '0));
          for (int i = 0; i < 11; i++) note($sformatf("status counter %0d: %0d", i, image[196 + 16*i +: 16]));
          note($sformatf("flags %b readback %h", image[379:372], image[123:0]));
        end
        fail($sformatf("not drained after %0d ticks: %0d to send, %0d records expected, %0d words of a record, model %0s",
                       max_ticks, fe_pending(), model.records.size(), word_count, model.quiet() ? "quiet" : "busy"));
        return;
      end
    end
    wait_ticks(4);
  endtask


  // HELPER PROCESS
  // The longer steps run in one process of their own, so that each exists once in the compiled bench; the
  // tests post a request and wait for it.
  typedef enum int {HELP_LOAD, HELP_GEOMETRY_WRITE, HELP_GEOMETRY_READ, HELP_COUNTERS, HELP_DRAIN,
                    HELP_READY} help_operation_t;

  help_operation_t help_operation;
  config_t         help_config;
  int              help_number;
  logic [63:0]     help_word;
  string           help_text;
  bit              help_request;

  initial begin
    help_request = 1'b0;
    forever begin
      wait (help_request);
      case (help_operation)
        HELP_LOAD:           load_config_now(help_config);
        HELP_GEOMETRY_WRITE: geometry_write_now(help_number, help_word);
        HELP_GEOMETRY_READ:  geometry_read_check_now(help_number);
        HELP_COUNTERS:       check_counters_now(help_text);
        HELP_DRAIN:          drain_now(help_number);
        default:             wait_links_ready_now();
      endcase
      help_request = 1'b0;
    end
  end

  task automatic help(help_operation_t operation);
    help_operation = operation;
    help_request = 1'b1;
    wait (!help_request);
  endtask

  task automatic load_config(config_t value);
    help_config = value;
    help(HELP_LOAD);
  endtask

  task automatic geometry_write(int channel, logic [63:0] word);
    help_number = channel;
    help_word = word;
    help(HELP_GEOMETRY_WRITE);
  endtask

  task automatic geometry_read_check(int channel);
    help_number = channel;
    help(HELP_GEOMETRY_READ);
  endtask

  task automatic check_counters(string when);
    help_text = when;
    help(HELP_COUNTERS);
  endtask

  task automatic drain(int max_ticks);
    help_number = max_ticks;
    help(HELP_DRAIN);
  endtask

  task automatic wait_links_ready();
    help(HELP_READY);
  endtask

  // GEOMETRY
  function automatic logic [63:0] geometry_word(int channel, bit enable);
    geometry_t word;
    int        y;
    int        z;
    word = '0;
    y = (channel % 6) * 37 - 90 + int'(seed % 5);
    z = (channel / 6) * 29 - 110;
    word.enable = enable;
    word.gain = 16'(12000 + ((channel * 977 + seed * 131) % 9000));
    word.y = y[9:0];
    word.z = z[9:0];
    return 64'(word);
  endfunction

  task automatic geometry_setup(int first, int last);
    for (int ch = first; ch <= last; ch++) geometry_write(ch, geometry_word(ch, 1'b1));
  endtask

  // FLASH STIMULUS
  // One pulse on each of count channels starting at first, all at timestamp ts, in quarter photoelectrons.
  function automatic void flash_at(longint ts, int first, int count, int total, int prompt, bit beam, int latency);
    for (int i = 0; i < count; i++)
      fe_send(make_pulse(ts, (first + i) % CHANNELS, total, prompt, {7'd0, beam}), latency);
  endfunction

  // Random noise pulses of 1 to 2 pe, one channel at a time, below every threshold
  function automatic void noise(longint from_tick, int ticks, int per_hundred_ticks);
    int count;
    count = ticks * per_hundred_ticks / 100;
    for (int i = 0; i < count; i++) begin
      longint ts;
      int     channel;
      int     total;
      ts = from_tick + (longint'(i) * ticks) / count;
      channel = $urandom_range(CHANNELS - 1);
      total = $urandom_range(8, 4);
      fe_send(make_pulse(ts, channel, total, $urandom_range(total), 8'h00), 2 + $urandom_range(2));
    end
  endfunction

  function automatic config_t default_config();
    return tugela_model::reset_config();
  endfunction

  // TEST: LATENCY
  // Gated flashes with one pulse a tick, so the pulse that brings the beam sum to the threshold meets no other
  // pulse in its queue or in the merge. Each flash puts its crossing pulse on another link and tick parity.
  task automatic test_latency();
    config_t value;
    note("latency: isolated gated flashes");
    value = default_config();
    value.beam_threshold = 100;
    load_config(value);
    geometry_setup(0, CHANNELS - 1);
    latency_check = 1'b1;
    for (int flash = 0; flash < 8; flash++) begin
      longint base;
      base = fe_tick + 6 + (flash % 2);
      // ten pulses of 10 pe, two ticks apart, rotating over the links; the tenth reaches 100 pe
      for (int i = 0; i < 10; i++) begin
        int link;
        int channel;
        link = (flash + i) % 4;
        channel = link * GROUP_CHANNELS + (flash * 3 + i) % GROUP_CHANNELS;
        fe_send(make_pulse(base + 2 * i, channel, 40, 8 + 3 * i, 8'h01), 1 + (flash % 3));
      end
      drain(2000);
    end
    latency_check = 1'b0;
    if (latency_count != 8) fail($sformatf("latency: %0d beam triggers measured, 8 expected", latency_count));
    $display("FIGURE beam_latency_idle_max %0d", latency_max);
    check_counters("latency");
  endtask

  // TEST: BACK-TO-BACK FLASHES
  // Two gated flashes 20 ticks apart at W = 64, whose window sum never dips between them: the shape sum
  // splits them, and each must show its own beam trigger, singlet decision and record. Then two flashes one
  // tick apart whose beam fires land in adjacent sample cycles, which must leave as two pad pulses with a low
  // cycle between, and two overlapping gated flashes 40 ticks apart, where a 20 pe second flash must not fire
  // on the first one's charge but a 120 pe one must.
  task automatic test_pairs();
    config_t value;
    longint  base;
    longint  flashes_before;
    note("pairs: flashes 20 ticks apart, split, adjacent triggers, overlapping gated flashes");
    value = default_config();
    value.window = 64;
    value.allowance = 32;
    value.shape = 2;
    value.split_threshold = 30;
    value.valley_fraction = 100;
    value.beam_threshold = 100;
    value.singlet_fraction = 150;
    load_config(value);
    geometry_setup(0, CHANNELS - 1);

    // A at T (30 channels of 4 pe, prompt rich), B at T + 20 (CHANNELS - 4 channels of 5 pe, prompt poor), which
    // splits on its sixth pulse and reaches the beam threshold on its own charge from its 25th pulse on
    base = fe_tick + 8;
    flash_at(base, 0, 30, 16, 12, 1'b1, 2);
    flash_at(base + 20, GROUP_CHANNELS, CHANNELS - 4, 20, 2, 1'b1, 2);
    drain(3000);
    if (records_seen < 2) fail("pairs: two flashes 20 ticks apart gave fewer than two records");

    // Adjacent fires: A's crossing pulse and B's two opening pulses reach the link registers at one edge. A
    // reaches 100 pe on its 20th pulse, B's 1 pe pulse makes the valley of the one-tick shape sum and its
    // 120 pe pulse splits and fires at once, two merge cycles after A's fire.
    value.shape = 1;
    value.split_threshold = 60;
    value.valley_fraction = 128;
    load_config(value);
    base = fe_tick + 8;
    for (int i = 0; i < 19; i++) fe_send(make_pulse(base, (i / 5) * GROUP_CHANNELS + i % 5, 20, 4, 8'h01), 2);
    fe_send(make_pulse(base, 3 * GROUP_CHANNELS + 5, 20, 4, 8'h01), 14);
    fe_send(make_pulse(base + 3, 5, 4, 0, 8'h01), 11);
    fe_send(make_pulse(base + 3, GROUP_CHANNELS + 5, 480, 300, 8'h01), 11);
    drain(3000);
    if (beam_matched.size() < 2 || beam_matched[$] - beam_matched[$-1] != 2)
      fail("pairs: two beam fires one tick apart did not leave two sample cycles apart");

    // Overlapping gated flashes 40 ticks apart: A of 128 pe or more fires, then B of 20 pe must not fire on A's
    // charge, then B of 120 pe must fire on its own
    value.shape = 2;
    value.split_threshold = 15;
    value.valley_fraction = 64;
    load_config(value);
    base = fe_tick + 8;
    flash_at(base, 0, CHANNELS < 40 ? CHANNELS : 40, 16, 4, 1'b1, 2);
    flash_at(base + 40, CHANNELS - 8, 5, 16, 4, 1'b1, 2);
    drain(3000);
    base = fe_tick + 8;
    flash_at(base, 0, CHANNELS < 40 ? CHANNELS : 40, 16, 4, 1'b1, 2);
    flash_at(base + 40, GROUP_CHANNELS, 30, 16, 4, 1'b1, 2);
    drain(3000);

    // Late pulses of 4,095 pe, one a tick on link 2, come with the tick evaluations and must reach neither the
    // shape sum nor its entries. A flash, its valley and a second flash 40 ticks later still split. The second
    // flash reaches the merge about D + 2 ticks old, so its pulses leave the stream time to the ticks, and its
    // second pulse makes the split crossing.
    value.shape = 8;
    value.split_threshold = 15;
    value.valley_fraction = 128;
    load_config(value);
    flashes_before = model.counters.flashes;
    base = fe_tick + 8;
    for (int t = 0; t < 100; t++)
      fe_send_link(2, make_pulse(base + 4 + t - 200, 2 * GROUP_CHANNELS + t % GROUP_CHANNELS, 16383, 0, 8'h00), 201);
    flash_at(base, 0, 12, 24, 6, 1'b0, 2);
    flash_at(base + 40, 0, 12, 32, 6, 1'b0, value.allowance - 2);
    for (int g = 0; g < 4; g++) send_queue[g].sort() with (item.release_tick);
    drain(3000);
    if (model.counters.flashes != flashes_before + 2) fail("pairs: a flash, a valley and a second flash did not split");
    check_counters("pairs");
  endtask

  // TEST: EARLY PULSES
  // CHANNELS pulses of 4 pe at one tick cross the open threshold on an inner pulse; the pulses merged before it
  // must still join the record through the delay line and the pre-window. Then a bright first pulse that passes
  // the threshold before the multiplicity does, and a prompt flash at the specified D with a short W.
  localparam int BRIGHT_PULSES = (1 << 17) / 4095 + 4;

  task automatic test_early();
    config_t value;
    longint  base;
    longint  beams_before;
    note("early: pre-window and delay line, bright first pulse, short window");
    value = default_config();
    value.beam_threshold = 16'(4 * CHANNELS - 2);
    load_config(value);
    geometry_setup(0, CHANNELS - 1);

    // Open threshold 20 pe: opens on the fifth pulse, beam fires only with all CHANNELS pulses counted
    base = fe_tick + 8;
    flash_at(base, 0, CHANNELS, 16, 6, 1'b1, 3);
    drain(3000);

    // Open threshold 100 pe: opens on the 25th pulse
    value.open_threshold = 100;
    load_config(value);
    base = fe_tick + 8;
    flash_at(base, 0, CHANNELS, 16, 6, 1'b1, 3);
    drain(3000);

    // 60 pe first, then 11 pulses of 20 pe, open threshold 50 pe and multiplicity 4
    value.open_threshold = 50;
    value.min_multiplicity = 4;
    load_config(value);
    base = fe_tick + 8;
    fe_send(make_pulse(base, 0, 240, 100, 8'h01), 2);
    for (int i = 1; i < 12; i++)
      fe_send(make_pulse(base + 1 + i / 4, GROUP_CHANNELS * (i % 4) + i / 4 + 1, 80, 30, 8'h01), 2);
    drain(3000);

    // Prompt flash of CHANNELS pulses at W = 4: nothing late, and the beam fires three quarters in. The merge
    // takes the last pulse about CHANNELS / 2 ticks after the first, so D covers that and the latency with margin.
    value = default_config();
    value.window = 4;
    value.allowance = 9'(CHANNELS / 2 + 8);
    value.beam_threshold = 16'(3 * CHANNELS);
    load_config(value);
    wait_links_ready();
    base = fe_tick + 8;
    flash_at(base, 0, CHANNELS, 16, 14, 1'b1, 4);
    drain(3000);
    if (model.counters.late != 0) fail("early: the model counts late pulses at W = 4");

    // A gated flash passes 2^17 pe with the beam disabled, and a load that enables the beam while the flash is
    // open makes it fire. The frame takes 381 ring cycles, 1,143 ticks, to shift in, and the light comes about
    // 40 ticks before its end, so that the load edge right after it finds the flash open and above 2^17 pe.
    value = default_config();
    value.window = 200;
    value.beam_enable = 1'b0;
    value.beam_threshold = 16'hFFFF;
    load_config(value);
    wait_links_ready();
    value.beam_enable = 1'b1;
    beams_before = model.counters.beams;
    base = fe_tick + 1100;
    for (int i = 0; i < BRIGHT_PULSES; i++)
      fe_send(make_pulse(base + i / CHANNELS, i % CHANNELS, 16383, 100, 8'h01), 2);
    exact = 1'b0;
    trigger_slack = 64;
    ring_exchange(make_frame(value, 2'b00, 0, '0));
    if (fe_tick < base + 30) fail("early: the frame was shifted in before the bright flash was merged");
    ring_edge(1'b0, 1'b1, 1'b0);
    ring_idle(12);
    shadow = value;
    core_config = value;
    model.cfg = value;
    drain(3000);
    trigger_slack = 0;
    exact = 1'b1;
    if (model.counters.beams != beams_before + 1) fail("early: the flash above 2^17 pe did not fire once the beam was enabled");

    // A flash opened by ungated pulses never fires, even when later pulses carry the gate and its charge passes
    // the beam threshold
    value = default_config();
    load_config(value);
    wait_links_ready();
    beams_before = model.counters.beams;
    base = fe_tick + 8;
    for (int g = 0; g < 3; g++) fe_send(make_pulse(base, g * GROUP_CHANNELS, 32, 8, 8'h00), 2);
    flash_at(base + 2, 1, 20, 32, 8, 1'b1, 2);
    drain(3000);
    if (model.counters.beams != beams_before) fail("early: a flash opened by ungated pulses fired");
    saturated_sums();
    check_counters("early");
  endtask

  // SATURATED MOMENTS
  // Q and P cannot reach 2^32 - 1, since a pulse adds at most 65,531 and a flash holds far fewer than 65,540
  // pulses. SY, SZ, SYY and SZZ can: 300 full-scale pulses at the highest gain on channels at y = 511 cm and
  // z = -512 cm pass 2^31 in SY and SZ after 66 pulses and 2^42 in SYY and SZZ after 258. The pulses come one a
  // tick over 16 channels, so each channel keeps the front-end's hit spacing.
  task automatic saturated_sums();
    longint    base;
    geometry_t corner;
    note("early: saturated moments");
    for (int ch = 0; ch < 16; ch++) begin
      corner = '0;
      corner.enable = 1'b1;
      corner.gain = 16'hFFFF;
      corner.y = 10'sd511;
      corner.z = -10'sd512;
      geometry_write(ch, 64'(corner));
    end
    rd_hold_off = 1'b1;
    base = fe_tick + 8;
    for (int i = 0; i < 300; i++) fe_send(make_pulse(base + i, i % 16, 16383, 100, 8'h00), 2);
    wait_ticks(300 + 200);
    if (model.records.size() != 1) fail($sformatf("early: %0d records of the saturating flash, 1 expected", model.records.size()));
    else if (model.records[0].words[4*32 +: 128] !== {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF} ||
             !model.records[0].words[14])
      fail("early: the saturating flash does not hold the clamped moments and the sum saturation flag");
    rd_hold_off = 1'b0;
    drain(3000);
    if (!received[$][14]) fail("early: the record of the saturating flash lacks the sum saturation flag");
  endtask

  // TEST: CLOSE, FULL FIFO
  // A lone flash must close on expiry, without the 512-tick limit. A, a gap and B give two records. Then the
  // readout is held off while 17 flashes finish: 16 records wait, the 17th is dropped whole and counted, and
  // its singlet decision is still made with the FIFO full.
  task automatic test_close();
    config_t value;
    longint  base;
    longint  fill_cycle;
    longint  fill_tick;
    note("close: lone flash, A gap B, full FIFO");
    value = default_config();
    value.window = 16;
    value.allowance = 24;
    value.late_window = 8;
    load_config(value);
    wait_links_ready();
    geometry_setup(0, CHANNELS - 1);

    // the lone flash ends at the tick evaluation that follows the expiry of its bin, P + W + 3 ticks long
    base = fe_tick + 8;
    flash_at(base, 0, 12, 24, 10, 1'b0, 2);
    drain(1000);
    if (received.size() == 0 || received[$][9:0] > value.prewindow + value.window + 3)
      fail("close: the lone flash did not close when its bin expired");
    base = fe_tick + 8;
    flash_at(base, 0, 12, 24, 10, 1'b0, 2);
    flash_at(base + 150, 12, 12, 24, 10, 1'b0, 2);
    drain(2000);

    // B's light starts one tick after A's end, within P, and reaches the links after A has closed, so B's start
    // is held at A's end instead of P ticks before its first pulse
    base = fe_tick + 8;
    flash_at(base, 0, 12, 24, 10, 1'b0, 2);
    flash_at(base + value.window + 4, 12, 12, 24, 10, 1'b0, 30);
    drain(2000);

    // The same with sub-photoelectron pulses merged in every cycle around A's close. They are old enough to
    // leave the stream time alone, so the evaluations just after the close still see it one tick before A's
    // end, and A's end must still hold B's start.
    base = fe_tick + 8;
    flash_at(base, 0, 12, 24, 10, 1'b0, 2);
    flash_at(base + value.window + 4, 12, 12, 24, 10, 1'b0, 30);
    for (int t = 0; t < 16; t++) begin
      fe_send_link(0, make_pulse(base + 6 + t, GROUP_CHANNELS - 1, 3, 1, 8'h00), 28);
      fe_send_link(3, make_pulse(base + 6 + t, CHANNELS - 1, 3, 1, 8'h00), 28);
    end
    for (int g = 0; g < 4; g++) send_queue[g].sort() with (item.release_tick);
    drain(2000);

    // light for 600 ticks keeps the window sum up, so the flash closes at its 512-tick limit
    base = fe_tick + 8;
    for (int i = 0; i < 150; i++) fe_send(make_pulse(base + 4 * i, i % 24, 24, 6, 8'h00), 2);
    drain(2000);

    // Three flashes 60 ticks apart with a long late window: the third finds both slots busy. The second takes
    // slot 1 and gets two pulses on each of 24 channels, so every entry of slot 1 is read back and added to.
    value.late_window = 200;
    load_config(value);
    base = fe_tick + 8;
    flash_at(base, 0, 8, 28, 6, 1'b0, 2);
    flash_at(base + 60, 0, 24, 28, 6, 1'b0, 2);
    flash_at(base + 66, 0, 24, 28, 6, 1'b0, 2);
    flash_at(base + 120, 8, 8, 28, 6, 1'b0, 2);
    drain(2000);
    if (model.counters.suppressed == 0) fail("close: no opening was suppressed");
    value.late_window = 8;
    load_config(value);

    // 17 flashes with the readout held off; the last is singlet-rich
    rd_hold_off = 1'b1;
    fill_cycle = model.cycle;
    fill_tick = fe_tick;
    base = fe_tick + 8;
    for (int i = 0; i < 17; i++) flash_at(base + 90 * i, (i * 5) % 16, 8, 28, i == 16 ? 27 : 6, 1'b0, 2);
    wait_ticks(90 * 17 + 120);
    if (model.counters.fifo_drops != 1) fail($sformatf("close: model drops %0d records, 1 expected", model.counters.fifo_drops));
    check_counters("close, FIFO full");
    // 16 records at 252 readout cycles each
    rd_hold_off = 1'b0;
    room_at_release(fill_cycle - 2 * fill_tick, base + 90 * 16);
    drain(9000);
    check_counters("close");
  endtask

  // FIFO ROOM WHILE THE READOUT RUNS
  // The FIFO holds 16 records and the readout drains it at one record a flash time. Each flash time gets one
  // flash whose dump lands some cycles after the place frees, which fills the FIFO again, and one whose dump
  // sweeps across the freeing in steps of two reference cycles, so it is dropped while it comes too early and
  // written from the cycle at which the place is writable. The specification fixes the releasing edge only as the
  // read of word 31, so the lead of that edge over the 32nd word at the port is RELEASE_LEAD, as measured.
  localparam int RELEASE_LEAD = 7;

  task automatic room_at_release(longint cycle_origin, longint last_ts);
    longint offset;
    longint first;
    longint period;
    longint target;
    int     takes_before;
    int     first_written;

    // take cycle of the last dump against its flash's timestamp
    offset = model.take_cycles[$] - (cycle_origin + 2 * last_ts);
    receipt_cycles.delete();
    wait (receipt_cycles.size() > 1);
    first = receipt_cycles[1];
    period = receipt_cycles[1] - receipt_cycles[0];
    release_period = period;
    release_lead = RELEASE_LEAD;
    model.release_cycles.push_back(first + period - RELEASE_LEAD);
    takes_before = model.take_cycles.size();

    // a refill 300 cycles after every release, two after the first, and a sweeping dump before every later one
    for (int m = 0; m < 26; m++) begin
      target = first + period * m + 300;
      flash_at((target - offset - cycle_origin) / 2, (m * 5) % 16, 8, 28, 6, 1'b0, 2);
      if (m == 0) flash_at((target - offset - cycle_origin) / 2 + 75, 8, 8, 28, 6, 1'b0, 2);
      if (m > 0 && m < 25) begin
        target = first + period * m - 24 + 2 * m;
        flash_at((target - offset - cycle_origin) / 2, (m * 5 + 8) % 16, 8, 28, 6, 1'b0, 2);
      end
    end
    for (int g = 0; g < 4; g++) send_queue[g].sort() with (item.release_tick);
    wait_ticks(26 * period / 2);
    release_lead = -1;
    // takes alternate after the first two refills, the sweeping one first
    first_written = -1;
    for (int m = 1; m < 25; m++) begin
      if (first_written < 0 && model.take_written[takes_before + 2 * m]) first_written = m;
      if (first_written >= 0 && !model.take_written[takes_before + 2 * m]) first_written = 99;
    end
    note($sformatf("close: a dump finds room from sweep step %0d on", first_written));
    if (first_written < 2 || first_written > 23)
      fail($sformatf("close: the sweep across the freeing place gave no clean edge (%0d)", first_written));
  endtask

  // TEST: CONFIGURATION IN TRAFFIC
  // Ingest checks and a pulse from the future, then W changed from 64 to 16 while noise arrives: the links must
  // stay not ready for the whole clear, and a lone flash afterwards must open and close as the model says,
  // which it does only if the sums came back to zero. Then geometry reads and writes while the merge takes a
  // pulse in every cycle, each complete within the ring's bound.
  task automatic test_config();
    config_t value;
    longint  base;
    int      used [16];
    note("config: ingest checks, W changed in traffic, geometry access under full load");
    for (int i = 0; i < 16; i++) used[i] = (i / 4) * GROUP_CHANNELS + i % 4;
    value = default_config();
    value.open_threshold = 40;
    load_config(value);
    foreach (used[i]) geometry_write(used[i], geometry_word(used[i], i != 5));

    // Records from the wrong group, prompt above total, and one from the future
    base = fe_tick + 8;
    fe_send_link(0, make_pulse(base, GROUP_CHANNELS + 1, 20, 4, 8'h00), 2);
    fe_send_link(1, make_pulse(base, GROUP_CHANNELS + 2, 20, 24, 8'h00), 2);
    fe_send_link(2, make_pulse(base + 400, 2 * GROUP_CHANNELS, 20, 4, 8'h00), -399);
    fe_send_link(3, make_pulse(base, 3 * GROUP_CHANNELS, 20, 4, 8'h00), 2);
    drain(1000);
    check_counters("config, ingest checks");

    // Each queue in turn fills to its limit. Its link carries pulses 600 ticks old and the other links pulses
    // 1,200 ticks old, so the merge, which takes the oldest head, leaves the young queue alone until its link
    // must stop. Every pulse is late, so the late counter shows any pulse that a full queue lost.
    if (fe_tick < 1300) fail("config: the time base is too young for pulses 1,200 ticks old");
    for (int link = 0; link < 4; link++) begin
      alone_not_ready = '0;
      base = fe_tick + 8;
      for (int t = 0; t < 640; t++) begin
        for (int g = 0; g < 4; g++) begin
          int age;
          age = g == link ? 600 : 1200;
          fe_send_link(g, make_pulse(base + t - age, g * GROUP_CHANNELS + t % GROUP_CHANNELS, 6, 2, 8'h00), age + 1);
        end
      end
      drain(4000);
      if (!alone_not_ready[link]) fail($sformatf("config: link %0d stayed ready with its queue full", link));
    end
    check_counters("config, full queues");

    // W from 64 to 16 in noise; the clear's start against the pulses in flight is set by the ring's clock, which
    // the specification leaves free, so the model's late count may differ by the pulses in flight then.
    base = fe_tick + 8;
    for (int i = 0; i < 300; i++) fe_send(make_pulse(base + 10 * i, used[i % 16], 6, 2, 8'h00), 2);
    wait_ticks(200);
    exact = 1'b0;
    trigger_slack = 64;
    hold_longest = 0;
    value.window = 16;
    load_config(value);
    if (fe_pending() == 0) fail("config: the noise ended before the clear");
    wait_links_ready();
    drain(4000);
    if (hold_longest < 510) fail($sformatf("config: links ready again %0d cycles into the clear", hold_longest));
    ring_idle(24);
    ring_exchange(make_frame(shadow, 2'b00, 0, '0));
    if (image[275:260] > model.counters.late + 2 || image[275:260] + 2 < model.counters.late)
      fail($sformatf("config: %0d late pulses, model %0d", image[275:260], model.counters.late));
    model.counters.late = image[275:260];
    check_image_counters("config, after the clear");
    exact = 1'b1;
    trigger_slack = 0;
    base = fe_tick + 8;
    for (int i = 0; i < 16; i++) fe_send(make_pulse(base, used[i], 20, 6, 8'h01), 2);
    drain(1000);

    // Geometry reads and writes while every queue holds data: each access's load edge comes 381 ring cycles after
    // its request starts shifting, so a burst of sub-photoelectron pulses starts 1,080 ticks into the request and
    // keeps the merge at one pulse a cycle across the access without opening a flash. The window is long enough
    // that none is late, and the capture 40 ring cycles after the load must find the access complete.
    value.window = 400;
    value.allowance = 80;
    load_config(value);
    wait_links_ready();
    exact = 1'b0;
    trigger_slack = 64;
    for (int access = 0; access < 4; access++) begin
      fork
        case (access)
          0: geometry_read_check(used[1]);
          1: geometry_write(CHANNELS - 4, geometry_word(CHANNELS - 4, 1'b1));
          2: geometry_read_check(CHANNELS - 4);
          default: geometry_read_check(used[6]);
        endcase
        begin
          wait_ticks(1080);
          base = fe_tick + 1;
          for (int t = 0; t < 240; t++) begin
            for (int g = 0; g < 4; g++) begin
              if (t % 4 != 3)
                fe_send(make_pulse(base + t, g * GROUP_CHANNELS + (3 * (t / 4) + t % 4) % GROUP_CHANNELS, 3, 1, 8'h00), 1);
            end
          end
        end
      join
      drain(3000);
    end
    trigger_slack = 0;
    drain(3000);
    exact = 1'b1;
    check_counters("config");
  endtask

  // TEST: RING RESETS
  // cfg_rst_n alone in traffic after an odd and after an even number of loads and geometry writes: the core must
  // keep its configuration and geometry. A configuration with another W than the reset one shows a false load
  // of reset values as a clear. Then ring resets racing a load at several distances: the core takes the new
  // shadow or keeps the old one, never the reset values.
  task automatic test_ring_resets();
    config_t first;
    config_t second;
    longint  base;
    note("ring resets: odd and even loads, geometry, resets racing loads");
    // the frame is a plain 380-bit shift register between ring_in and ring_out
    begin
      frame_t pattern;
      frame_t back;
      for (int k = 0; k < 380; k++) pattern[k] = (k % 7 == 0) || (k % 5 == 1);
      for (int k = 0; k < 380; k++) ring_edge(pattern[k], 1'b0, 1'b0);
      for (int k = 0; k < 380; k++) begin
        ring_edge(1'b0, 1'b0, 1'b0);
        back[k] = ring_out;
      end
      if (back !== pattern) fail("ring: a frame shifted through comes out changed");
    end

    first = default_config();
    first.open_threshold = 40;
    first.window = 48;
    load_config(first);
    wait_links_ready();
    geometry_setup(0, 14);
    for (int round = 0; round < 2; round++) begin
      // traffic, and a reset of the ring alone in the middle of it
      base = fe_tick + 8;
      flash_at(base, 0, 12, 16, 4, 1'b1, 2);
      flash_at(base + 100, 4, 11, 10, 4, 1'b0, 2);
      flash_at(base + 200, 0, 12, 13, 4, 1'b1, 2);
      wait_ticks(120);
      hold_seen = 1'b0;
      ring_reset(4);
      // a capture on the first two edges after the release is ignored, so ring_out stays 0
      ring_capture = 1'b1;
      @(negedge cfg_clk);
      @(negedge cfg_clk);
      ring_capture = 1'b0;
      if (ring_out !== 1'b0) fail("ring took a capture on the second edge after cfg_rst_n rose");
      ring_exchange(make_frame(shadow, 2'b00, 0, '0));
      if (image[371:196] !== '0 || image[FLAG_CORE_READY] !== 1'b0 || image[FLAG_LOADED] !== 1'b0)
        fail("ring: the first capture after cfg_rst_n shows status, core_ready or config_loaded");
      ring_idle(16);
      drain(2000);
      if (hold_seen) fail("ring reset cleared the histogram, a false load");
      hold_seen = 1'b1;
      ring_exchange(make_frame(shadow, 2'b00, 0, '0));
      if (image[123:0] !== tugela_model::reset_config()) fail("ring reset left a shadow behind");
      if (image[FLAG_LOADED] !== 1'b0) fail("config_loaded set after a ring reset");
      // a 30 pe flash must not open under the kept threshold of 40 pe, and geometry must be intact
      base = fe_tick + 8;
      flash_at(base, 0, 10, 12, 4, 1'b0, 2);
      flash_at(base + 150, 2, 12, 16, 4, 1'b0, 2);
      drain(2000);
      geometry_read_check(3);
      // the second round resets after two loads and two geometry transfers, the first after one load and 15
      second = first;
      second.beam_threshold = 80 + round;
      load_config(second);
      load_config(first);
      shadow_loaded = 1'b1;
      geometry_write(7, geometry_word(7, 1'b1));
    end

    // ring reset racing a load: the core may take the load or not, but never the reset values
    for (int distance = 0; distance < 4; distance++) begin
      second = first;
      second.open_threshold = 60 + distance;
      hold_seen = 1'b0;
      ring_exchange(make_frame(second, 2'b00, 0, '0));
      if (distance == 0) begin
        // reset asserted at the falling edge after the load edge
        ring_edge(1'b0, 1'b1, 1'b0);
        @(negedge cfg_clk);
        ring_load = 1'b0;
        cfg_rst_n = 1'b0;
      end
      else begin
        ring_edge(1'b0, 1'b1, 1'b0);
        @(negedge cfg_clk);
        ring_load = 1'b0;
        repeat (distance - 1) @(negedge cfg_clk);
        #(distance * 7.3);
        cfg_rst_n = 1'b0;
      end
      repeat (4) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      shadow = tugela_model::reset_config();
      shadow_loaded = 1'b0;
      read_data = '0;
      ring_idle(40);
      if (hold_seen) fail($sformatf("ring reset %0d ring cycles after a load cleared the histogram", distance));
      hold_seen = 1'b1;
      load_config(first);
    end
    // W + D above 500 keeps the old W and D and sets config_rejected, and W + D of exactly 500 is taken
    for (int span = 0; span < 3; span++) begin
      second = first;
      second.window = 400;
      second.allowance = span == 0 ? 200 : span == 1 ? 102 : 100;
      load_config(second);
      ring_exchange(make_frame(shadow, 2'b00, 0, '0));
      if (span < 2 && (image[FLAG_REJECTED] !== 1'b1 || image[35:18] !== {first.window, first.allowance}))
        fail($sformatf("ring: a load with W + D of %0d was not rejected", 400 + second.allowance));
      if (span == 2 && (image[FLAG_REJECTED] !== 1'b0 || image[35:18] !== {second.window, second.allowance}))
        fail("ring: a load with W + D of 500 was rejected");
    end
    load_config(first);

    // a capture right after a load shows busy and the new shadow, and a good load clears config_rejected
    ring_exchange(make_frame(first, 2'b00, 0, '0));
    ring_edge(1'b0, 1'b1, 1'b0);
    ring_exchange(make_frame(first, 2'b00, 0, '0));
    if (image[FLAG_BUSY] !== 1'b1 || image[123:0] !== first || image[FLAG_REJECTED] !== 1'b0)
      fail("ring: a capture during a load does not show busy, the new shadow and config_rejected clear");
    shadow = first;
    ring_idle(12);

    // a capture right after a geometry load shows busy and keeps the data of the last completed read
    ring_exchange(make_frame(first, 2'b01, 9, geometry_word(9, 1'b0)));
    ring_edge(1'b0, 1'b1, 1'b0);
    ring_exchange(make_frame(first, 2'b00, 0, '0));
    if (image[FLAG_BUSY] !== 1'b1 || image[195:132] !== read_data)
      fail("ring: a capture during a geometry write does not show busy and the last read data");
    ring_idle(30);
    ring_exchange(make_frame(first, 2'b00, 0, '0));
    if (image[FLAG_BUSY] !== 1'b0 || image[195:132] !== read_data)
      fail("ring: a geometry write changed the read data of the image");
    geometry[9] = geometry_word(9, 1'b0);
    model.geometry[9] = geometry[9];
    geometry_read_check(9);
    geometry_write(9, geometry_word(9, 1'b1));

    // a load while the previous one is in flight is refused and flagged
    ring_exchange(make_frame(first, 2'b00, 0, '0));
    ring_edge(1'b0, 1'b1, 1'b0);
    ring_edge(1'b0, 1'b1, 1'b0);
    ring_idle(20);
    ring_exchange(make_frame(first, 2'b00, 0, '0));
    if (image[FLAG_LOAD_LOST] !== 1'b1) fail("ring: a load in flight did not refuse the next one");
    ring_exchange(make_frame(first, 2'b00, 0, '0));
    if (image[FLAG_LOAD_LOST] !== 1'b0) fail("ring: load_lost not cleared by a capture");
    shadow = first;
    model.cfg = first;
    core_config = first;

    // load and capture at one edge: the image shows the flags before the load
    ring_exchange(make_frame(first, 2'b00, 0, '0));
    @(negedge cfg_clk);
    ring_load = 1'b1;
    ring_capture = 1'b1;
    for (int k = 0; k < 380; k++) begin
      @(negedge cfg_clk);
      ring_load = 1'b0;
      ring_capture = 1'b0;
      image[k] = ring_out;
    end
    if (image[FLAG_BUSY] !== 1'b0 || image[123:0] !== first)
      fail("ring: the image of a load and capture edge is not the one before the load");
    ring_idle(12);
    ring_exchange(make_frame(first, 2'b00, 0, '0));
    if (image[FLAG_LOAD_LOST] !== 1'b0) fail("ring: the load at a capture edge was lost");

    // a core reset during a geometry access aborts it and sets geometry_aborted
    fork
      geometry_write(3, geometry[3]);
      begin
        wait (ring_load === 1'b1);
        @(negedge cfg_clk);
        core_reset(16, 0);
      end
    join
    wait_links_ready();
    ring_idle(40);
    ring_exchange(make_frame(shadow, 2'b00, 0, '0));
    if (image[FLAG_ABORTED] !== 1'b1) fail("ring: a core reset during a geometry access left geometry_aborted clear");
    geometry_read_check(3);
    check_counters("ring resets");
  endtask

  // A close marker that the segmenter has just put into the accumulator's delay line
  function automatic bit close_entering();
    foreach (model.line[i])
      if (model.line[i].close != 0 && model.line[i].exit_cycle - model.cycle >= DELAY_CYCLES - 2) return 1'b1;
    return 1'b0;
  endfunction

  // TEST: CORE RESETS
  // rst_n alone in traffic, at its minimum length, asserted in each reference cycle of the readout period and at
  // sub-cycle offsets; the front-end restarts its timestamps on pl_sync, so nothing afterwards may be late or
  // from the future. The core must reload its configuration, keep its geometry, take a link word and a ring load
  // at the first chance after the reset, and take nothing while in reset. Then both resets together.
  task automatic test_core_resets();
    config_t value;
    longint  base;
    note("core resets: rst_n alone in traffic at several phases, both resets together");
    value = default_config();
    value.open_threshold = 36;
    value.beam_threshold = 70;
    value.window = 40;
    load_config(value);
    wait_links_ready();
    geometry_setup(0, 15);
    offer_in_reset = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      // phases 0 and 1 follow one load and 16 geometry writes, phases 2 and 3 two loads and 17
      if (phase == 2) begin
        value.beam_threshold = 72;
        load_config(value);
        geometry_write(15, geometry_word(15, 1'b1));
      end
      base = fe_tick + 6;
      flash_at(base, 0, 12, 16, 6, 1'b1, 2);
      flash_at(base + 60, 2, 12, 16, 6, 1'b1, 2);
      wait_ticks(30 + 7 * phase);
      if (phase % 2 == 1) begin
        // a load on its way to the core when rst_n falls: the reload after the reset brings the new shadow, whose
        // open threshold lies above the 48 pe flash sent after the reset
        value.open_threshold = 50 + phase;
        ring_exchange(make_frame(value, 2'b00, 0, '0));
        shadow = value;
        fork
          begin
            ring_edge(1'b0, 1'b1, 1'b0);
            ring_idle(1);
          end
          begin
            wait (ring_load === 1'b1);
            @(posedge cfg_clk);
            repeat (2 * phase) @(posedge ref_clk);
            core_reset(16, 1300 * phase);
          end
        join
      end
      else begin
        repeat (phase) @(posedge ref_clk);
        core_reset(16, 1300 * phase);
      end
      // link words wait from the first tick after pl_sync, so the first ready edge takes one
      wait (fe_synced == 1'b1);
      first_capture_edge = -1;
      base = fe_tick;
      flash_at(base, 0, 12, 16, 6, 1'b1, 2);
      wait_links_ready();
      repeat (4) @(posedge ref_clk);
      if (first_capture_edge < 0) fail("no link word taken at the first ready edge after rst_n");
      drain(2000);
      if (phase % 2 == 1) begin
        value.open_threshold = 36;
        load_config(value);
      end
      if (phase == 0) begin
        // the configuration came back from the shadow, and a ring load goes through at the first chance
        ring_exchange(make_frame(value, 2'b00, 0, '0));
        if (image[FLAG_CORE_READY] !== 1'b1) fail("core not ready in the ring long after rst_n");
        check_image_counters("first capture after rst_n");
        load_config(value);
        ring_exchange(make_frame(value, 2'b00, 0, '0));
        if (image[FLAG_LOAD_LOST] !== 1'b0 || image[FLAG_BUSY] !== 1'b0) fail("the first load after rst_n was lost");
      end
    end

    // rst_n while a close marker has just entered the accumulator's delay line: the marker must not act after
    // the reset, where it would give a singlet trigger of no flash
    base = fe_tick + 6;
    flash_at(base, 0, 12, 16, 6, 1'b0, 2);
    begin
      int waited;
      waited = 0;
      while (!close_entering()) begin
        @(posedge ref_clk);
        waited++;
        if (waited > 4000) begin
          fail("core resets: no close marker entered the delay line");
          break;
        end
      end
    end
    core_reset(16, 0);
    wait_links_ready();
    wait_ticks(DELAY_CYCLES);
    check_counters("core resets, close marker in the delay line");

    // Both resets together at their minimum lengths: the reset configuration and an empty shadow
    base = fe_tick + 6;
    flash_at(base, 0, 12, 16, 6, 1'b1, 2);
    wait_ticks(20);
    fork
      core_reset(16, 0);
      ring_reset(4);
    join
    wait_links_ready();
    ring_idle(16);
    ring_exchange(make_frame(value, 2'b00, 0, '0));
    check_image_counters("after both resets");
    base = fe_tick + 6;
    flash_at(base, 0, 12, 16, 6, 1'b1, 2);
    drain(2000);
    offer_in_reset = 1'b0;
    check_counters("core resets");
    test_mode_phase();
  endtask

  // TEST MODE RESET
  // With test_mode at 1 every domain runs on ref_clk and leaves reset with rst_n itself. The phase enters the
  // mode with two records waiting in the record FIFO. Both resets fall just after a readout edge, so the readout
  // domain sees no clock edge before its divider stops, and test_mode rises in a low phase of ref_clk with the
  // resets released within that phase. The reset has emptied the FIFO, so no readout word may come before a
  // record built after the release, and a flash sent after the clear must reach the readout.
  longint test_cycles;
  int     test_words;
  bit     test_last_wrong;

  always @(negedge ref_clk) if (test_mode === 1'b1) begin
    test_cycles++;
    if (rd_valid === 1'b1 && rd_ready) begin
      test_words++;
      if (rd_last !== (test_words % 32 == 0)) test_last_wrong = 1'b1;
    end
  end

  task automatic test_mode_phase();
    longint base;
    longint ready_cycle;
    note("core resets: reset release in test mode");
    rd_hold_off = 1'b1;
    base = fe_tick + 6;
    flash_at(base, 0, 12, 16, 6, 1'b0, 2);
    flash_at(base + 150, 2, 12, 16, 6, 1'b0, 2);
    wait_ticks(400);
    if (model.records.size() < 2) fail("test mode: fewer than two records wait before the reset");

    // ENTRY
    @(posedge rdo_fwd_clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    model_running = 1'b0;
    fe_synced = 1'b0;
    for (int g = 0; g < 4; g++) send_queue[g].delete();
    monitors_on = 1'b0;
    width_check = 1'b0;
    repeat (40) @(posedge ref_clk);
    @(negedge ref_clk);
    #1;
    test_mode = 1'b1;
    #1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_in_reset = 1'b0;
    test_cycles = 0;
    test_words = 0;
    test_last_wrong = 1'b0;
    rd_ready = 1'b1;

    // CLEAR WITHOUT READOUT
    ready_cycle = -1;
    while (test_cycles < 600) begin
      @(negedge ref_clk);
      if (ready_cycle < 0 && ready_now === 4'b1111) ready_cycle = test_cycles;
    end
    if (test_words != 0) fail("test mode: a readout word came after the reset without a record");
    if (ready_cycle < 0 || !fe_synced) fail("test mode: links not ready 600 cycles after the release");
    else if (ready_cycle < 512) fail($sformatf("test mode: links ready %0d cycles after the release, within the clear", ready_cycle));

    // FLASH IN TEST MODE
    // The tick still advances every second reference cycle, while the front-end counts every edge.
    base = fe_tick / 2 - 2;
    flash_at(base, 0, 12, 40, 6, 1'b0, 1);
    while (test_cycles < 3000 && test_words < 32) @(negedge ref_clk);
    if (test_words != 32 || test_last_wrong)
      fail($sformatf("test mode: %0d readout words of a flash sent after the reset, 32 expected", test_words));
    for (int g = 0; g < 4; g++) send_queue[g].delete();

    // BACK TO FUNCTIONAL MODE
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    fe_synced = 1'b0;
    repeat (40) @(posedge ref_clk);
    @(negedge ref_clk);
    #1;
    test_mode = 1'b0;
    rd_hold_off = 1'b0;
    shadow = tugela_model::reset_config();
    shadow_loaded = 1'b0;
    read_data = '0;
    repeat (8) @(posedge ref_clk);
    monitors_on = 1'b1;
    width_check = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(posedge ref_clk);
    #(period_ns / 4.0);
    word_count = 0;
    model.records.delete();
    core_reset_end();
    wait_links_ready();
    ring_idle(16);
    base = fe_tick + 6;
    flash_at(base, 0, 12, 16, 6, 1'b1, 2);
    drain(2000);
    check_counters("after test mode");
  endtask

  // TEST: RANDOM TRAFFIC
  // Random flashes and pairs of overlapping flashes in noise, with throttled links and readout, disabled
  // channels, saturated ADC flags and a channel driven into saturation, under a configuration drawn from the seed.
  localparam int DISABLED_FIRST = GROUP_CHANNELS + 5;
  localparam int SATURATED = 2 * GROUP_CHANNELS + 6;
  localparam int SATURATING_PULSES = (1 << CHARGE_BITS) / 65531 + 2;

  task automatic test_traffic();
    config_t value;
    longint  base;
    note("traffic: random flashes, pairs and noise under a random configuration");
    value = default_config();
    value.shape = 4'($urandom_range(6, 2));
    value.prewindow = 4'($urandom_range(8));
    value.split_threshold = 16'($urandom_range(40, 15));
    value.valley_fraction = 8'($urandom_range(160, 64));
    value.beam_threshold = 16'($urandom_range(150, 60));
    value.singlet_fraction = 8'($urandom_range(200, 60));
    value.late_window = 8'($urandom_range(40, 4));
    value.window = 9'($urandom_range(96, 24));
    value.allowance = 9'($urandom_range(48, 24));
    load_config(value);
    wait_links_ready();
    for (int ch = 0; ch < CHANNELS; ch++) geometry_write(ch, geometry_word(ch, ch < DISABLED_FIRST || ch > DISABLED_FIRST + 2));
    begin
      geometry_t bright;
      bright = geometry_t'(geometry_word(SATURATED, 1'b1));
      bright.gain = 16'hFFFF;
      geometry_write(SATURATED, 64'(bright));
    end
    offer_percent = 80;
    rd_ready_percent = 60;
    base = fe_tick + 8;
    noise(base, 6600, 3);
    for (int event_index = 0; event_index < 11; event_index++) begin
      longint at;
      int     first;
      int     count;
      int     charge;
      int     gap;
      at = base + 600 * event_index + $urandom_range(30);
      gap = $urandom_range(60, 18);
      for (int part = 0; part < (event_index % 3 == 0 ? 1 : 2); part++) begin
        first = $urandom_range(CHANNELS - 1);
        count = $urandom_range(CHANNELS, 8);
        charge = $urandom_range(40, 8);
        for (int i = 0; i < count; i++) begin
          int          total;
          logic [7:0]  flags;
          total = charge + $urandom_range(12);
          flags = {6'd0, $urandom_range(9) == 0, event_index % 2 == 1};
          fe_send(make_pulse(at + part * gap + $urandom_range(1), (first + i) % CHANNELS, total, $urandom_range(total),
                             flags), 2 + $urandom_range(3));
        end
      end
    end
    // a flash on disabled channels only gives a record without charge, and a purely prompt one the full fraction
    flash_at(base + 6700, DISABLED_FIRST, 3, 40, 10, 1'b0, 2);
    flash_at(base + 7300, DISABLED_FIRST + 3, 10, 40, 40, 1'b0, 2);

    for (int g = 0; g < 4; g++) send_queue[g].sort() with (item.release_tick);
    drain(12000);
    offer_percent = 100;
    rd_ready_percent = 100;

    // Full-scale pulses one tick apart at the highest gain drive one channel's packed charge into saturation.
    // They come on unthrottled links, because a stalled link lets the shape sum dip and split the flash.
    base = fe_tick + 8;
    fe_send(make_pulse(base, SATURATED + 1, 400, 100, 8'h00), 2);
    for (int i = 0; i < SATURATING_PULSES; i++) fe_send(make_pulse(base + i, SATURATED, 16383, 100, 8'h00), 2);
    drain(2000);

    begin
      bit empty_seen;
      bit prompt_seen;
      bit saturation_seen;
      empty_seen = 1'b0;
      prompt_seen = 1'b0;
      saturation_seen = 1'b0;
      foreach (received[i]) begin
        if (received[i][7*32]) empty_seen = 1'b1;
        if (received[i][6*32 +: 32] == 32'hFFFF_FFFF) prompt_seen = 1'b1;
        if (received[i][13]) saturation_seen = 1'b1;
      end
      if (!empty_seen || !prompt_seen) fail("traffic: no record without charge or no purely prompt record");
      if (!saturation_seen) fail("traffic: no record with a saturated channel");
    end
    check_counters("traffic");
  endtask

  // TEST: COUNTERS
  // Short gated singlet-rich flashes, each on one channel of every link, until the 16-bit flash, trigger and
  // FIFO drop counters pass 4,096. A flash holds its slot for about DELAY_CYCLES / 2 + 35 ticks, so with two
  // slots one flash every DELAY_CYCLES / 4 + 24 ticks never finds both busy. The readout is held off, so all
  // flashes after the first 16 are dropped.
  localparam int COUNTED_FLASHES = 4150;

  task automatic test_counters();
    config_t value;
    longint  base;
    int      spacing;
    note("counters: short flashes until the status counters pass 4,096");
    value = default_config();
    value.window = 2;
    value.allowance = 8;
    value.prewindow = 0;
    value.shape = 1;
    value.late_window = 0;
    value.beam_threshold = 20;
    load_config(value);
    wait_links_ready();
    for (int g = 0; g < 4; g++) geometry_write(g * GROUP_CHANNELS, geometry_word(g * GROUP_CHANNELS, 1'b1));

    rd_hold_off = 1'b1;
    spacing = DELAY_CYCLES / 4 + 24;
    base = fe_tick + 8;
    for (int flash = 0; flash < COUNTED_FLASHES; flash++) begin
      for (int g = 0; g < 4; g++)
        fe_send(make_pulse(base + spacing * flash, g * GROUP_CHANNELS, 32, 32, 8'h01), 2);
    end
    wait_ticks(spacing * COUNTED_FLASHES + 100);
    rd_hold_off = 1'b0;
    drain(12000);
    if (model.counters.flashes < 4096 || model.counters.beams < 4096 || model.counters.singlets < 4096 ||
        model.counters.fifo_drops < 4096 || model.counters.suppressed != 0)
      fail($sformatf("counters: %0d flashes, %0d beam, %0d singlet, %0d dropped, %0d suppressed", model.counters.flashes,
                     model.counters.beams, model.counters.singlets, model.counters.fifo_drops, model.counters.suppressed));
    check_counters("counters");
  endtask

  // TEST: WORKLOAD
  // A realistic phase of random flashes and noise, then four bursts that measure the merge. Each burst offers
  // three pulses a tick over the four links, each link taking its group's channels in turn, against a merge of
  // two a tick, so every queue holds data from the first ticks until well after the beam compare. A burst has 720
  // pulses at any CHANNELS, and every channel number lies in its link's group. All pulses of a burst carry
  // the same charge q, none is late or expired, and no split is possible, so the beam sum reaches the threshold
  // on exactly the n-th merged pulse with n = ceil(threshold / q), whatever the merge order. The pad pulse leaves
  // a fixed latency after that pulse is merged. Two bursts with n = 300 and n = 600, started at the same phase,
  // therefore give 300 merged pulses in the difference of their trigger times, and the figure is 300,000 over
  // that difference in reference cycles. Phase B gives links 1 to 3 a front-end latency of 40 ticks, so queue 0
  // holds the young pulses and most of the backlog while the other queues are drained oldest first.
  task automatic test_workload();
    config_t value;
    longint  base;
    longint  trigger_delay [2][2];
    int      figure;
    note("workload: random flashes and noise, then throughput bursts");
    value = default_config();
    value.beam_threshold = 120;
    load_config(value);
    geometry_setup(0, CHANNELS - 1);

    // REALISTIC PHASE
    offer_percent = 90;
    rd_ready_percent = 70;
    // flashes about 10 us apart, above the parameterizer's 8.4 us a flash, so that the FIFO never fills; the
    // phase's start and end bound the window for the power estimate
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    base = fe_tick + 8;
    noise(base, 7200, 4);
    for (int flash = 0; flash < 12; flash++) begin
      longint at;
      int     first;
      int     count;
      int     charge;
      at = base + 600 * flash + $urandom_range(40);
      first = $urandom_range(CHANNELS - 1);
      count = $urandom_range(CHANNELS, 10);
      charge = $urandom_range(40, 8);
      for (int i = 0; i < count; i++) begin
        int total;
        total = charge + $urandom_range(8);
        fe_send(make_pulse(at + $urandom_range(2), (first + i) % CHANNELS, total, $urandom_range(total),
                           {7'd0, flash % 3 != 0}), 2 + $urandom_range(2));
      end
    end
    // the front-end sends each link in timestamp order
    for (int g = 0; g < 4; g++) send_queue[g].sort() with (item.release_tick);
    drain(12000);
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    offer_percent = 100;
    rd_ready_percent = 100;
    check_counters("workload, random phase");

    // THROUGHPUT BURSTS
    value.window = 400;
    value.allowance = 80;
    value.split_threshold = 16'hFFFF;
    value.beam_threshold = 1199;
    value.late_window = 8;
    load_config(value);
    wait_links_ready();
    for (int phase = 0; phase < 2; phase++) begin
      for (int burst = 0; burst < 2; burst++) begin
        int q;
        q = burst == 0 ? 16 : 8;
        wait_ticks(4);
        base = fe_tick + 2;
        for (int t = 0; t < 240; t++) begin
          for (int g = 0; g < 4; g++) begin
            int latency;
            latency = (phase == 1 && g != 0) ? 40 : 1;
            if (t % 4 != 3)
              fe_send_link(g, make_pulse(base + t - latency + 1, g * GROUP_CHANNELS + (3 * (t / 4) + t % 4) % GROUP_CHANNELS, q, 3,
                                         8'h01), latency);
          end
        end
        first_capture_edge = -1;
        beam_seen = 0;
        wait (beam_seen == 1);
        trigger_delay[phase][burst] = beam_edges_last - first_capture_edge;
        drain(3000);
      end
    end
    figure = 2147483647;
    for (int phase = 0; phase < 2; phase++) begin
      longint cycles;
      cycles = 2 * (trigger_delay[phase][1] - trigger_delay[phase][0]);
      note($sformatf("workload: phase %0d, 300 merged pulses in %0d reference cycles", phase, cycles));
      if (cycles <= 0) fail("workload: the bursts did not fire in order");
      else if (300000 / cycles < figure) figure = int'(300000 / cycles);
    end
    $display("FIGURE pulses_per_kcycle %0d", figure);
    if (model.disorder_violations != 0) fail("workload: the model's merge broke the disorder bound");
    check_counters("workload");
  endtask

  // TEST: RESETS IN EVERY CYCLE OF A TRANSFER
  // Each reset alone and both together, at minimum length, asserted in each reference cycle of the first two ring
  // cycles after the accepting edge and then in later ring cycles, during a load, a geometry write, a geometry
  // read and the continuous status transfer. The load in flight changes W, so the clear shows whether the core
  // took it, and a flash after the reset shows that it runs the whole old or the whole new configuration.
  // After every reset the ring is asked for a load from its first cycle and captured, then the next transfer of
  // the same kind runs undisturbed and a second capture checks its result with exact counters.
  typedef enum int {TRANSFER_CONFIG, TRANSFER_WRITE, TRANSFER_READ, TRANSFER_STATUS} transfer_t;

  localparam int TRANSFER_WRITE_CHANNEL = 20;  // outside the flash, so an open outcome does not reach a record
  localparam int TRANSFER_READ_CHANNEL = 5;    // inside the flash, so each rewrite shows in a record

  tugela_ring_model transfer_ring;
  config_t          transfer_config [3];
  int               transfer_running;          // index of the configuration that the core runs
  logic [63:0]      transfer_word [3];
  int               transfer_write_index;      // word at the write channel
  int               transfer_write_next;
  int               transfer_read_index;       // word at the read channel
  realtime          transfer_reset_time;
  bit               transfer_core_done;
  int               transfer_outcomes [string];   // cases by outcome, printed at the end

  function automatic logic [175:0] transfer_counters();
    logic [175:0] packed_counters;
    packed_counters = {16'(model.counters.singlets), 16'(model.counters.beams), 16'(model.counters.fifo_drops),
                       16'(model.counters.suppressed), 16'(model.counters.flashes), 16'(model.counters.future),
                       16'(model.counters.late), 16'(model.counters.drops[3]), 16'(model.counters.drops[2]),
                       16'(model.counters.drops[1]), 16'(model.counters.drops[0])};
    return packed_counters;
  endfunction

  function automatic frame_t transfer_frame(transfer_t transfer);
    case (transfer)
      TRANSFER_CONFIG: return make_frame(transfer_config[(transfer_running + 1) % 3], 2'b00, 0, '0);
      TRANSFER_WRITE:  return make_frame(core_config, 2'b01, TRANSFER_WRITE_CHANNEL, transfer_word[transfer_write_next]);
      TRANSFER_READ:   return make_frame(core_config, 2'b10, TRANSFER_READ_CHANNEL, '0);
      default:         return make_frame(core_config, 2'b00, 0, '0);
    endcase
  endfunction

  function automatic frame_t transfer_check_frame(transfer_t transfer);
    case (transfer)
      TRANSFER_CONFIG: return make_frame(transfer_config[(transfer_running + 2) % 3], 2'b00, 0, '0);
      TRANSFER_WRITE:  return make_frame(transfer_config[transfer_running], 2'b10, TRANSFER_WRITE_CHANNEL, '0);
      TRANSFER_READ:   return make_frame(transfer_config[transfer_running], 2'b01, TRANSFER_READ_CHANNEL,
                                         transfer_word[(transfer_read_index + 1) % 3]);
      default:         return make_frame(transfer_config[transfer_running], 2'b00, 0, '0);
    endcase
  endfunction

  // Eight pulses of 7 pe at one tick, gated: under each configuration another pre-window, close, late window and
  // beam decision, so the record and trigger show which configuration the core runs
  task automatic transfer_flash();
    longint base;
    wait_links_ready_now();
    base = fe_tick + 6;
    flash_at(base, 0, 8, 28, 8, 1'b1, 2);
    drain_now(2000);
  endtask

  task automatic transfer_ring_reset_assert();
    cfg_rst_n = 1'b0;
    transfer_reset_time = $realtime;
    shadow = tugela_model::reset_config();
    shadow_loaded = 1'b0;
    read_data = '0;
    transfer_ring.ring_reset();
  endtask

  // The reset asserts a quarter reference cycle after a rising edge and lasts its minimum: 16 reference cycles,
  // 200 ns, or 200 ns for both
  task automatic transfer_reset(reset_kind_t kind);
    case (kind)
      RESET_CORE: begin
        fork
          core_reset(16, 0);
          begin
            @(posedge ref_clk);
            #(period_ns / 4.0);
            transfer_reset_time = $realtime;
          end
        join
      end
      RESET_RING: begin
        @(posedge ref_clk);
        #(period_ns / 4.0);
        transfer_ring_reset_assert();
        #200.0;
        cfg_rst_n = 1'b1;
      end
      default: begin
        fork
          core_reset(24, 0);
          begin
            @(posedge ref_clk);
            #(period_ns / 4.0);
            transfer_ring_reset_assert();
            #200.0;
            cfg_rst_n = 1'b1;
          end
        join
      end
    endcase
  endtask

  // The frame shifts at every idle edge and cannot be held without a load, so it is shifted in again until the
  // core side is done. The image of the first capture is kept.
  task automatic transfer_exchange(frame_t frame);
    frame_t first;
    ring_exchange(frame);
    first = image;
    while (!transfer_core_done) begin
      transfer_outcomes["frame shifted in again"]++;
      ring_exchange(frame);
    end
    image = first;
  endtask

  task automatic transfer_image_check(frame_t expected, frame_t free, string when);
    frame_t wrong;
    wrong = (image ^ expected) & ~free;
    for (int k = 0; k < 380; k++) begin
      if (wrong[k] !== 1'b0) begin
        fail($sformatf("%s: image bit %0d is %b, expected %b", when, k, image[k], expected[k]));
        return;
      end
    end
  endtask

  task automatic transfer_reset_case(transfer_t transfer, reset_kind_t kind, int fine, int coarse);
    string        when;
    realtime      accept_time;
    real          ring_cycles;
    config_t      previous;
    config_t      loaded;
    config_t      running;
    logic [175:0] status;
    logic [63:0]  write_previous;
    frame_t       expected;
    frame_t       free;
    frame_t       check;
    bit           took;
    bit           aborted;
    bit           clears;
    when = $sformatf("%0s reset during %0s, %0s %0d", kind == RESET_RING ? "ring" : kind == RESET_CORE ? "core" : "both",
                     transfer == TRANSFER_CONFIG ? "a load" : transfer == TRANSFER_WRITE ? "a geometry write" :
                     transfer == TRANSFER_READ ? "a geometry read" : "the status transfer",
                     fine >= 0 ? "reference cycle" : "ring cycle", fine >= 0 ? fine : coarse);
    if (verbose) note(when);
    previous = core_config;
    loaded = transfer_config[(transfer_running + 1) % 3];
    write_previous = transfer_word[transfer_write_index];
    status = transfer_counters();
    hold_seen = 1'b0;

    // the transfer, and the reset at its offset from the accepting edge. Status transfers run all the time, so
    // a ring reset first restarts them from the ring's start-up, and the tenth ring edge after its release, about
    // where the first one begins, stands in for the accepting edge.
    if (transfer == TRANSFER_STATUS) begin
      @(negedge cfg_clk);
      transfer_ring_reset_assert();
      repeat (4) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (10) @(posedge cfg_clk);
    end
    else begin
      ring_edge(1'b0, 1'b1, 1'b0);
      transfer_ring.accept(transfer == TRANSFER_CONFIG ? loaded : core_config);
      shadow = transfer_ring.shadow;
      shadow_loaded = 1'b1;
    end
    accept_time = $realtime;
    fork
      begin
        @(negedge cfg_clk);
        ring_load = 1'b0;
      end
      begin
        if (fine >= 0) repeat (fine) @(posedge ref_clk);
        else begin
          repeat (coarse) @(posedge cfg_clk);
          repeat (coarse % 6) @(posedge ref_clk);
        end
        transfer_reset(kind);
      end
    join
    ring_cycles = (transfer_reset_time - accept_time) / cfg_period_ns;

    // From the first ring cycle after the release the bench asks for loads and then captures while the ring
    // still sees the core not ready, and shifts in the frame of the next transfer of this kind. The core runs a
    // flash meanwhile.
    check = transfer_check_frame(transfer);
    transfer_core_done = 1'b0;
    fork
      begin
        repeat (3) begin
          @(negedge cfg_clk);
          ring_load = 1'b1;
        end
        transfer_exchange(check);
      end
      begin
        #(2.0 * cfg_period_ns);
        if (transfer == TRANSFER_CONFIG) begin
          took = hold_seen;
          if (!transfer_ring.config_allowed(kind, ring_cycles, previous, loaded, took, running))
            fail($sformatf("%s: the core dropped a load accepted %0.2f ring cycles before", when, ring_cycles));
          if (kind == RESET_RING) begin
            model.cfg = running;
            core_config = running;
            transfer_outcomes[took ? "ring reset, load applied" : "ring reset, load dropped"]++;
          end
        end
        else if (kind == RESET_RING && hold_seen) fail($sformatf("%s: a clear, a false load", when));
        // after a core reset the reload of another W or D clears the histogram a second time, right after the first
        wait_links_ready_now();
        repeat (16) @(posedge ref_clk);
        wait_links_ready_now();
        hold_seen = 1'b0;
        transfer_flash();
        transfer_core_done = 1'b1;
      end
    join
    if (hold_seen) fail($sformatf("%s: a clear after the reset with no load", when));
    transfer_ring.image_after_reset(kind, transfer == TRANSFER_WRITE || transfer == TRANSFER_READ,
                                    transfer == TRANSFER_READ, status, expected, free);
    if (transfer == TRANSFER_STATUS && kind == RESET_CORE) begin
      free[371:196] = '1;
      if (!tugela_ring_model::status_allowed(ring_cycles + 10.0, status, image[371:196]))
        fail($sformatf("%s: status %h after the core reset, last snapshot %h", when, image[371:196], status));
      transfer_outcomes[image[371:196] === status ? "core reset, status snapshot kept" : "core reset, status still 0"]++;
    end
    if (verbose) note($sformatf("first capture %h, check frame %h", image, check));
    transfer_image_check(expected, free, {when, ", first capture"});
    aborted = image[FLAG_ABORTED];
    if (kind == RESET_CORE && (transfer == TRANSFER_WRITE || transfer == TRANSFER_READ))
      transfer_outcomes[aborted ? "core reset, access aborted" : "core reset, access complete"]++;
    if (transfer == TRANSFER_READ &&
        !transfer_ring.read_after_reset(kind, aborted, transfer_word[transfer_read_index], image[195:132]))
      fail($sformatf("%s: geometry data %h with geometry_aborted %b", when, image[195:132], aborted));

    // the next transfer of this kind, undisturbed
    ring_edge(1'b0, 1'b1, 1'b0);
    transfer_ring.accept(check[123:0]);
    shadow = transfer_ring.shadow;
    shadow_loaded = 1'b1;
    clears = shadow.window != core_config.window || shadow.allowance != core_config.allowance;
    hold_seen = 1'b0;
    ring_idle(12);
    model.cfg = shadow;
    core_config = shadow;
    if (transfer == TRANSFER_CONFIG) transfer_running = (transfer_running + 2) % 3;
    ring_idle(18);
    if (transfer == TRANSFER_READ) begin
      transfer_read_index = (transfer_read_index + 1) % 3;
      geometry[TRANSFER_READ_CHANNEL] = transfer_word[transfer_read_index];
      model.geometry[TRANSFER_READ_CHANNEL] = geometry[TRANSFER_READ_CHANNEL];
    end
    if (transfer == TRANSFER_WRITE)
      transfer_write_next = 3 - transfer_write_index - transfer_write_next;

    // its result and exact counters in the next capture, while the frame of the next case goes in and a flash
    // starts after the capture edge
    status = transfer_counters();
    transfer_core_done = 1'b0;
    fork
      transfer_exchange(transfer_frame(transfer));
      begin
        transfer_flash();
        transfer_core_done = 1'b1;
      end
    join
    if (hold_seen !== clears) fail($sformatf("%s: the load after the reset %s", when, clears ? "did not clear" : "cleared"));
    if (image[371:196] !== status) fail($sformatf("%s: counters %h after the next transfer, model %h", when, image[371:196], status));
    if (image[123:0] !== shadow || image[FLAG_LOADED] !== 1'b1)
      fail($sformatf("%s: readback or config_loaded wrong after the next transfer", when));
    if (image[FLAG_BUSY] !== 1'b0 || image[FLAG_CORE_READY] !== 1'b1 || image[FLAG_LOAD_LOST] !== 1'b0 ||
        image[FLAG_ABORTED] !== 1'b0 || image[FLAG_REJECTED] !== 1'b0)
      fail($sformatf("%s: flags %b after the next transfer", when, image[379:372]));
    if (transfer == TRANSFER_WRITE) begin
      int seen_index;
      seen_index = image[195:132] === transfer_word[0] ? 0 : image[195:132] === transfer_word[1] ? 1 :
                   image[195:132] === transfer_word[2] ? 2 : -1;
      if (!tugela_ring_model::write_allowed(kind, ring_cycles, aborted, write_previous,
                                            transfer_word[3 - transfer_write_index - transfer_write_next],
                                            image[195:132]))
        fail($sformatf("%s: the write channel holds %h after a write of %h over %h, geometry_aborted %b", when,
                       image[195:132], transfer_word[3 - transfer_write_index - transfer_write_next],
                       write_previous, aborted));
      else begin
        transfer_outcomes[$sformatf("%0s reset, write %0s", kind == RESET_RING ? "ring" : kind == RESET_CORE ? "core" : "both",
                                    seen_index == transfer_write_index ? "dropped" : "done")]++;
        transfer_write_index = seen_index;
        geometry[TRANSFER_WRITE_CHANNEL] = transfer_word[seen_index];
        model.geometry[TRANSFER_WRITE_CHANNEL] = geometry[TRANSFER_WRITE_CHANNEL];
        transfer_ring.read_completed(image[195:132]);
      end
    end
    else if (image[195:132] !== transfer_ring.read_data)
      fail($sformatf("%s: geometry data %h after the next transfer, expected %h", when, image[195:132],
                     transfer_ring.read_data));
  endtask

  task automatic transfer_sweep(transfer_t transfer, reset_kind_t kind);
    int last;
    last = transfer == TRANSFER_CONFIG ? 10 : transfer == TRANSFER_STATUS ? 12 : 26;
    ring_exchange(transfer_frame(transfer));
    for (int fine = 0; fine < 12; fine += kind == RESET_BOTH ? 2 : 1) begin
      transfer_reset_case(transfer, kind, fine, 0);
      if (failed) return;
    end
    for (int coarse = 2; coarse <= last; coarse += kind == RESET_BOTH ? 3 : coarse >= 14 ? 4 : 1) begin
      transfer_reset_case(transfer, kind, -1, coarse);
      if (failed) return;
    end
  endtask

  task automatic test_transfer_resets();
    note("transfer resets: each reset in each cycle of a load, a geometry write, a geometry read and a status transfer");
    transfer_ring = new();
    transfer_ring.read_data = read_data;
    for (int i = 0; i < 3; i++) begin
      transfer_config[i] = default_config();
      transfer_config[i].window = 9'(24 + 8 * i);
      transfer_config[i].allowance = 9'(16 + 4 * i);
      transfer_config[i].open_threshold = 16'(30 + 10 * i);
      transfer_config[i].close_threshold = 16'(10 + 2 * i);
      transfer_config[i].beam_threshold = 16'(i == 1 ? 60 : 40 + 5 * i);
      transfer_config[i].prewindow = 4'(2 + 2 * i);
      transfer_config[i].late_window = 8'(8 + 4 * i);
      transfer_word[i] = geometry_word(TRANSFER_WRITE_CHANNEL + i, i != 2);
    end
    transfer_running = 0;
    load_config(transfer_config[0]);
    transfer_ring.accept(transfer_config[0]);
    wait_links_ready();
    geometry_setup(0, 7);
    geometry_write(TRANSFER_READ_CHANNEL, transfer_word[0]);
    geometry_write(TRANSFER_WRITE_CHANNEL, transfer_word[0]);
    transfer_read_index = 0;
    transfer_write_index = 0;
    transfer_write_next = 1;
    transfer_flash();

    for (int transfer = 0; transfer < 4; transfer++) begin
      for (int kind = 0; kind < 3; kind++) begin
        transfer_sweep(transfer_t'(transfer), reset_kind_t'(kind));
        if (failed) return;
      end
      // back to a configuration of the set after the cases with both resets
      if (core_config != transfer_config[transfer_running]) load_config(transfer_config[transfer_running]);
      transfer_ring.accept(core_config);
    end
    read_data = transfer_ring.read_data;
    check_counters("transfer resets");
    foreach (transfer_outcomes[outcome]) note($sformatf("transfer resets: %0s in %0d cases", outcome, transfer_outcomes[outcome]));
  endtask

  // WATCHDOG
  realtime watchdog_ns;

  initial begin
    wait (clocks_started);
    #(watchdog_ns);
    fail($sformatf("watchdog: run still busy after %0.0f ns", watchdog_ns));
    $finish;
  end

  // EXPORTED CLOCKS IN RESET
  // The divided clocks stop low within seven reference edges of rst_n falling and stay low.
  int reset_edges;

  always @(posedge ref_clk) begin
    if (core_in_reset) reset_edges++;
    else reset_edges = 0;
    if (monitors_on && reset_edges > 8 && (fe_smp_clk !== 1'b0 || trig_clk !== 1'b0 || rdo_fwd_clk !== 1'b0))
      fail("an exported clock runs or is unknown while rst_n is low");
  end

  // MAIN
  initial begin
    string tests [$];
    string name;

    // Both resets start high and fall once the clocks have run, so that every asynchronous reset sees an edge.
    failed = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    link_valid = '0;
    foreach (link_data[g]) link_data[g] = '0;
    rd_ready = 1'b0;
    ring_in = 1'b0;
    ring_load = 1'b0;
    ring_capture = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_edges = 0;
    rdo_edges = 0;
    last_smp_edge = 0;
    last_rdo_edge = 0;
    fe_tick = 0;
    fe_synced = 1'b0;
    offer_in_reset = 1'b0;
    ready_sample = '0;
    offer_percent = 100;
    ready_in_reset_seen = 1'b0;
    hold_seen = 1'b1;
    alone_not_ready = '0;
    hold_cycles = 0;
    hold_longest = 0;
    first_ready_after_reset = 1'b0;
    first_capture_edge = -1;
    beam_level_last = 1'b0;
    singlet_level_last = 1'b0;
    beam_seen = 0;
    singlet_seen = 0;
    beam_edges_last = 0;
    latency_max = 0;
    latency_count = 0;
    latency_check = 1'b0;
    assembling = '0;
    word_count = 0;
    records_seen = 0;
    rd_valid_sample = 1'b0;
    rd_last_sample = 1'b0;
    rd_data_sample = '0;
    rd_valid_held = 1'b0;
    rd_data_held = '0;
    rd_last_held = 1'b0;
    rd_ready_percent = 100;
    rd_hold_off = 1'b0;
    release_lead = -1;
    core_in_reset = 1'b1;
    monitors_on = 1'b0;
    width_check = 1'b0;
    reset_edges = 0;
    fe_rise = 0;
    fe_fall = 0;
    trig_rise = 0;
    rdo_rise = 0;
    image = '0;
    read_data = '0;
    model_running = 1'b0;
    exact = 1'b1;
    trigger_slack = 0;
    shadow = tugela_model::reset_config();
    shadow_loaded = 1'b0;
    core_config = shadow;
    for (int i = 0; i < 64; i++) begin
      geometry[i] = '0;
      geometry_known[i] = 1'b0;
    end
    model = new();

    verbose = $test$plusargs("verbose");
    model.verbose = verbose;
    if ($value$plusargs("slack=%d", trigger_slack)) exact = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns)) watchdog_ns = 3000.0;
    watchdog_ns = watchdog_ns * 1000.0;
    void'($urandom(seed));
    cfg_period_ns = 50.0;
    cfg_phase_ns = 3.141 + 7.3 * (seed % 7);
    test_list = name;
    while (name.len() > 0) begin
      int comma;
      comma = -1;
      for (int i = 0; i < name.len(); i++) if (name[i] == "," && comma < 0) comma = i;
      if (comma < 0) begin
        tests.push_back(name);
        name = "";
      end
      else begin
        tests.push_back(name.substr(0, comma - 1));
        name = name.substr(comma + 1, name.len() - 1);
      end
    end
    note($sformatf("tests %s, seed %0d, reference period %0.3f ns", test_list, seed, period_ns));
    // A first reset falls just after time zero, so that rst_n and cfg_rst_n give every synchronizer an edge.
    // The simulator clears a flop only at an edge, so from a random start the divided domains can still miss
    // this reset, because their clocks stop in reset and the reference reset may already be low. A release of
    // two reference edges lets the reference reset rise and fall again before the dividers restart, and that
    // fall clears every divided synchronizer. After a full release, in which the divided domains are reset at
    // their first clock edges, the reset that the checks follow finds every reset net high.
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clocks_started = 1'b1;
    // +judge_first_reset judges the outputs in this reset, which the simulator may not have seen act.
    repeat (8) @(posedge ref_clk);
    monitors_on = $test$plusargs("judge_first_reset");
    repeat (16) @(posedge ref_clk);
    monitors_on = 1'b0;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    repeat (2) @(posedge ref_clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (24) @(posedge ref_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (48) @(posedge ref_clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // POWER-UP
    // Both resets together for longer than either minimum. Outputs are judged from the eighth reference edge,
    // when the clocking chapter's rule for the first reset holds in the simulator too.
    repeat (8) @(posedge ref_clk);
    monitors_on = 1'b1;
    width_check = 1'b1;
    repeat (32) @(posedge ref_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(posedge ref_clk);
    #(period_ns / 4.0);
    core_reset_end();
    wait_links_ready();
    ring_idle(16);

    foreach (tests[i]) begin
      if (i > 0) begin
        core_reset(16, 0);
        wait_links_ready();
      end
      case (tests[i])
        "latency":     test_latency();
        "pairs":       test_pairs();
        "early":       test_early();
        "close":       test_close();
        "config":      test_config();
        "ring_resets": test_ring_resets();
        "core_resets": test_core_resets();
        "workload":    test_workload();
        "traffic":     test_traffic();
        "counters":    test_counters();
        "transfer_resets": test_transfer_resets();
        default:       fail($sformatf("unknown test %s", tests[i]));
      endcase
      if (failed) break;
    end

    if (ready_in_reset_seen) fail("a link was ready while the core was in reset");
    if (model.disorder_violations != 0) fail("the merge order broke the disorder bound");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
