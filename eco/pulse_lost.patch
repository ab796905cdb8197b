diff --git a/rtl/accumulator.sv b/rtl/accumulator.sv
index 4ba0223..6bc29ff 100644
--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -4,9 +4,10 @@ module accumulator
 (
   input  logic                     ref_clk,
   input  logic                     ref_rst_n,
+  input  logic                     even_cycle,
   input  logic                     scan_en,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [TS_BITS-1:0]       now,              // not used, the stream carries its own time
+  input  logic [TS_BITS-1:0]       now,              // low bits only, for the lost-pulse aging mark
   input  config_t                  cfg,              // singlet fields only
   input  pulse_t                   in_pulse,         // flags bit 1 only
   input  logic [1:0][TS_BITS-1:0]  slot_start,       // low bits compared, all bits recorded
@@ -31,7 +32,8 @@ module accumulator
   output logic                     fifo_wr_last,
   input  logic                     fifo_room,
   output logic                     singlet_fire,
-  output logic [COUNT_BITS-1:0]    fifo_drop_count
+  output logic [COUNT_BITS-1:0]    fifo_drop_count,
+  output logic                     pulse_lost
 );
 
   localparam int STAMP_BITS = 12;
@@ -162,6 +164,57 @@ module accumulator
     s1_adc <= line_adc;
   end
 
+  // LOST PULSES
+  // A pulse that leaves the line while no flash is open keeps its low timestamp bits. A flash that opens
+  // with its start at most 15 ticks before that timestamp has lost the pulse, because an open flash takes
+  // every pulse from its start on. The kept stamp expires at the second aging mark after it was taken, so
+  // that its distance to any start fits in 7 bits.
+  localparam int LOST_BITS = 7;
+  localparam int LOST_WINDOW = 16;
+
+  logic [1:0]           slot_open;
+  logic                 aging_mark;
+  logic [LOST_BITS-1:0] lost_stamp;
+  logic                 lost_valid;
+  logic                 lost_aged;
+  logic [LOST_BITS-1:0] lost_start;
+  logic [LOST_BITS-1:0] lost_offset;
+  logic                 lost_in_flash;
+
+  assign slot_open = slot_busy & ~slot_closed;
+  assign aging_mark = even_cycle && (now[3:0] == 4'd0);
+  assign lost_start = slot_open[1] ? slot_start[1][LOST_BITS-1:0] : slot_start[0][LOST_BITS-1:0];
+  assign lost_offset = lost_stamp - lost_start;
+  assign lost_in_flash = lost_offset < LOST_BITS'(LOST_WINDOW);
+
+  // The stamp shares the first stage's gate, which opens for every pulse that leaves the line.
+  always_ff @(posedge s1_clk or negedge ref_rst_n) begin
+    if (!ref_rst_n) begin
+      lost_stamp <= '0;
+    end else begin
+      lost_stamp <= line_stamp[LOST_BITS-1:0];
+    end
+  end
+
+  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
+    if (!ref_rst_n) begin
+      lost_valid <= 1'b0;
+      lost_aged <= 1'b0;
+      pulse_lost <= 1'b0;
+    end else begin
+      if (line_valid) begin
+        lost_valid <= slot_open == 2'b00;
+        lost_aged <= 1'b0;
+      end else if (aging_mark) begin
+        lost_valid <= lost_valid && !lost_aged;
+        lost_aged <= lost_valid;
+      end
+      if (lost_valid && slot_open != 2'b00 && lost_in_flash) begin
+        pulse_lost <= 1'b1;
+      end
+    end
+  end
+
   // STAGE 2, GAIN PARTIAL PRODUCTS
   geometry_t   geometry;
   logic [1:0]  s2_take;
@@ -654,6 +707,9 @@ module accumulator
   assert property (@(posedge ref_clk) disable iff (!ref_rst_n) !(in_valid && in_geom));
   assert property (@(posedge ref_clk) disable iff (!ref_rst_n) in_close != 2'b11);
 
+  // Only a core reset clears the lost-pulse flag.
+  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) pulse_lost |=> pulse_lost);
+
   // No pulse reaches a slot while its record is being written.
   assert property (@(posedge ref_clk) disable iff (!ref_rst_n) writing |-> !s3_add[writing_slot]);
   assert property (@(posedge ref_clk) disable iff (!ref_rst_n) writing |-> !s4_add[writing_slot]);
diff --git a/rtl/ring.sv b/rtl/ring.sv
index 3703ec2..29b3687 100644
--- a/rtl/ring.sv
+++ b/rtl/ring.sv
@@ -32,6 +32,7 @@ module ring
   input  logic [COUNT_BITS-1:0] fifo_drop_count,
   input  logic [COUNT_BITS-1:0] beam_count,
   input  logic [COUNT_BITS-1:0] singlet_count,
+  input  logic                  pulse_lost,
 
   // TEST
   input  logic                  scan_en
@@ -69,11 +70,11 @@ module ring
   logic                    geometry_ack;
   logic [63:0]             read_data;
   logic                    status_ack;
-  logic [11*COUNT_BITS-1:0] snapshot;
-  logic [11*COUNT_BITS-1:0] counters;
+  logic [11*COUNT_BITS:0]   snapshot;
+  logic [11*COUNT_BITS:0]   counters;
 
   // STATUS ORDER
-  assign counters = {singlet_count, beam_count, fifo_drop_count, suppressed_count, flash_count,
+  assign counters = {pulse_lost, singlet_count, beam_count, fifo_drop_count, suppressed_count, flash_count,
                      future_count, late_count, ingest_drops[3], ingest_drops[2], ingest_drops[1],
                      ingest_drops[0]};
 
diff --git a/rtl/ring_bridge.sv b/rtl/ring_bridge.sv
index fc9c292..aecf117 100644
--- a/rtl/ring_bridge.sv
+++ b/rtl/ring_bridge.sv
@@ -24,7 +24,7 @@ module ring_bridge
   output logic                  geometry_ack,
   output logic [63:0]           read_data,
   output logic                  status_ack,
-  output logic [11*COUNT_BITS-1:0] snapshot,
+  output logic [11*COUNT_BITS:0] snapshot,
 
   // CORE
   output config_t               cfg,
@@ -36,7 +36,7 @@ module ring_bridge
   output logic [63:0]           geom_wdata,
   input  logic                  geom_done,
   input  logic [63:0]           geom_rdata,
-  input  logic [11*COUNT_BITS-1:0] counters
+  input  logic [11*COUNT_BITS:0] counters
 );
 
   // START-UP
diff --git a/rtl/ring_chain.sv b/rtl/ring_chain.sv
index bc36d0e..86e536b 100644
--- a/rtl/ring_chain.sv
+++ b/rtl/ring_chain.sv
@@ -30,7 +30,7 @@ module ring_chain
   input  logic                  geometry_ack,
   input  logic [63:0]           read_data,
   input  logic                  status_ack,
-  input  logic [11*COUNT_BITS-1:0] snapshot
+  input  logic [11*COUNT_BITS:0] snapshot
 );
 
   localparam int CONFIG_BITS = $bits(config_t);
