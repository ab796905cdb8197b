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
  output logic [20:0]        shape_sum
);

  // DEPTH
  logic [3:0] depth;

  always_comb begin
    if (shape_ticks == 4'd0) begin
      depth = 4'd1;
    end else if (shape_ticks > 4'd8) begin
      depth = 4'd8;
    end else begin
      depth = shape_ticks;
    end
  end

  // CANDIDATES
  // Differences are taken in 12 bits, since stream time stays within 520 ticks of now and of every accepted pulse.
  logic [TS_BITS-1:0] tick_time;
  logic [11:0]        pulse_ahead;
  logic [11:0]        tick_ahead;
  logic               pulse_newer;
  logic               tick_newer;

  assign tick_time = now - {13'd0, allowance} - 1'b1;
  assign pulse_ahead = ts[11:0] - stream_time[11:0];
  assign tick_ahead = tick_time[11:0] - stream_time[11:0];
  assign pulse_newer = counts & (pulse_ahead != 12'd0) & ~pulse_ahead[11];
  assign tick_newer = tick & (tick_ahead != 12'd0) & ~tick_ahead[11];

  // NEW STREAM TIME
  logic               take_pulse;
  logic               take_tick;
  logic [TS_BITS-1:0] time_new;
  logic [11:0]        advance;
  logic [3:0]         advance_ticks;

  assign take_pulse = pulse_newer & (~tick_newer | (pulse_ahead >= tick_ahead));
  assign take_tick = tick_newer & ~take_pulse;

  always_comb begin
    if (take_pulse) begin
      time_new = ts;
      advance = pulse_ahead;
    end else if (take_tick) begin
      time_new = tick_time;
      advance = tick_ahead;
    end else begin
      time_new = stream_time;
      advance = 12'd0;
    end
  end

  assign advance_ticks = (advance > 12'd8) ? 4'd8 : advance[3:0];

  // ENTRIES
  // Entry i holds the tick of stream time T - 7 to T whose low bits are i. Ticks that T passes start empty.
  logic [7:0][17:0] entry;
  logic [7:0][17:0] entry_new;
  logic [7:0][18:0] entry_plus;
  logic [7:0]       passed;
  logic [7:0]       hit;
  logic [7:0]       in_shape;
  logic [11:0]      pulse_behind;
  logic             pulse_fits;

  assign pulse_behind = time_new[11:0] - ts[11:0];
  assign pulse_fits = counts & (pulse_behind < 12'd8);

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [2:0] from_old;
    logic [2:0] from_new;

    assign from_old = 3'(i) - stream_time[2:0] - 3'd1;
    assign from_new = time_new[2:0] - 3'(i);
    assign passed[i] = ({1'b0, from_old} < advance_ticks);
    assign hit[i] = pulse_fits & (ts[2:0] == 3'(i));
    assign in_shape[i] = ({1'b0, from_new} < depth);

    // The add runs beside the stream-time compare and is picked afterwards.
    assign entry_plus[i] = {1'b0, entry[i]} + {7'd0, charge};

    always_comb begin
      if (passed[i]) begin
        entry_new[i] = hit[i] ? {6'd0, charge} : 18'd0;
      end else if (hit[i]) begin
        entry_new[i] = entry_plus[i][18] ? 18'h3ffff : entry_plus[i][17:0];
      end else begin
        entry_new[i] = entry[i];
      end
    end
  end

  // SUM
  logic [20:0] shape_new;

  always_comb begin
    shape_new = '0;
    for (int i = 0; i < 8; i++) begin
      if (in_shape[i]) begin
        shape_new = shape_new + {3'd0, entry_new[i]};
      end
    end
  end

  // REGISTERS
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      stream_time <= '0;
      entry <= '0;
      shape_sum <= '0;
    end else if (evaluate) begin
      stream_time <= time_new;
      entry <= entry_new;
      shape_sum <= shape_new;
    end
  end

endmodule
