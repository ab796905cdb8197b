// Transaction-level reference model of the flash builder: pulse records in, records, triggers and counters out.
package tugela_model_pkg;
  import tugela_pkg::*;

  // SATURATING HELPERS
  function automatic longint unsigned sat_unsigned(longint unsigned value, int bits, ref bit clamped);
    longint unsigned limit;
    limit = (64'd1 << bits) - 1;
    if (value > limit) begin
      clamped = 1'b1;
      return limit;
    end
    return value;
  endfunction

  function automatic longint sat_signed(longint value, int bits, ref bit clamped);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      clamped = 1'b1;
      return high;
    end
    if (value < low) begin
      clamped = 1'b1;
      return low;
    end
    return value;
  endfunction

  // Signed distance a - b of two ticks modulo 2^22, in -2^21 .. 2^21-1
  function automatic int tick_diff(logic [21:0] a, logic [21:0] b);
    logic [21:0] d;
    d = a - b;
    return int'(signed'({{10{d[21]}}, d}));
  endfunction

  // FLASH
  class tugela_flash;
    int unsigned     number;
    logic [21:0]     start;
    logic [21:0]     stop;            // first tick after the interval, valid when closed
    bit              beam;
    bit              singlet;
    longint unsigned q;
    longint unsigned p;
    longint          sy;
    longint          sz;
    longint unsigned syy;
    longint unsigned szz;
    int unsigned     count;
    longint unsigned vector [64];
    bit              adc_saturated;
    bit              channel_saturated;
    bit              sum_saturated;

    function new(int unsigned number, logic [21:0] start, bit beam);
      this.number = number;
      this.start = start;
      this.beam = beam;
      foreach (vector[i]) vector[i] = 0;
    endfunction

  endclass

  // PIPELINE ITEM
  typedef struct {
    bit          valid;           // a pulse
    pulse_t      pulse;
    longint      capture_edge;    // sample edge of the link input register
    bit          late;
    bit [1:0]    close;
    bit [1:0]    dump;
    longint      exit_cycle;
  } item_t;

  typedef struct {
    longint      sample_edge;            // sample edge that starts the pad pulse
    longint      capture_edge;    // capture of the pulse that fired it, beam only
    int          number;          // flash number
  } trigger_t;

  typedef struct {
    logic [1023:0] words;
    int            number;
  } record_t;

  typedef struct {
    int          state;           // 0 free, 1 open, 2 closed, 3 dumping
    logic [21:0] start;
    logic [21:0] stop;
    logic [15:0] number;
    bit          beam;
    longint      peak;
    bit          valley;
    int          ticks;
    longint      beam_sum;
    bit          fired;
    int          wait_count;
  } segment_slot_t;

  typedef struct {
    bit [1:0]          busy;
    bit [1:0]          closed;
    logic [1:0][21:0]  start;
    logic [1:0][21:0]  stop;
    logic [1:0][15:0]  number;
    bit [1:0]          beam;
  } descriptors_t;

  typedef struct {
    int     slot;
    longint ready;
  } dump_request_t;

  typedef struct {
    longint drops [4];
    longint late;
    longint future;
    longint flashes;
    longint suppressed;
    longint fifo_drops;
    longint beams;
    longint singlets;
  } counters_t;

  // 12-bit timestamp order of the segmenter
  function automatic bit newer(logic [21:0] a, logic [21:0] b);
    logic [11:0] d;
    d = a[11:0] - b[11:0];
    return d >= 1 && d <= 2047;
  endfunction

  function automatic longint saturate(longint value, longint limit);
    return value > limit ? limit : value;
  endfunction

  // MODEL
  // Cycle-stepped from the bench once per reference cycle. The queues, merge, histogram, segmenter, accumulator
  // writer and trigger unit follow their chapters cycle by cycle, so the model predicts the merged order, every
  // evaluation, every record and every trigger edge. It does not see geometry bubbles or the start of a clear
  // after a load, which the ring places asynchronously; the bench marks runs with either as not cycle-exact.
  class tugela_model;
    config_t          cfg;
    logic [63:0]      geometry [64];
    longint           cycle;
    logic [21:0]      now;
    bit               even;

    // QUEUES
    item_t            sram [4][$];
    item_t            ingest_item [4];
    bit               ingest_valid [4];
    item_t            read_item [4];
    bit               read_valid [4];
    item_t            fetch_item [4];
    bit               fetch_valid [4];
    item_t            spare_item [4];
    bit               spare_valid [4];
    int               occupancy_odd [4];
    int               buffer_odd [4];
    int               take_link;

    // HISTOGRAM
    int               partial_total [2][longint];
    int               partial_prompt [2][longint];
    int               partial_mult [2][longint];
    longint           delta_total [longint];
    longint           delta_prompt [longint];
    longint           delta_mult [longint];
    longint           sum_total;
    longint           sum_prompt;
    longint           sum_mult;
    int               depth;
    longint           busy_until;
    longint           clear_start;
    item_t            eval_item [longint];

    // SEGMENTER
    logic [21:0]      stream_time;
    longint           shape_entry [longint];
    bit               previous_open;
    longint           previous_shape;
    segment_slot_t    slots [2];
    logic [15:0]      flash_number;
    logic [21:0]      last_end;
    bit               last_end_known;
    descriptors_t     visible [$];

    // ACCUMULATOR
    item_t            line [$];
    tugela_flash      flashes [2];
    bit               retired [2];
    logic [15:0]      retired_number [2];
    dump_request_t    dumps [$];
    longint           writer_free;
    longint           dump_done_at [2];
    int               fifo_used;
    longint           release_cycles [$];  // places that the readout frees ahead of its last word
    int               released_early;
    longint           take_cycles [$];     // writer takes and their outcome, for the bench
    bit               take_written [$];

    // TRIGGERS
    longint           beam_fires [$];
    longint           beam_capture [$];
    int               beam_number [$];
    longint           singlet_fires [$];
    int               singlet_number [$];
    int               beam_events;
    int               beam_issued;
    bit               beam_issue;
    int               beam_pending_number [$];
    longint           beam_pending_capture [$];
    int               singlet_events;
    int               singlet_issued;
    bit               singlet_issue;
    int               singlet_pending_number [$];
    longint           beam_issue_capture;
    int               beam_issue_number;
    int               singlet_issue_number;

    // RESULTS
    record_t          records [$];
    trigger_t         beam_triggers [$];
    trigger_t         singlet_triggers [$];
    counters_t        counters;
    longint           merged;
    logic [21:0]      newest_merged;
    bit               verbose;
    int               disorder_violations;

    function new();
      cfg = reset_config();
      foreach (geometry[i]) geometry[i] = '0;
      reset();
    endfunction

    static function config_t reset_config();
      config_t value;
      value.open_threshold = 20;
      value.close_threshold = 10;
      value.split_threshold = 15;
      value.beam_threshold = 100;
      value.min_multiplicity = 3;
      value.valley_fraction = 128;
      value.singlet_fraction = 128;
      value.window = 64;
      value.allowance = 32;
      value.shape = 4;
      value.prewindow = 4;
      value.late_window = 32;
      value.beam_enable = 1'b1;
      value.singlet_enable = 1'b1;
      return value;
    endfunction

    // CORE RESET
    // Everything of the core but the geometry SRAM; the configuration is set by the bench from the ring.
    function void reset();
      cycle = 0;
      now = 0;
      even = 0;
      for (int g = 0; g < 4; g++) begin
        sram[g].delete();
        ingest_valid[g] = 0;
        read_valid[g] = 0;
        fetch_valid[g] = 0;
        spare_valid[g] = 0;
        occupancy_odd[g] = 0;
        buffer_odd[g] = 0;
        counters.drops[g] = 0;
      end
      take_link = -1;
      for (int p = 0; p < 2; p++) begin
        partial_total[p].delete();
        partial_prompt[p].delete();
        partial_mult[p].delete();
      end
      delta_total.delete();
      delta_prompt.delete();
      delta_mult.delete();
      sum_total = 0;
      sum_prompt = 0;
      sum_mult = 0;
      depth = effective_depth();
      busy_until = 520;
      clear_start = 0;
      eval_item.delete();
      stream_time = 0;
      shape_entry.delete();
      previous_open = 0;
      previous_shape = 0;
      for (int k = 0; k < 2; k++) begin
        slots[k] = '{default: 0};
        flashes[k] = new(0, 0, 0);
        retired[k] = 0;
        retired_number[k] = 0;
        dump_done_at[k] = -1;
      end
      flash_number = 0;
      last_end = 0;
      last_end_known = 0;
      visible.delete();
      line.delete();
      dumps.delete();
      writer_free = 0;
      fifo_used = 0;
      release_cycles.delete();
      released_early = 0;
      beam_fires.delete();
      beam_capture.delete();
      beam_number.delete();
      singlet_fires.delete();
      singlet_number.delete();
      beam_events = 0;
      beam_issued = 0;
      beam_issue = 0;
      singlet_events = 0;
      singlet_issued = 0;
      singlet_issue = 0;
      beam_pending_number.delete();
      beam_pending_capture.delete();
      singlet_pending_number.delete();
      counters.late = 0;
      counters.future = 0;
      counters.flashes = 0;
      counters.suppressed = 0;
      counters.fifo_drops = 0;
      counters.beams = 0;
      counters.singlets = 0;
      merged = 0;
      newest_merged = 0;
      disorder_violations = 0;
    endfunction

    function int effective_depth();
      int value;
      value = cfg.allowance + cfg.window;
      return value > 500 ? 500 : value;
    endfunction

    // A clear of the histogram, as a load that changes W or D starts it
    function void start_clear();
      clear_start = cycle + 1;
      busy_until = cycle + 521;
    endfunction

    function bit busy();
      return cycle < busy_until;
    endfunction

    function descriptors_t current_descriptors();
      descriptors_t d;
      for (int k = 0; k < 2; k++) begin
        d.busy[k] = slots[k].state != 0;
        d.closed[k] = slots[k].state >= 2;
        d.start[k] = slots[k].start;
        d.stop[k] = slots[k].stop;
        d.number[k] = slots[k].number;
        d.beam[k] = slots[k].beam;
      end
      return d;
    endfunction

    function int head_count(int g);
      return int'(fetch_valid[g]) + int'(spare_valid[g]);
    endfunction

    function item_t head(int g);
      return spare_valid[g] ? spare_item[g] : fetch_item[g];
    endfunction

    function void pop_head(int g);
      if (spare_valid[g]) spare_valid[g] = 0;
      else fetch_valid[g] = 0;
    endfunction

    // ONE REFERENCE CYCLE
    // Called in the middle of each cycle with the cycle's parity, the value of now, the sample edge index and
    // the records that the link input registers took at the sample_edge that began the cycle.
    function void step(bit cycle_even, logic [21:0] tick, longint sample_edge, bit captured [4], pulse_t data [4]);
      item_t r4;
      bit    r4_valid;

      cycle++;
      even = cycle_even;
      now = tick;
      if (busy()) depth = effective_depth();

      // SUMS AT THE START OF THE CYCLE
      if (delta_total.exists(cycle)) begin
        sum_total += delta_total[cycle];
        sum_prompt += delta_prompt[cycle];
        sum_mult += delta_mult[cycle];
        delta_total.delete(cycle);
        delta_prompt.delete(cycle);
        delta_mult.delete(cycle);
      end
      if (busy() && cycle >= clear_start + 8) begin
        for (int p = 0; p < 2; p++) begin
          partial_total[p].delete();
          partial_prompt[p].delete();
          partial_mult[p].delete();
        end
        delta_total.delete();
        delta_prompt.delete();
        delta_mult.delete();
        sum_total = 0;
        sum_prompt = 0;
        sum_mult = 0;
      end

      // EDGE THAT BEGAN THIS CYCLE
      r4_valid = 0;
      if (take_link >= 0) begin
        r4 = head(take_link);
        pop_head(take_link);
        r4_valid = 1;
        take_link = -1;
      end
      if (cycle_even) begin
        for (int g = 0; g < 4; g++) begin
          if (occupancy_odd[g] >= 1 && buffer_odd[g] <= 1 && sram[g].size() > 0) begin
            read_item[g] = sram[g].pop_front();
            read_valid[g] = 1;
          end
          if (captured[g]) begin
            item_t entry;
            int    low;
            low = g * GROUP_CHANNELS;
            entry = '{default: 0};
            entry.valid = 1;
            entry.pulse = data[g];
            entry.capture_edge = sample_edge;
            if (data[g].channel < low || data[g].channel > low + GROUP_CHANNELS - 1 || data[g].prompt > data[g].total)
              counters.drops[g] = saturate(counters.drops[g] + 1, 65535);
            else begin
              ingest_item[g] = entry;
              ingest_valid[g] = 1;
            end
          end
        end
      end
      else begin
        for (int g = 0; g < 4; g++) begin
          if (read_valid[g]) begin
            if (fetch_valid[g]) begin
              spare_item[g] = fetch_item[g];
              spare_valid[g] = 1;
            end
            fetch_item[g] = read_item[g];
            fetch_valid[g] = 1;
            read_valid[g] = 0;
          end
          if (ingest_valid[g]) begin
            sram[g].push_back(ingest_item[g]);
            ingest_valid[g] = 0;
          end
          occupancy_odd[g] = sram[g].size();
          buffer_odd[g] = head_count(g);
        end
      end

      // HISTOGRAM UPDATE OF THE MERGED PULSE REGISTER
      if (r4_valid) begin
        int age;
        age = int'(22'(now - r4.pulse.ts));
        r4.late = age >= depth;
        if (r4.late) counters.late = saturate(counters.late + 1, 65535);
        else begin
          int     p;
          longint ts;
          int     add_total;
          int     add_prompt;
          int     old_total;
          int     old_prompt;
          int     old_mult;
          int     new_total;
          int     new_prompt;
          int     new_mult;
          p = cycle_even ? 0 : 1;
          ts = r4.pulse.ts;
          old_total = partial_total[p].exists(ts) ? partial_total[p][ts] : 0;
          old_prompt = partial_prompt[p].exists(ts) ? partial_prompt[p][ts] : 0;
          old_mult = partial_mult[p].exists(ts) ? partial_mult[p][ts] : 0;
          add_total = r4.pulse.total[13:2];
          add_prompt = r4.pulse.prompt[13:2];
          new_total = old_total + add_total > 8191 ? 8191 : old_total + add_total;
          new_prompt = old_prompt + add_prompt > 8191 ? 8191 : old_prompt + add_prompt;
          new_mult = old_mult + 1 > 63 ? 63 : old_mult + 1;
          partial_total[p][ts] = new_total;
          partial_prompt[p][ts] = new_prompt;
          partial_mult[p][ts] = new_mult;
          add_delta(cycle + 4, new_total - old_total, new_prompt - old_prompt, new_mult - old_mult);
        end
        eval_item[cycle + 4] = r4;
        if (verbose) $display("model R4 even %0d ch %0d ts %0d now %0d late %0d", cycle_even, r4.pulse.channel, r4.pulse.ts, now, r4.late);
      end

      // EXPIRY OF THIS TICK
      if (!cycle_even && !busy()) begin
        longint ts;
        longint total;
        longint prompt;
        longint mult;
        ts = longint'(22'(now - depth));
        total = 0;
        prompt = 0;
        mult = 0;
        for (int p = 0; p < 2; p++) begin
          if (partial_total[p].exists(ts)) begin
            total += partial_total[p][ts];
            prompt += partial_prompt[p][ts];
            mult += partial_mult[p][ts];
            partial_total[p].delete(ts);
            partial_prompt[p].delete(ts);
            partial_mult[p].delete(ts);
          end
        end
        if (mult != 0) add_delta(cycle + 5, -total, -prompt, -mult);
      end

      // ACCUMULATOR, RECORD WRITER AND SLOT RELEASE
      accumulate();

      // TRIGGER UNIT AT THE SAMPLE EDGE
      if (cycle_even) issue_triggers(sample_edge);

      // SEGMENTER
      segment();

      // MERGE DECISION OF THIS CYCLE
      merge_decision();
    endfunction

    function void add_delta(longint at, longint total, longint prompt, longint mult);
      if (!delta_total.exists(at)) begin
        delta_total[at] = 0;
        delta_prompt[at] = 0;
        delta_mult[at] = 0;
      end
      delta_total[at] += total;
      delta_prompt[at] += prompt;
      delta_mult[at] += mult;
    endfunction

    // MERGE
    function void merge_decision();
      int best;
      int best_age;
      if (busy()) return;
      best = -1;
      best_age = -1;
      for (int g = 0; g < 4; g++) begin
        if (head_count(g) > 0) begin
          int age;
          age = int'(22'(now - head(g).pulse.ts));
          if (age > best_age) begin
            best = g;
            best_age = age;
          end
        end
      end
      if (best < 0) return;
      if (best_age >= (1 << 21) + 1) begin
        pop_head(best);
        counters.future = saturate(counters.future + 1, 65535);
        return;
      end
      take_link = best;
      merged++;

      // Disorder bound of the merge: nothing merged before a pulse of age a is a or more ticks younger
      if (merged > 1 && tick_diff(newest_merged, head(best).pulse.ts) > best_age - 1) disorder_violations++;
      if (merged == 1 || tick_diff(head(best).pulse.ts, newest_merged) > 0) newest_merged = head(best).pulse.ts;
    endfunction


    // SEGMENTER
    function void segment();
      item_t       it;
      bit          has_item;
      bit          tick;
      bit          counting;
      longint      q;
      logic [21:0] ts;
      longint      shape;
      bit          open_condition;
      bit          open_crossing;
      bit          close_condition;
      bit          split_crossing;
      bit          valley_condition;
      int          start_state [2];
      bit          closing [2];
      bit          split_suppressed [2];
      bit          any_open;
      int          depth_s;
      int          prewindow;

      has_item = eval_item.exists(cycle);
      if (has_item) begin
        it = eval_item[cycle];
        eval_item.delete(cycle);
      end
      else it = '{default: 0};
      it.close = 0;
      it.dump = 0;

      // Slots released by the accumulator become free for this evaluation
      for (int k = 0; k < 2; k++) begin
        if (dump_done_at[k] >= 0 && dump_done_at[k] <= cycle && slots[k].state == 3) begin
          slots[k].state = 0;
          dump_done_at[k] = -1;
        end
      end

      tick = even && cycle > 4;
      counting = it.valid && !it.late;
      q = it.pulse.total[13:2];
      ts = it.pulse.ts;

      if (tick || counting) begin
        // STREAM TIME AND SHAPE SUM
        if (counting && newer(ts, stream_time)) stream_time = ts;
        if (tick && newer(22'(now - cfg.allowance - 1), stream_time))
          stream_time = 22'(now - cfg.allowance - 1);
        if (last_end_known && 12'(stream_time[11:0] - last_end[11:0]) >= 1024 &&
            12'(stream_time[11:0] - last_end[11:0]) <= 2047) last_end_known = 0;
        foreach (shape_entry[tau]) begin
          if (12'(stream_time[11:0] - 12'(tau)) >= 8) shape_entry.delete(tau);
        end
        if (counting && 12'(stream_time[11:0] - ts[11:0]) < 8) begin
          longint key;
          key = ts[11:0];
          if (!shape_entry.exists(key)) shape_entry[key] = 0;
          shape_entry[key] = saturate(shape_entry[key] + q, 262143);
        end
        depth_s = cfg.shape == 0 ? 1 : (cfg.shape > 8 ? 8 : cfg.shape);
        shape = 0;
        for (int i = 0; i < depth_s; i++) begin
          longint key;
          key = 12'(stream_time[11:0] - i);
          if (shape_entry.exists(key)) shape += shape_entry[key];
        end

        // CONDITIONS
        open_condition = sum_total >= cfg.open_threshold && sum_mult >= cfg.min_multiplicity;
        open_crossing = open_condition && !previous_open;
        close_condition = sum_total < cfg.close_threshold;
        split_crossing = shape >= cfg.split_threshold && previous_shape < cfg.split_threshold;

        for (int k = 0; k < 2; k++) begin
          start_state[k] = slots[k].state;
          closing[k] = 0;
          split_suppressed[k] = 0;
        end
        any_open = start_state[0] == 1 || start_state[1] == 1;

        // RULE 1, DUMP
        for (int k = 0; k < 2; k++) begin
          if (start_state[k] == 2 && tick) begin
            if (slots[k].wait_count == 0) begin
              it.dump[k] = 1;
              slots[k].state = 3;
            end
            else slots[k].wait_count--;
          end
        end

        // RULES 2 AND 3, CLOSE AND SPLIT
        for (int k = 0; k < 2; k++) begin
          if (start_state[k] != 1) continue;
          if (close_condition || (tick && slots[k].ticks == 511)) begin
            close_slot(k, 22'(stream_time + 1));
            it.close[k] = 1;
            closing[k] = 1;
          end
          else if (slots[k].valley && split_crossing && counting && newer(ts, slots[k].start)) begin
            if (start_state[1 - k] == 0) begin
              close_slot(k, ts);
              it.close[k] = 1;
              closing[k] = 1;
              open_slot(1 - k, ts, it.pulse.flags[FLAG_BEAM], q, shape);
            end
            else begin
              counters.suppressed = saturate(counters.suppressed + 1, 65535);
              split_suppressed[k] = 1;
            end
          end
        end

        // RULE 4, OPEN
        if (!any_open && open_crossing) begin
          int free_slot;
          free_slot = start_state[0] == 0 ? 0 : (start_state[1] == 0 ? 1 : -1);
          if (free_slot < 0) counters.suppressed = saturate(counters.suppressed + 1, 65535);
          else begin
            logic [21:0] reference;
            logic [21:0] start;
            reference = counting ? ts : stream_time;
            prewindow = cfg.prewindow > 8 ? 8 : cfg.prewindow;
            start = reference - prewindow;
            if (last_end_known && newer(last_end, start)) start = last_end;
            open_slot(free_slot, start, counting ? it.pulse.flags[FLAG_BEAM] : 1'b0, sum_total, shape);
          end
        end

        // RULE 5, TRACK
        for (int k = 0; k < 2; k++) begin
          if (start_state[k] != 1 || closing[k]) continue;
          if (counting && 22'(ts - slots[k].start) < (1 << 21))
            slots[k].beam_sum = saturate(slots[k].beam_sum + q, (1 << 24) - 1);
          if (tick) slots[k].ticks++;
          if (split_suppressed[k]) begin
            slots[k].peak = shape;
            slots[k].valley = 0;
          end
          else begin
            valley_condition = slots[k].peak >= cfg.split_threshold && shape * 256 <= slots[k].peak * cfg.valley_fraction;
            if (valley_condition) slots[k].valley = 1;
            if (shape > slots[k].peak) slots[k].peak = shape;
          end
        end

        // RULE 6, BEAM
        for (int k = 0; k < 2; k++) begin
          if (slots[k].state == 1 && slots[k].beam && cfg.beam_enable && !slots[k].fired &&
              slots[k].beam_sum >= cfg.beam_threshold) begin
            slots[k].fired = 1;
            if (verbose) $display("model cycle %0d now %0d: beam fire, flash %0d", cycle, now, slots[k].number);
            beam_fires.push_back(cycle + 2);
            beam_capture.push_back(it.valid ? it.capture_edge : -1);
            beam_number.push_back(slots[k].number);
          end
        end

        previous_open = open_condition;
        previous_shape = shape;
      end

      // OUTPUT STREAM INTO THE DELAY LINE
      visible.push_back(current_descriptors());
      if (it.valid || it.close != 0 || it.dump != 0) begin
        it.exit_cycle = cycle + 2 + DELAY_CYCLES;
        line.push_back(it);
      end
    endfunction

    function void close_slot(int k, logic [21:0] stop);
      if (verbose) $display("model cycle %0d now %0d: slot %0d closes, end %0d, sum %0d", cycle, now, k, stop, sum_total);
      slots[k].state = 2;
      slots[k].stop = stop;
      slots[k].wait_count = cfg.late_window;
      last_end = stop;
      last_end_known = 1;
    endfunction

    function void open_slot(int k, logic [21:0] start, bit beam, longint beam_sum, longint shape);
      if (verbose) $display("model cycle %0d now %0d: slot %0d opens flash %0d, start %0d, beam %0d, sum %0d mult %0d",
                            cycle, now, k, flash_number, start, beam, sum_total, sum_mult);
      slots[k].state = 1;
      slots[k].start = start;
      slots[k].stop = 0;
      slots[k].number = flash_number;
      slots[k].beam = beam;
      slots[k].peak = shape;
      slots[k].valley = 0;
      slots[k].ticks = 0;
      slots[k].beam_sum = saturate(beam_sum, (1 << 24) - 1);
      slots[k].fired = 0;
      flash_number++;
      counters.flashes = saturate(counters.flashes + 1, 65535);
    endfunction

    // ACCUMULATOR
    // Descriptors seen by an item leaving the line are those registered two cycles after the evaluations
    // before it, so the model keeps the segmenter's states in a short history.
    function void accumulate();
      descriptors_t d;
      while (visible.size() > 2) void'(visible.pop_front());
      if (visible.size() == 2) d = visible[0];
      else d = current_descriptors();

      while (line.size() > 0 && line[0].exit_cycle <= cycle) begin
        item_t it;
        it = line.pop_front();
        if (it.valid) begin
          for (int k = 0; k < 2; k++) begin
            logic [11:0] offset;
            logic [11:0] length;
            bit          takes;
            offset = it.pulse.ts[11:0] - d.start[k][11:0];
            length = d.stop[k][11:0] - d.start[k][11:0];
            takes = d.busy[k] && !(retired[k] && d.number[k] == retired_number[k]) &&
                    (d.closed[k] ? offset < length : offset < 2048);
            if (takes) begin
              add_pulse(flashes[k], it.pulse);
              break;
            end
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (it.close[k]) begin
            flashes[k].singlet = singlet_decision(flashes[k]);
            if (cfg.singlet_enable && flashes[k].singlet) begin
              singlet_fires.push_back(cycle + 9);
              singlet_number.push_back(d.number[k]);
            end
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (it.dump[k]) begin
            dump_request_t request;
            retired[k] = 1;
            retired_number[k] = d.number[k];
            request.slot = k;
            request.ready = cycle + 9;
            dumps.push_back(request);
          end
        end
      end

      // RECORD WRITER
      while (release_cycles.size() > 0 && release_cycles[0] <= cycle) begin
        void'(release_cycles.pop_front());
        if (fifo_used > 0) fifo_used--;
        released_early++;
      end
      if (dumps.size() > 0 && dumps[0].ready <= cycle && writer_free <= cycle) begin
        int k;
        k = dumps[0].slot;
        void'(dumps.pop_front());
        flashes[k].number = d.number[k];
        flashes[k].start = d.start[k];
        flashes[k].stop = d.stop[k];
        flashes[k].beam = d.beam[k];
        take_cycles.push_back(cycle);
        take_written.push_back(fifo_used < 16);
        if (fifo_used < 16) begin
          record_t entry;
          logic [31:0] words [32];
          record_words(flashes[k], words);
          for (int j = 0; j < 32; j++) entry.words[32*j +: 32] = words[j];
          entry.number = d.number[k];
          records.push_back(entry);
          fifo_used++;
          dump_done_at[k] = cycle + 35;
          writer_free = cycle + 35;
        end
        else begin
          counters.fifo_drops = saturate(counters.fifo_drops + 1, 65535);
          dump_done_at[k] = cycle + 1;
          writer_free = cycle + 1;
        end
      end

      // SLOT CLEAR AT dump_done
      for (int k = 0; k < 2; k++) begin
        if (dump_done_at[k] == cycle) flashes[k] = new(0, 0, 0);
      end
    endfunction

    // The readout released a record
    function void record_released();
      if (released_early > 0) released_early--;
      else if (fifo_used > 0) fifo_used--;
    endfunction

    // TRIGGER UNIT
    // The crossing register copies the event counter at odd edges, so a sample edge sees the fires of cycles that
    // ended at least one edge before it; one pad pulse per two sample cycles at most.
    function void issue_triggers(longint sample_edge);
      while (beam_fires.size() > 0 && beam_fires[0] < cycle - 1) begin
        void'(beam_fires.pop_front());
        counters.beams = saturate(counters.beams + 1, 65535);
        if (beam_events - beam_issued < 15) begin
          beam_events++;
          beam_pending_number.push_back(beam_number[0]);
          beam_pending_capture.push_back(beam_capture[0]);
        end
        void'(beam_number.pop_front());
        void'(beam_capture.pop_front());
      end
      while (singlet_fires.size() > 0 && singlet_fires[0] < cycle - 1) begin
        void'(singlet_fires.pop_front());
        counters.singlets = saturate(counters.singlets + 1, 65535);
        if (singlet_events - singlet_issued < 15) begin
          singlet_events++;
          singlet_pending_number.push_back(singlet_number[0]);
        end
        void'(singlet_number.pop_front());
      end

      // Pad register takes the old issue register
      if (beam_issue) begin
        trigger_t entry;
        entry.sample_edge = sample_edge;
        entry.capture_edge = beam_issue_capture;
        entry.number = beam_issue_number;
        beam_triggers.push_back(entry);
      end
      if (singlet_issue) begin
        trigger_t entry;
        entry.sample_edge = sample_edge;
        entry.capture_edge = -1;
        entry.number = singlet_issue_number;
        singlet_triggers.push_back(entry);
      end
      if (beam_events != beam_issued && !beam_issue) begin
        beam_issue = 1;
        beam_issued++;
        beam_issue_number = beam_pending_number.pop_front();
        beam_issue_capture = beam_pending_capture.pop_front();
      end
      else beam_issue = 0;
      if (singlet_events != singlet_issued && !singlet_issue) begin
        singlet_issue = 1;
        singlet_issued++;
        singlet_issue_number = singlet_pending_number.pop_front();
      end
      else singlet_issue = 0;
    endfunction

    // Records, triggers and counters still to come
    function bit quiet();
      if (line.size() > 0 || dumps.size() > 0 || beam_fires.size() > 0 || singlet_fires.size() > 0) return 0;
      if (beam_issue || singlet_issue || beam_events != beam_issued || singlet_events != singlet_issued) return 0;
      for (int k = 0; k < 2; k++) if (slots[k].state != 0) return 0;
      for (int g = 0; g < 4; g++) if (sram[g].size() > 0 || head_count(g) > 0 || ingest_valid[g] || read_valid[g]) return 0;
      return take_link < 0 && eval_item.size() == 0;
    endfunction

    // ACCUMULATOR ARITHMETIC
    function void add_pulse(tugela_flash f, pulse_t pulse);
      geometry_t       word;
      longint unsigned c;
      longint unsigned p;
      longint          y;
      longint          z;
      longint          cy;
      longint          cz;
      bit              clamped;

      word = geometry_t'(geometry[pulse.channel]);
      if (!word.enable || pulse.channel >= CHANNELS) return;
      c = (longint'(pulse.total) * word.gain + 8192) >> 14;
      p = (longint'(pulse.prompt) * word.gain + 8192) >> 14;
      y = longint'(signed'(word.y));
      z = longint'(signed'(word.z));
      cy = longint'(c) * y;
      cz = longint'(c) * z;

      clamped = 1'b0;
      f.vector[pulse.channel] = sat_unsigned(f.vector[pulse.channel] + c, CHARGE_BITS, clamped);
      if (clamped) f.channel_saturated = 1'b1;

      clamped = 1'b0;
      f.q = sat_unsigned(f.q + c, 32, clamped);
      f.p = sat_unsigned(f.p + p, 32, clamped);
      f.sy = sat_signed(f.sy + cy, 32, clamped);
      f.sz = sat_signed(f.sz + cz, 32, clamped);
      f.syy = sat_unsigned(f.syy + longint'(cy * y), 42, clamped);
      f.szz = sat_unsigned(f.szz + longint'(cz * z), 42, clamped);
      if (clamped) f.sum_saturated = 1'b1;

      if (f.count < 1023) f.count++;
      if (pulse.flags[FLAG_SATURATED]) f.adc_saturated = 1'b1;
    endfunction

    // Made at close on the gain-corrected sums, whatever singlet_enable says
    function bit singlet_decision(tugela_flash f);
      logic [39:0] lhs;
      logic [39:0] rhs;
      lhs = 40'(f.p) * 256;
      rhs = 40'(f.q) * cfg.singlet_fraction;
      return (f.q != 0) && (lhs >= rhs);
    endfunction

    // RECORD LAYOUT
    function void record_words(tugela_flash f, output logic [31:0] words [32]);
      logic [767:0] packed_vector;
      int           length;

      length = tick_diff(f.stop, f.start);
      if (length < 0) length = length + (1 << 22);
      if (length > 1023) length = 1023;
      words[0] = {f.number[15:0], 1'b0, f.sum_saturated, f.channel_saturated, f.adc_saturated, f.singlet, f.beam,
                  10'(length)};
      words[1] = {10'(f.count), f.start};
      words[2] = 32'(f.q);
      words[3] = 32'(f.p);
      words[4] = 32'(f.sy);
      words[5] = 32'(f.sz);
      words[6] = 32'(f.syy >> 10);
      words[7] = 32'(f.szz >> 10);
      packed_vector = '0;
      for (int i = 0; i < CHANNELS; i++) packed_vector[i*CHARGE_BITS +: CHARGE_BITS] = CHARGE_BITS'(f.vector[i]);
      for (int j = 0; j < 24; j++) words[8 + j] = packed_vector[32*j +: 32];
    endfunction

    // PARAMETERIZER
    function longint unsigned divide(longint unsigned a, longint unsigned b);
      longint unsigned quotient;
      quotient = a / b;
      if (quotient > 64'hFFFF_FFFF) return 64'hFFFF_FFFF;
      return quotient;
    endfunction

    function longint unsigned square_root(longint unsigned v);
      longint unsigned root;
      root = 0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        longint unsigned trial;
        trial = root | (64'd1 << bit_index);
        if (trial * trial <= v) root = trial;
      end
      return root;
    endfunction

    function logic [15:0] centroid(logic [31:0] sum, longint unsigned q);
      longint unsigned magnitude;
      longint unsigned quotient;
      magnitude = sum[31] ? (64'd1 << 32) - longint'(sum) : longint'(sum);
      quotient = divide(magnitude * 64, q);
      if (sum[31]) begin
        if (quotient > 32768) quotient = 32768;
        return 16'(-longint'(quotient));
      end
      if (quotient > 32767) quotient = 32767;
      return 16'(quotient);
    endfunction

    function logic [15:0] width(logic [31:0] second, longint unsigned q, logic [15:0] centre);
      longint unsigned mean_square;
      longint unsigned square;
      longint          c;
      mean_square = divide(longint'(second) << 22, q);
      c = longint'(signed'(centre));
      square = c * c;
      if (mean_square > square) return 16'(square_root(mean_square - square));
      return 16'd0;
    endfunction

    function void readout_words(logic [31:0] rec [32], output logic [31:0] out [32]);
      longint unsigned q;
      logic [15:0]     cy;
      logic [15:0]     cz;
      q = rec[2];
      out[0] = rec[0];
      out[1] = rec[1];
      out[2] = rec[2];
      out[3] = rec[3];
      if (q == 0) begin
        out[4] = '0;
        out[5] = '0;
        out[6] = '0;
        out[7] = 32'd1;
      end
      else begin
        cy = centroid(rec[4], q);
        cz = centroid(rec[5], q);
        out[4] = {cy, cz};
        out[5] = {width(rec[6], q, cy), width(rec[7], q, cz)};
        out[6] = 32'(divide(longint'(rec[3]) << 32, q));
        out[7] = '0;
      end
      for (int j = 8; j < 32; j++) out[j] = rec[j];
    endfunction
  endclass

  // RING ELEMENT AS THE HOST SEES IT
  // Shadow, flags, image geometry data and status register, with the outcome of a reset that meets a transfer.
  // The bench tells it which loads the ring accepted, how far the reset lay from the accepting edge and what the
  // next image showed, and asks whether that outcome is allowed.
  typedef enum int {RESET_RING, RESET_CORE, RESET_BOTH} reset_kind_t;

  localparam int RING_TAKE_CYCLES = 2;         // the core takes a request within 2 ring cycles of the accepting edge
  localparam int STATUS_FIRST_CYCLES = 20;     // first status transfer complete after cfg_rst_n rises: 3 + 8 + 9
  localparam int IMAGE_BUSY = 372;
  localparam int IMAGE_CORE_READY = 373;
  localparam int IMAGE_REJECTED = 374;
  localparam int IMAGE_LOAD_LOST = 375;
  localparam int IMAGE_ABORTED = 376;
  localparam int IMAGE_LOADED = 377;

  class tugela_ring_model;
    config_t     shadow;
    bit          loaded;
    logic [63:0] read_data;                   // geometry data of the image

    function new();
      ring_reset();
    endfunction

    function void ring_reset();
      shadow = tugela_model::reset_config();
      loaded = 1'b0;
      read_data = '0;
    endfunction

    function void accept(config_t value);
      shadow = value;
      loaded = 1'b1;
    endfunction

    function void read_completed(logic [63:0] word);
      read_data = word;
    endfunction

    // A transfer accepted this many ring cycles before the reset asserted must have been taken by the core
    static function bit taken(real ring_cycles);
      return ring_cycles >= real'(RING_TAKE_CYCLES);
    endfunction

    // The configuration that the core runs after a reset met a load of value over previous. took says whether
    // the core took the load, as its histogram clear showed.
    function bit config_allowed(reset_kind_t kind, real ring_cycles, config_t previous, config_t value, bit took,
                                output config_t running);
      case (kind)
        RESET_RING: begin
          running = took ? value : previous;
          return took || !taken(ring_cycles);
        end
        RESET_CORE: begin
          running = shadow;
          return 1'b1;
        end
        default: begin
          running = tugela_model::reset_config();
          return 1'b1;
        end
      endcase
    endfunction

    // The word at the address after a reset met a write of word over previous, aborted as the first image after
    // the reset showed it
    static function bit write_allowed(reset_kind_t kind, real ring_cycles, bit aborted, logic [63:0] previous,
                                      logic [63:0] word, logic [63:0] seen);
      if (seen !== word && seen !== previous) return 1'b0;
      case (kind)
        RESET_RING: return seen === word || !taken(ring_cycles);
        RESET_CORE: return seen === word || aborted;
        default:    return 1'b1;
      endcase
    endfunction

    // The first image after a reset, captured while the ring still sees the core not ready. Bits set in free
    // may take either value. status holds the counters that the core had before a core reset, quiet for 20 ring
    // cycles. A read that met a core reset completes exactly when geometry_aborted stays clear, so for it the
    // geometry data follows the aborted bit of the image and is checked by read_after_reset.
    function void image_after_reset(reset_kind_t kind, bit geometry_access, bit read_access, logic [175:0] status,
                                    output logic [379:0] expected, output logic [379:0] free);
      expected = '0;
      free = '0;
      if (kind != RESET_CORE) ring_reset();
      expected[123:0] = shadow;
      expected[195:132] = read_data;
      expected[IMAGE_BUSY] = 1'b1;
      expected[IMAGE_LOADED] = loaded;
      free[IMAGE_LOAD_LOST] = 1'b1;
      if (kind == RESET_CORE) begin
        expected[371:196] = status;
        expected[IMAGE_LOAD_LOST] = 1'b1;
        free[IMAGE_LOAD_LOST] = 1'b0;
        free[IMAGE_ABORTED] = geometry_access;
        if (read_access) free[195:132] = '1;
      end
    endfunction

    // A core reset keeps the last snapshot, which is 0 while the first transfer after a ring reset is on its way
    static function bit status_allowed(real ring_cycles_since_release, logic [175:0] counters, logic [175:0] seen);
      return seen === counters || (seen === '0 && ring_cycles_since_release < real'(STATUS_FIRST_CYCLES));
    endfunction

    function bit read_after_reset(reset_kind_t kind, bit aborted, logic [63:0] word, logic [63:0] seen);
      if (kind != RESET_CORE) return seen === read_data;
      if (!aborted) read_data = word;
      return seen === read_data;
    endfunction
  endclass

endpackage