@@ -254,7 +254,7 @@ module ring_chain
   end
 
   // RETURNED DATA
-  logic [STATUS_BITS-1:0] status;
+  logic [STATUS_BITS:0]   status;
   logic [63:0]            read_copy;
   logic                   read_done;
   logic                   status_clk;
@@ -314,12 +314,13 @@ module ring_chain
     end
   end
 
-  assign flags = {2'b00, config_loaded, geometry_aborted, load_lost, config_rejected, core_ready, busy};
+  assign flags = {1'b0, status[STATUS_BITS], config_loaded, geometry_aborted, load_lost, config_rejected,
+                  core_ready, busy};
 
   // FRAME
   logic [FRAME_BITS-1:0] image;
 
-  assign image = {flags, status, read_copy, 6'd0, 2'b00, previous_config};
+  assign image = {flags, status[STATUS_BITS-1:0], read_copy, 6'd0, 2'b00, previous_config};
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
diff --git a/rtl/tugela_fb.sv b/rtl/tugela_fb.sv
index ce94320..424c2f0 100644
--- a/rtl/tugela_fb.sv
+++ b/rtl/tugela_fb.sv
@@ -109,6 +109,7 @@ module tugela_fb
   logic [COUNT_BITS-1:0] fifo_drop_count;
   logic [COUNT_BITS-1:0] beam_count;
   logic [COUNT_BITS-1:0] singlet_count;
+  logic                  pulse_lost;
 
   ring u_ring (
     .ring_clk         (ring_clk),
@@ -136,6 +137,7 @@ module tugela_fb
     .fifo_drop_count  (fifo_drop_count),
     .beam_count       (beam_count),
     .singlet_count    (singlet_count),
+    .pulse_lost       (pulse_lost),
     .scan_en          (scan_en)
   );
 
@@ -300,6 +302,7 @@ module tugela_fb
   accumulator u_accumulator (
     .ref_clk         (ref_clk),
     .ref_rst_n       (ref_rst_n),
+    .even_cycle      (even_cycle),
     .scan_en         (scan_en),
     .now             (now),
     .cfg             (cfg),
@@ -325,7 +328,8 @@ module tugela_fb
     .fifo_wr_last    (fifo_wr_last),
     .fifo_room       (fifo_room),
     .singlet_fire    (singlet_fire),
-    .fifo_drop_count (fifo_drop_count)
+    .fifo_drop_count (fifo_drop_count),
+    .pulse_lost      (pulse_lost)
   );
 
   // RECORD FIFO
diff --git a/tests/cases/pulse_lost_bad_rtl.sh b/tests/cases/pulse_lost_bad_rtl.sh
new file mode 100755
index 0000000..10d8f5f
--- /dev/null
+++ b/tests/cases/pulse_lost_bad_rtl.sh
@@ -0,0 +1,40 @@
+#!/bin/sh
+# Writes a copy of the design with a broken lost-pulse flag, and a sign-off configuration whose bench is the
+# extra bench's lost-pulse runs. With "stuck" the flag never sets, which the three breach runs must see. With
+# "any" it sets on any kept pulse when a flash opens, whatever its timestamp, which the full-rate run must see.
+set -e
+variant=${1:-stuck}
+out=${2:-build/cases/pulse_lost_$variant}
+mkdir -p "$out"
+
+case $variant in
+  stuck)
+    sed "s/pulse_lost <= 1'b1;/pulse_lost <= 1'b0;/" rtl/accumulator.sv > "$out/accumulator.sv"
+    grep -q "pulse_lost <= 1'b0;$" "$out/accumulator.sv"
+    ;;
+  any)
+    sed "s/assign lost_in_flash = .*/assign lost_in_flash = 1'b1;/" rtl/accumulator.sv > "$out/accumulator.sv"
+    grep -q "assign lost_in_flash = 1'b1;" "$out/accumulator.sv"
+    ;;
+  *)
+    echo "variant must be stuck or any" >&2
+    exit 1
+    ;;
+esac
+
+python3 - "$out" "$variant" <<'PY'
+import json, sys
+out, variant = sys.argv[1:]
+design = json.load(open("design.json"))
+design["files"] = [out + "/accumulator.sv" if f == "rtl/accumulator.sv" else f for f in design["files"]]
+design["bench"] = {"top": "flash_rate_tb", "files": ["tests/flash_rate_tb.sv"], "inc": [], "data": [],
+                   "seconds": 40, "timescale": "1ns/1ps",
+                   "plusargs": ["+test=lost_spacing +seed=8", "+test=lost_order +seed=9", "+test=lost_idle +seed=10",
+                                "+test=full_rate +seed=11"]}
+json.dump(design, open(out + "/design.json", "w"), indent=2)
+config = 'include = "signoff/tugela_fb.limits.toml"\ndesign = "%s/design.json"\n' % out
+for macro in design["macros"]:
+    config += '\n[[macro]]\nname = "%s"\n' % macro
+open(out + "/pulse_lost_%s.toml" % variant, "w").write(config)
+PY
+echo "signoff run $out/pulse_lost_$variant.toml --only design,bench --out build/signoff/pulse_lost_$variant"
diff --git a/tests/flash_rate_tb.sv b/tests/flash_rate_tb.sv
index 149cacd..97151fc 100644
--- a/tests/flash_rate_tb.sv
+++ b/tests/flash_rate_tb.sv
@@ -1,4 +1,4 @@
-// Extra bench of the flash builder: worst flashes at the full channel rate, forwarded adds and the record rate.
+// Extra bench of the flash builder: worst flashes at the full channel rate, forwarded adds, the record rate and lost pulses.
 `timescale 1ns/1ps
 
 module flash_rate_tb;
@@ -8,6 +8,7 @@ module flash_rate_tb;
   localparam int FRAME_BITS = 380;
   localparam int MAX_FLASHES = 64;
   localparam int HIT_SPACING = CHANNELS / 2;       // ticks between two pulses of one channel
+  localparam int RULE_SPACING = CHANNELS / 2 + 1;  // the same at the front-end's limit, one pulse in any 25 ticks
   localparam int LINK_LATENCY = 4;                 // front-end latency, ticks
   localparam int TAKE_AFTER_SINGLET = 5;           // ref edges from a singlet fire in an odd cycle to its pad pulse
 
@@ -268,9 +269,12 @@ module flash_rate_tb;
   endtask
 
   // FRONT-END LINKS
-  // Each link sends its records in order, each no earlier than the edge at which its age is LINK_LATENCY.
+  // Each link sends its records in the order queued, each no earlier than the edge at which its age is
+  // LINK_LATENCY, and at most one every link_gap ticks.
   logic [63:0] link_record [4][$];
   int          link_due [4][$];
+  int          link_gap [4] = '{1, 1, 1, 1};
+  int          link_free [4] = '{0, 0, 0, 0};        // first tick at which the link may send again
   int          next_edge = 0;                      // timestamp of the coming sample edge
   bit          time_known = 0;
   int          sync_edge = 0;                      // reference edge of tick 0
@@ -280,16 +284,18 @@ module flash_rate_tb;
       next_edge = 1;
       time_known = 1;
       sync_edge = ref_count;
+      link_free = '{0, 0, 0, 0};
     end else begin
       next_edge = next_edge + 1;
     end
     for (int g = 0; g < 4; g++) begin
-      if (time_known && link_record[g].size() != 0 && link_due[g][0] <= next_edge) begin
+      if (time_known && link_record[g].size() != 0 && link_due[g][0] <= next_edge && link_free[g] <= next_edge) begin
         pl_valid[g] = 1'b1;
         pl_data[g] = link_record[g][0];
         if (pl_ready[g]) begin
           void'(link_record[g].pop_front());
           void'(link_due[g].pop_front());
+          link_free[g] = next_edge + link_gap[g];
         end
       end else begin
         pl_valid[g] = 1'b0;
@@ -554,16 +560,20 @@ module flash_rate_tb;
     if (records < wanted) fail($sformatf("%0d records read, %0d expected", records, wanted));
   endtask
 
+  bit lost_expected = 0;                           // a pulse of some flash left the delay line before its slot opened
+
   task automatic check_counters(input int fifo_drops, input int opened);
     read_status();
+    if (image[378] !== lost_expected) fail($sformatf("pulse_lost %0d, expected %0d", image[378], lost_expected));
+    if (image[379] !== 1'b0) fail("reserved frame bit 379 is set");
     if (image[275:260] != 0) fail($sformatf("late_count %0d", image[275:260]));
     if (image[291:276] != 0) fail($sformatf("future_count %0d", image[291:276]));
     if (image[259:196] != 0) fail("ingest drops");
     if (image[323:308] != 0) fail($sformatf("suppressed_count %0d", image[323:308]));
     if (image[339:324] != 16'(fifo_drops)) fail($sformatf("fifo_drop_count %0d, expected %0d", image[339:324], fifo_drops));
     if (image[307:292] != 16'(opened)) fail($sformatf("flash_count %0d, expected %0d", image[307:292], opened));
-    $display("status: late %0d, flashes %0d, fifo drops %0d, singlet %0d", image[275:260], image[307:292],
-             image[339:324], image[371:356]);
+    $display("status: late %0d, flashes %0d, fifo drops %0d, singlet %0d, pulse lost %0d", image[275:260],
+             image[307:292], image[339:324], image[371:356], image[378]);
   endtask
 
   // DEFAULT CONFIGURATION
@@ -1016,6 +1026,189 @@ module flash_rate_tb;
     check_counters(drops, flashes);
   endtask
 
+  // LOST PULSES
+  // In each case the pre-window pulse f, channel 24 at c - 8, is taken at the merge more than
+  // DELAY_CYCLES cycles ahead of the crossing pulse, channel 47 at c, because link 3 breaks one
+  // of its obligations. f leaves the line before the flash's slot opens, is missing from the
+  // record, and sets pulse_lost. The allowance and window keep every pulse of the cases in time.
+  localparam int LOST_TOTAL = 4 * 5;               // 5 pe on every charged pulse
+  localparam int LOST_CHANNEL = 2 * GROUP_CHANNELS;
+  localparam int CROSSING_CHANNEL = CHANNELS - 1;
+
+  task automatic lost_config();
+    cfg_allowance = 80;
+    cfg_window = 32;
+    lost_expected = 1;
+  endtask
+
+  // Channels 36 to 46 fire every 2 ticks over the pre-window with no charge, 44 records ahead of the
+  // crossing pulse on link 3. Their geometry words are disabled, so no record holds them.
+  task automatic run_lost_spacing();
+    int ts;
+    int f;
+    int used [$];
+    lost_config();
+    for (int j = 0; j < GROUP_CHANNELS - 1; j++) channel_enable[3 * GROUP_CHANNELS + j] = 0;
+    for (int channel = 0; channel < CHANNELS; channel++) used.push_back(channel);
+    cfg_open = (2 * GROUP_CHANNELS + 2) * LOST_TOTAL / 4;
+    setup_core(used);
+    ts = now_tick() + 40;
+    f = new_flash(ts - cfg_prewindow, isolated_length());
+    send(2, ts - cfg_prewindow, LOST_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, -1);
+    for (int channel = 0; channel < 2 * GROUP_CHANNELS; channel++) begin
+      send(channel / GROUP_CHANNELS, ts, channel, LOST_TOTAL, LOST_TOTAL / 4, f);
+    end
+    for (int offset = cfg_prewindow; offset > 0; offset -= 2) begin
+      for (int j = 0; j < GROUP_CHANNELS - 1; j++) send(3, ts - offset, 3 * GROUP_CHANNELS + j, 0, 0, -1);
+    end
+    send(3, ts, CROSSING_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, f);
+    $display("spacing breach: flash %0d at tick %0d, %0d records ahead of the crossing pulse on link 3", f, ts,
+             link_record[3].size() - 1);
+    wait_records(1);
+    check_record(0, 0, "spacing breach");
+    check_counters(0, 1);
+  endtask
+
+  // Link 3 sends its channels of the flash, then two older pulses of every channel from before the
+  // flash, then the crossing pulse. It never idles and keeps the spacing, but breaks the order.
+  task automatic run_lost_order();
+    int ts;
+    int f;
+    int used [$];
+    lost_config();
+    for (int channel = 0; channel < CHANNELS; channel++) used.push_back(channel);
+    cfg_open = (GROUP_CHANNELS + 1) * LOST_TOTAL / 4;
+    setup_core(used);
+    ts = now_tick() + 80;
+    f = new_flash(ts - cfg_prewindow, isolated_length());
+    send(2, ts - cfg_prewindow, LOST_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, -1);
+    for (int j = 0; j < GROUP_CHANNELS - 1; j++) send(3, ts, 3 * GROUP_CHANNELS + j, LOST_TOTAL, LOST_TOTAL / 4, f);
+    for (int j = 0; j < GROUP_CHANNELS; j++) begin
+      send(3, ts - 2 * RULE_SPACING - j, 3 * GROUP_CHANNELS + j, 0, 0, -1);
+      send(3, ts - RULE_SPACING - j, 3 * GROUP_CHANNELS + j, 0, 0, -1);
+    end
+    send(3, ts, CROSSING_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, f);
+    $display("order breach: flash %0d at tick %0d, %0d older records ahead of the crossing pulse on link 3", f, ts,
+             2 * GROUP_CHANNELS);
+    wait_records(1);
+    check_record(0, 0, "order breach");
+    check_counters(0, 1);
+  endtask
+
+  // Link 3 sends one record in three ticks while records wait, so the crossing pulse reaches the merge
+  // at age L + 33 and the pre-window pulse leaves the line 4 cycles before the slot opens. Afterwards
+  // the flag must survive captures and a ring reset, and clear at a core reset.
+  task automatic run_lost_idle();
+    int ts;
+    int f;
+    int used [$];
+    lost_config();
+    for (int channel = 0; channel < CHANNELS; channel++) used.push_back(channel);
+    cfg_open = CHANNELS * LOST_TOTAL / 4;
+    setup_core(used);
+    link_gap[3] = 3;
+    ts = now_tick() + 40;
+    f = new_flash(ts - cfg_prewindow, isolated_length());
+    send(2, ts - cfg_prewindow, LOST_CHANNEL, LOST_TOTAL, LOST_TOTAL / 2, -1);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      if (channel != LOST_CHANNEL) send(channel / GROUP_CHANNELS, ts, channel, LOST_TOTAL, LOST_TOTAL / 2, f);
+    end
+    $display("idle link: flash %0d at tick %0d, link 3 sends one record in %0d ticks", f, ts, link_gap[3]);
+    wait_records(1);
+    check_record(0, 0, "idle link");
+    check_counters(0, 1);
+    link_gap[3] = 1;
+
+    // STICKY FLAG
+    read_status();
+    if (!image[378]) fail("a capture cleared pulse_lost");
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    repeat (4) @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    repeat (16) @(negedge cfg_clk);
+    wait_status();
+    if (!image[378]) fail("a ring reset cleared pulse_lost in the core");
+    @(negedge ref_clk);
+    rst_n = 1'b0;
+    repeat (16) @(negedge ref_clk);
+    rst_n = 1'b1;
+    wait_status();
+    if (image[378]) fail("pulse_lost stayed set through a core reset");
+    $display("pulse_lost kept through a capture and a ring reset, cleared by a core reset");
+  endtask
+
+  // Captures until the ring sees the core ready, then once more after a whole status transfer.
+  task automatic wait_status();
+    int tries = 0;
+    do begin
+      read_status();
+      tries++;
+    end while (!image[373] && tries < 40);
+    if (tries >= 40) fail("the ring never saw the core ready");
+    repeat (20) @(negedge cfg_clk);
+    read_status();
+  endtask
+
+  // FULL RATE
+  // Every channel keeps the spacing, the order and the latency. Channel 11, whose geometry word is
+  // disabled, fires without charge ahead of each flash, so that a pulse leaves the line without a
+  // slot shortly before each opening. The isolated flashes take the drain pattern of link 2, whose
+  // pre-window pulse enters the line 70 cycles ahead of the crossing pulse. A stretch of one-tick
+  // bursts every RULE_SPACING ticks then offers the highest rate that the spacing allows. Its
+  // bursts are not drained through one queue, because a drained burst would still be in the merge
+  // when the next one starts, and the sum would cross on a pulse of the next burst.
+  localparam int QUIET_CHANNEL = GROUP_CHANNELS - 1;
+
+  task automatic full_rate_burst(input int ts, input int quiet_lead, input bit drained, input int f);
+    send(0, ts - quiet_lead, QUIET_CHANNEL, 0, 0, -1);
+    for (int g = 0; g < 4; g++) begin
+      for (int offset = cfg_prewindow; offset >= 0; offset--) begin
+        for (int j = 0; j < GROUP_CHANNELS; j++) begin
+          int channel = g * GROUP_CHANNELS + j;
+          int channel_offset = drained ? drain_offset(channel) : 0;
+          if (channel != QUIET_CHANNEL && channel_offset == offset) begin
+            send(g, ts - offset, channel, DRAIN_TOTAL, DRAIN_TOTAL / 2, f);
+          end
+        end
+      end
+    end
+  endtask
+
+  task automatic run_full_rate();
+    int ts;
+    int first;
+    int f;
+    int stretch = 12;
+    int period = RULE_SPACING;
+    int lead [3];
+    int used [$];
+    lead = '{20, 24, 16};
+    cfg_allowance = 40;
+    cfg_open = (CHANNELS - 1) * DRAIN_TOTAL / 4;
+    channel_enable[QUIET_CHANNEL] = 0;
+    for (int channel = 0; channel < CHANNELS; channel++) used.push_back(channel);
+    setup_core(used);
+    ts = now_tick() + 40;
+    for (int n = 0; n < 3; n++) begin
+      f = new_flash(ts - cfg_prewindow, isolated_length());
+      full_rate_burst(ts, lead[n], 1, f);
+      $display("drain flash %0d at tick %0d, quiet pulse %0d ticks ahead", f, ts, lead[n]);
+      ts = ts + 200;
+      wait_tick(ts - 40);
+    end
+    first = ts;
+    f = new_flash(first - cfg_prewindow, (stretch - 1) * period + isolated_length());
+    for (int b = 0; b < stretch; b++) begin
+      full_rate_burst(first + b * period, lead[0], 0, f);
+      wait_tick(first + b * period + period - 12);
+    end
+    $display("sustained flash %0d from tick %0d, %0d bursts %0d ticks apart", f, first, stretch, period);
+    wait_records(4);
+    for (int r = 0; r < records; r++) check_record(r, r, $sformatf("full rate %0d", r));
+    check_counters(0, 4);
+  endtask
+
   // MAIN
   initial begin
     default_config();
@@ -1028,6 +1221,10 @@ module flash_rate_tb;
       "forward": run_forward();
       "period": run_period();
       "release": run_release();
+      "lost_spacing": run_lost_spacing();
+      "lost_order": run_lost_order();
+      "lost_idle": run_lost_idle();
+      "full_rate": run_full_rate();
       default: fail("unknown test");
     endcase
     if (word_index != 0) fail("a record was cut");
