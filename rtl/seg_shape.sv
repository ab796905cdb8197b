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

  // TIME DIFFERENCES
  // Differences are taken in 12 bits, since stream time stays within 520 ticks of now and of every accepted pulse.
  logic [11:0]        pulse_ahead;
  logic [11:0]        tick_ahead;
  logic               pulse_newer;
  logic               tick_newer;

  assign pulse_ahead = ts[11:0] - stream_time[11:0];
  assign tick_ahead = tick_time[11:0] - stream_time[11:0];
  assign pulse_newer = counts & (pulse_ahead != 12'd0) & ~pulse_ahead[11];
  assign tick_newer = tick & (tick_ahead != 12'd0) & ~tick_ahead[11];

  // CANDIDATE TIMES
  // The entries and the shape sum are built for each candidate stream time beside the compare, which then picks one.
  // Candidate 0 keeps the stream time, 1 takes the pulse and 2 takes the tick.
  logic [2:0][TS_BITS-1:0] candidate_time;
  logic [2:0][11:0]        candidate_advance;

  assign candidate_time[0] = stream_time;
  assign candidate_time[1] = ts;
  assign candidate_time[2] = tick_time;
  assign candidate_advance[0] = 12'd0;
  assign candidate_advance[1] = pulse_ahead;
  assign candidate_advance[2] = tick_ahead;

  // ENTRIES AND SUMS
  // Entry i holds the tick of stream time T - 7 to T whose low bits are i. Ticks that T passes start empty.
  logic [7:0][17:0]      entry;
  logic [7:0][18:0]      entry_plus;
  logic [2:0][7:0][17:0] candidate_entry;
  logic [2:0][20:0]      candidate_sum;

  // Each entry adds the charge to its low 12 bits and picks its high bits or their increment by the carry.
  for (genvar i = 0; i < 8; i++) begin : g_plus
    logic [12:0] low;
    logic [5:0]  high_up;

    assign low = {1'b0, entry[i][11:0]} + {1'b0, charge};
    assign high_up = entry[i][17:12] + 1'b1;
    assign entry_plus[i] = low[12] ? {(&entry[i][17:12]), high_up, low[11:0]} : {1'b0, entry[i][17:12], low[11:0]};
  end

  for (genvar c = 0; c < 3; c++) begin : g_candidate
    logic [3:0]       advance_ticks;
    logic [11:0]      pulse_behind;
    logic             pulse_fits;
    logic [7:0][17:0] term;

    assign advance_ticks = (candidate_advance[c] > 12'd8) ? 4'd8 : candidate_advance[c][3:0];
    assign pulse_behind = candidate_time[c][11:0] - ts[11:0];
    assign pulse_fits = counts & (pulse_behind < 12'd8);

    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic [2:0] from_old;
      logic [2:0] from_new;
      logic       passed;
      logic       hit;

      assign from_old = 3'(i) - stream_time[2:0] - 3'd1;
      assign from_new = candidate_time[c][2:0] - 3'(i);
      assign passed = ({1'b0, from_old} < advance_ticks);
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

      assign term[i] = window[from_new] ? candidate_entry[c][i] : 18'd0;
    end

    assign candidate_sum[c] = 21'(term[0]) + 21'(term[1]) + 21'(term[2]) + 21'(term[3]) + 21'(term[4]) + 21'(term[5])
                            + 21'(term[6]) + 21'(term[7]);
  end

  // NEW STREAM TIME
  logic               take_pulse;
  logic [TS_BITS-1:0] time_new;
  logic [7:0][17:0]   entry_new;
  logic [20:0]        shape_new;

  assign take_pulse = pulse_newer & (~tick_newer | (pulse_ahead >= tick_ahead));
  assign take_tick = tick_newer & ~take_pulse;

  always_comb begin
    if (take_pulse) begin
      time_new = ts;
      entry_new = candidate_entry[1];
      shape_new = candidate_sum[1];
    end else if (take_tick) begin
      time_new = tick_time;
      entry_new = candidate_entry[2];
      shape_new = candidate_sum[2];
    end else begin
      time_new = stream_time;
      entry_new = candidate_entry[0];
      shape_new = candidate_sum[0];
    end
  end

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
