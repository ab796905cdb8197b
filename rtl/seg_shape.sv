// Stream time and the shape sum over the newest ticks of stream time.
module seg_shape
  import tugela_pkg::*;
(
  input  logic               ref_clk,
  input  logic               ref_rst_n,
  input  logic               evaluate,
  input  logic               counts,
  input  logic               tick,
  input  logic [TS_BITS-1:0] ts,
  input  logic [11:0]        charge,
  input  logic [TS_BITS-1:0] now,
  input  logic [8:0]         allowance,
  input  logic [3:0]         shape_ticks,
  output logic [TS_BITS-1:0] stream_time,
  output logic [TS_BITS-1:0] stream_copy,
  output logic [TS_BITS-1:0] tick_time,
  output logic               take_tick,
  output logic [20:0]        shape_sum,
  output logic [20:0]        shape_copy
);

  // CONFIGURATION REGISTERS
  // The shape window and the tick time come from local registers, so no path starts at the ring's cfg or at the
  // time base. now changes only at the start of an even cycle and a tick comes only in one, so the copy of now
  // taken a cycle late still equals it in the odd cycle before, and the tick time loaded there is now - D - 1.
  logic [7:0]         window;
  logic [8:0]         lag;
  logic [TS_BITS-1:0] now_copy;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      window <= 8'h01;
      lag <= '0;
      now_copy <= '0;
      tick_time <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        window[d] <= (shape_ticks == 4'd0) ? (d == 0) : (4'(d) < shape_ticks);
      end
      lag <= allowance;
      now_copy <= now;
      tick_time <= now_copy - {13'd0, lag};
    end
  end

  // TIME ORDER
  // Differences are taken in 12 bits, since stream time stays within 520 ticks of now and of every accepted pulse.
  // Bit 11 of later - earlier is formed from a compare of the low 11 bits, without the subtraction.
  function automatic logic behind(input logic [11:0] later, input logic [11:0] earlier);
    return later[11] ^ earlier[11] ^ (later[10:0] < earlier[10:0]);
  endfunction

  logic               pulse_newer;
  logic               tick_newer;
  logic               take_pulse;

  assign pulse_newer = counts & (ts[11:0] != stream_time[11:0]) & ~behind(ts[11:0], stream_time[11:0]);
  assign tick_newer = tick & (tick_time[11:0] != stream_time[11:0]) & ~behind(tick_time[11:0], stream_time[11:0]);

  // When both are newer, each lies 1 to 2047 ticks ahead, so the pulse is at least as far ahead as the tick exactly
  // when it is not behind the tick. That order replaces a compare of the two differences.
  assign take_pulse = pulse_newer & (~tick_newer | ~behind(ts[11:0], tick_time[11:0]));
  assign take_tick = tick_newer & ~take_pulse;

  // NEAR TEST
  // later - earlier lies in 0 to 7 when later[11:3] equals earlier[11:3] plus the borrow of the low three bits.
  // Both equalities are tested without a carry chain. For the increment, later + ~earlier is zero exactly when each
  // of its bit sums equals the carry into that bit that a zero result would need.
  function automatic logic within_eight(input logic [11:0] later, input logic [11:0] earlier);
    logic       borrow;
    logic [8:0] same;
    logic [8:0] next;

    borrow = (later[2:0] < earlier[2:0]);
    same = later[11:3] ~^ earlier[11:3];
    next[0] = ~same[0];
    for (int b = 1; b < 9; b++) begin
      next[b] = (same[b] == (later[b + 2] | ~earlier[b + 2]));
    end
    return borrow ? (&next) : (&same);
  endfunction

  // ENTRIES
  // Entry i holds the tick of stream time T - 7 to T whose low bits are i. Ticks that T passes start empty.
  logic [7:0][17:0] entry;
  logic [7:0][18:0] entry_plus;
  logic [17:0]      hit_entry;
  logic [2:0]       hit_from_old;
  logic             hit_full;

  // Each entry adds the charge to its low 12 bits and picks its high bits or their increment by the carry.
  for (genvar i = 0; i < 8; i++) begin : g_plus
    logic [12:0] low;
    logic [5:0]  high_up;

    assign low = {1'b0, entry[i][11:0]} + {1'b0, charge};
    assign high_up = entry[i][17:12] + 1'b1;
    assign entry_plus[i] = low[12] ? {(&entry[i][17:12]), high_up, low[11:0]} : {1'b0, entry[i][17:12], low[11:0]};
  end

  // The pulse's entry grows by the charge, or up to the saturation level. Its carry out of the low 12 bits is taken
  // from a compare, so that the sum does not wait for the entry's adder.
  assign hit_entry = entry[ts[2:0]];
  assign hit_from_old = ts[2:0] - stream_time[2:0] - 3'd1;
  assign hit_full = (&hit_entry[17:12]) & (charge > ~hit_entry[11:0]);

  // CANDIDATES
  // Candidate 0 keeps the stream time, 1 takes the pulse and 2 takes the tick. Each gets its new entries and the
  // masks of the shape sum, which need only the low time bits, the near tests and the window.
  logic [2:0][TS_BITS-1:0] candidate_time;
  logic [2:0][7:0][17:0]   candidate_entry;
  logic [2:0][7:0]         candidate_keep;
  logic [2:0]              candidate_hit_counts;
  logic [2:0]              candidate_hit_kept;

  assign candidate_time[0] = stream_time;
  assign candidate_time[1] = ts;
  assign candidate_time[2] = tick_time;

  for (genvar c = 0; c < 3; c++) begin : g_candidate
    logic       near;
    logic [2:0] advance_low;
    logic       pulse_fits;
    logic [2:0] hit_from_new;

    assign near = within_eight(candidate_time[c][11:0], stream_time[11:0]);
    assign advance_low = candidate_time[c][2:0] - stream_time[2:0];
    assign pulse_fits = counts & within_eight(candidate_time[c][11:0], ts[11:0]);

    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic [2:0] from_old;
      logic [2:0] from_new;
      logic       passed;
      logic       hit;

      assign from_old = 3'(i) - stream_time[2:0] - 3'd1;
      assign from_new = candidate_time[c][2:0] - 3'(i);
      assign passed = ~near | (advance_low > from_old);
      assign hit = pulse_fits & (ts[2:0] == 3'(i));

      always_comb begin
        if (passed) begin
          candidate_entry[c][i] = hit ? {6'd0, charge} : 18'd0;
        end else if (hit) begin
          candidate_entry[c][i] = entry_plus[i][18] ? 18'h3ffff : entry_plus[i][17:0];
        end else begin
          candidate_entry[c][i] = entry[i];
        end
      end

      assign candidate_keep[c][i] = window[from_new] & ~passed;
    end

    assign hit_from_new = candidate_time[c][2:0] - ts[2:0];
    assign candidate_hit_counts[c] = pulse_fits & window[hit_from_new];
    assign candidate_hit_kept[c] = near & (advance_low <= hit_from_old);
  end

  // NEW STREAM TIME
  logic [TS_BITS-1:0] time_new;
  logic [7:0][17:0]   entry_new;
  logic [7:0]         keep;
  logic               hit_counts;
  logic               hit_kept;

  always_comb begin
    if (take_pulse) begin
      time_new = ts;
      entry_new = candidate_entry[1];
      keep = candidate_keep[1];
      hit_counts = candidate_hit_counts[1];
      hit_kept = candidate_hit_kept[1];
    end else if (take_tick) begin
      time_new = tick_time;
      entry_new = candidate_entry[2];
      keep = candidate_keep[2];
      hit_counts = candidate_hit_counts[2];
      hit_kept = candidate_hit_kept[2];
    end else begin
      time_new = stream_time;
      entry_new = candidate_entry[0];
      keep = candidate_keep[0];
      hit_counts = candidate_hit_counts[0];
      hit_kept = candidate_hit_kept[0];
    end
  end

  // SHAPE SUM
  // One sum for the picked candidate. It adds the old entries that stay inside the window and, as a ninth term, the
  // growth of the pulse's entry, so no term waits for the new entry values.
  logic [7:0][17:0] term;
  logic [20:0]      hit_term;
  logic [20:0]      shape_new;

  for (genvar i = 0; i < 8; i++) begin : g_term
    assign term[i] = keep[i] ? entry[i] : 18'd0;
  end

  always_comb begin
    if (!hit_counts) begin
      hit_term = 21'd0;
    end else if (hit_full & hit_kept) begin
      hit_term = {3'd0, ~hit_entry};
    end else begin
      hit_term = 21'(charge);
    end
  end

  assign shape_new = 21'(term[0]) + 21'(term[1]) + 21'(term[2]) + 21'(term[3]) + 21'(term[4]) + 21'(term[5])
                   + 21'(term[6]) + 21'(term[7]) + hit_term;

  // REGISTERS
  // The copies of the stream time and the shape sum split their fan-out. The second stage reads the stream time's
  // copy, and the valley product the shape sum's.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      stream_time <= '0;
      stream_copy <= '0;
      entry <= '0;
      shape_sum <= '0;
      shape_copy <= '0;
    end else if (evaluate) begin
      stream_time <= time_new;
      stream_copy <= time_new;
      entry <= entry_new;
      shape_sum <= shape_new;
      shape_copy <= shape_new;
    end
  end

endmodule
