// Flash opening, splitting, closing and beam marking over two flash slots.
module segmenter
  import tugela_pkg::*;
(
  input  logic                     ref_clk,
  input  logic                     ref_rst_n,
  input  logic [TS_BITS-1:0]       now,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     eval_pulse,
  input  logic                     eval_tick,
  input  pulse_t                   eval_data,
  input  logic                     eval_late,
  input  logic                     eval_geom,
  input  logic [SUM_BITS-1:0]      sum_total,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SUM_BITS-1:0]      sum_prompt,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MULT_BITS-1:0]     sum_mult,
  output logic                     out_valid,
  output pulse_t                   out_pulse,
  output logic                     out_geom,
  output logic [1:0]               out_close,
  output logic [1:0]               out_dump,
  output logic [1:0]               slot_busy,
  output logic [1:0]               slot_closed,
  output logic [1:0][TS_BITS-1:0]  slot_start,
  output logic [1:0][TS_BITS-1:0]  slot_end,
  output logic [1:0][15:0]         slot_number,
  output logic [1:0]               slot_beam,
  input  logic [1:0]               dump_done,
  output logic                     beam_fire,
  output logic [COUNT_BITS-1:0]    flash_count,
  output logic [COUNT_BITS-1:0]    suppressed_count
);

  // EVALUATION
  logic        evaluate;
  logic        counts;
  logic [11:0] charge;

  assign counts = eval_pulse & ~eval_late;
  assign evaluate = eval_tick | counts;
  assign charge = counts ? eval_data.total[13:2] : 12'd0;

  // STREAM TIME AND SHAPE
  logic [TS_BITS-1:0] stream_time;
  logic [TS_BITS-1:0] stream_copy;
  logic [TS_BITS-1:0] tick_time;
  logic               take_tick;
  logic [20:0]        shape_sum;
  logic [20:0]        shape_copy;

  seg_shape u_shape (
    .ref_clk     (ref_clk),
    .ref_rst_n   (ref_rst_n),
    .evaluate    (evaluate),
    .counts      (counts),
    .tick        (eval_tick),
    .ts          (eval_data.ts),
    .charge      (eval_data.total[13:2]),
    .now         (now),
    .allowance   (cfg.allowance),
    .shape_ticks (cfg.shape),
    .stream_time (stream_time),
    .stream_copy (stream_copy),
    .tick_time   (tick_time),
    .take_tick   (take_tick),
    .shape_sum   (shape_sum),
    .shape_copy  (shape_copy)
  );

  // WINDOW CONDITIONS
  logic        open_condition;
  logic        open_previous;
  logic [16:0] beam_margin;

  assign open_condition = (sum_total >= {8'd0, cfg.open_threshold}) && (sum_mult >= {8'd0, cfg.min_multiplicity});
  assign beam_margin = {1'b0, cfg.beam_threshold} - {5'd0, charge};

  // OPENING REFERENCE
  // The wanted start of an opening at this evaluation is registered for each candidate reference time, the pulse,
  // the tick time or the stream time kept, and picked in the second stage. The limited pre-window is a local register.
  logic [3:0]         prewindow;
  logic [TS_BITS-1:0] pulse_start;
  logic [TS_BITS-1:0] tick_start;
  logic [TS_BITS-1:0] stream_start;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      prewindow <= '0;
    end else begin
      prewindow <= (cfg.prewindow > 4'd8) ? 4'd8 : cfg.prewindow;
    end
  end

  assign pulse_start = eval_data.ts - {18'd0, prewindow};
  assign tick_start = tick_time - {18'd0, prewindow};
  assign stream_start = stream_time - {18'd0, prewindow};

  // FIRST STAGE REGISTERS (R9)
  logic                evaluate_r9;
  logic                counts_r9;
  logic                tick_r9;
  logic                valid_r9;
  logic                geom_r9;
  pulse_t              pulse_r9;
  logic                open_cross_r9;
  logic                close_r9;
  logic [SUM_BITS-1:0] total_r9;
  logic                seed_hit_r9;
  logic                charge_hit_r9;
  logic                margin_low_r9;
  logic [15:0]         margin_r9;
  logic                take_tick_r9;
  logic [TS_BITS-1:0]  pulse_start_r9;
  logic [TS_BITS-1:0]  tick_start_r9;
  logic [TS_BITS-1:0]  stream_start_r9;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      evaluate_r9 <= 1'b0;
      counts_r9 <= 1'b0;
      tick_r9 <= 1'b0;
      valid_r9 <= 1'b0;
      geom_r9 <= 1'b0;
      open_previous <= 1'b0;
      open_cross_r9 <= 1'b0;
      close_r9 <= 1'b0;
      seed_hit_r9 <= 1'b0;
      charge_hit_r9 <= 1'b0;
      margin_low_r9 <= 1'b0;
      take_tick_r9 <= 1'b0;
    end else begin
      evaluate_r9 <= evaluate;
      counts_r9 <= counts;
      tick_r9 <= eval_tick;
      take_tick_r9 <= take_tick;
      valid_r9 <= eval_pulse;
      geom_r9 <= eval_geom;
      if (evaluate) begin
        open_previous <= open_condition;
      end
      open_cross_r9 <= evaluate & open_condition & ~open_previous;
      close_r9 <= sum_total < {8'd0, cfg.close_threshold};
      seed_hit_r9 <= sum_total >= {8'd0, cfg.beam_threshold};
      charge_hit_r9 <= {4'd0, charge} >= cfg.beam_threshold;
      margin_low_r9 <= beam_margin[16] | (beam_margin[15:0] == 16'd0);
    end
  end

  always_ff @(posedge ref_clk) begin
    pulse_r9 <= eval_data;
    total_r9 <= sum_total;
    margin_r9 <= beam_margin[15:0];
    pulse_start_r9 <= pulse_start;
    tick_start_r9 <= tick_start;
    stream_start_r9 <= stream_start;
  end

  // SLOT STATE
  typedef enum logic [1:0] {
    FREE    = 2'd0,
    OPEN    = 2'd1,
    CLOSED  = 2'd2,
    DUMPING = 2'd3
  } slot_state_t;

  slot_state_t [1:0]       state;
  logic [1:0][7:0]         wait_ticks;
  logic [15:0]             next_number;
  logic [20:0]             peak;
  logic                    valley;
  logic                    above_previous;
  logic [9:0]              open_ticks;
  logic [SUM_BITS-1:0]     beam_sum;
  logic                    fired;
  logic [TS_BITS-1:0]      last_end;
  logic                    last_end_known;

  // DECISION INPUTS
  logic               any_open;
  logic               open_slot;
  logic               other_slot;
  logic [11:0]        charge_r9;
  logic [TS_BITS-1:0] ts_r9;
  logic [TS_BITS-1:0] from_start;
  logic               after_start;
  logic               in_flash;
  logic               above;
  logic               limit;

  assign any_open = (state[0] == OPEN) || (state[1] == OPEN);
  assign open_slot = (state[1] == OPEN);
  assign other_slot = ~open_slot;
  assign charge_r9 = counts_r9 ? pulse_r9.total[13:2] : 12'd0;
  assign ts_r9 = pulse_r9.ts;
  assign from_start = ts_r9 - slot_start[open_slot];
  assign after_start = (from_start != '0) && !from_start[TS_BITS-1];
  assign in_flash = !from_start[TS_BITS-1];
  assign above = (shape_sum >= {5'd0, cfg.split_threshold});
  assign limit = tick_r9 && (open_ticks == 10'd511);

  // DECISIONS
  logic close_flash;
  logic split;
  logic split_done;
  logic split_suppressed;
  logic opening;
  logic open_slot_new;
  logic open_done;
  logic open_suppressed;
  logic stay;

  assign close_flash = evaluate_r9 && any_open && (close_r9 || limit);
  assign split = evaluate_r9 && any_open && !close_flash && valley && above && !above_previous && counts_r9 && after_start;
  assign split_done = split && (state[other_slot] == FREE);
  assign split_suppressed = split && !split_done;
  assign opening = evaluate_r9 && !any_open && open_cross_r9;
  assign open_slot_new = (state[0] != FREE);
  assign open_done = opening && ((state[0] == FREE) || (state[1] == FREE));
  assign open_suppressed = opening && !open_done;
  assign stay = evaluate_r9 && any_open && !close_flash && !split_done;

  // OPENING START
  // A start older than the end of the last closed flash is moved up to it, so intervals never overlap.
  logic [TS_BITS-1:0] start_wanted;
  logic [11:0]        end_ahead;
  logic [TS_BITS-1:0] start_new;
  logic [11:0]        end_behind;

  assign start_wanted = counts_r9 ? pulse_start_r9 : (take_tick_r9 ? tick_start_r9 : stream_start_r9);
  assign end_ahead = last_end[11:0] - start_wanted[11:0];
  assign start_new = (last_end_known && (end_ahead != 12'd0) && !end_ahead[11]) ? last_end : start_wanted;
  assign end_behind = stream_copy[11:0] - last_end[11:0];

  // VALLEY
  // The product of the shape sum's copy and the fraction is registered in every cycle, and the valley level takes it
  // one cycle after the peak takes that shape sum. The compare then reads registers only.
  logic [7:0]  valley_fraction;
  logic [28:0] shape_level;
  logic        level_from_shape;
  logic [28:0] held_level;
  logic [28:0] valley_level;
  logic        valley_reached;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      valley_fraction <= '0;
      shape_level <= '0;
      held_level <= '0;
    end else begin
      valley_fraction <= cfg.valley_fraction;
      shape_level <= shape_copy * valley_fraction;
      held_level <= valley_level;
    end
  end

  assign valley_level = level_from_shape ? shape_level : held_level;
  assign valley_reached = (peak >= {5'd0, cfg.split_threshold}) && ({shape_sum, 8'd0} <= valley_level);

  // BEAM
  logic beam_hit;
  logic beam_flag_after;
  logic beam_now;

  always_comb begin
    if (open_done) begin
      beam_hit = seed_hit_r9;
      beam_flag_after = counts_r9 & pulse_r9.flags[FLAG_BEAM];
    end else if (split_done) begin
      beam_hit = charge_hit_r9;
      beam_flag_after = pulse_r9.flags[FLAG_BEAM];
    end else if (counts_r9 && in_flash) begin
      beam_hit = margin_low_r9 || (beam_sum >= {8'd0, margin_r9});
      beam_flag_after = slot_beam[open_slot];
    end else begin
      beam_hit = (beam_sum >= {8'd0, cfg.beam_threshold});
      beam_flag_after = slot_beam[open_slot];
    end
  end

  assign beam_now = (open_done || split_done || (stay && !fired)) && beam_flag_after && cfg.beam_enable && beam_hit;

  // OPEN FLASH REGISTERS
  // The beam sum adds the charge to its low 12 bits and picks the high half or its increment by the carry.
  logic [12:0]         beam_low;
  logic [11:0]         beam_high_up;
  logic                beam_full;
  logic [SUM_BITS-1:0] beam_plus;

  assign beam_low = {1'b0, beam_sum[11:0]} + {1'b0, charge_r9};
  assign beam_high_up = beam_sum[SUM_BITS-1:12] + 1'b1;
  assign beam_full = &beam_sum[SUM_BITS-1:12];

  always_comb begin
    if (!beam_low[12]) begin
      beam_plus = {beam_sum[SUM_BITS-1:12], beam_low[11:0]};
    end else if (beam_full) begin
      beam_plus = '1;
    end else begin
      beam_plus = {beam_high_up, beam_low[11:0]};
    end
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      peak <= '0;
      level_from_shape <= 1'b0;
      valley <= 1'b0;
      above_previous <= 1'b0;
      open_ticks <= '0;
      beam_sum <= '0;
      fired <= 1'b0;
      beam_fire <= 1'b0;
    end else begin
      beam_fire <= beam_now;
      level_from_shape <= 1'b0;
      if (evaluate_r9) begin
        above_previous <= above;
      end
      if (open_done) begin
        beam_sum <= total_r9;
      end else if (split_done) begin
        beam_sum <= {12'd0, charge_r9};
      end else if (stay && counts_r9 && in_flash) begin
        beam_sum <= beam_plus;
      end
      if (open_done || split_done) begin
        peak <= shape_sum;
        level_from_shape <= 1'b1;
        valley <= 1'b0;
        open_ticks <= '0;
        fired <= beam_now;
      end else if (stay) begin
        if (split_suppressed) begin
          peak <= shape_sum;
          level_from_shape <= 1'b1;
          valley <= 1'b0;
        end else begin
          valley <= valley | valley_reached;
          if (shape_sum > peak) begin
            peak <= shape_sum;
            level_from_shape <= 1'b1;
          end
        end
        if (tick_r9) begin
          open_ticks <= open_ticks + 1'b1;
        end
        fired <= fired | beam_now;
      end
    end
  end

  // SLOTS
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic closing;
    logic opening_here;
    logic dumping;

    assign closing = (close_flash || split_done) && (open_slot == 1'(k));
    assign opening_here = (open_done && (open_slot_new == 1'(k))) || (split_done && (other_slot == 1'(k)));
    assign dumping = evaluate_r9 && tick_r9 && (state[k] == CLOSED) && (wait_ticks[k] == 8'd0);

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
      if (!ref_rst_n) begin
        state[k] <= FREE;
        wait_ticks[k] <= '0;
        slot_start[k] <= '0;
        slot_end[k] <= '0;
        slot_number[k] <= '0;
        slot_beam[k] <= 1'b0;
        out_close[k] <= 1'b0;
        out_dump[k] <= 1'b0;
      end else begin
        out_close[k] <= closing;
        out_dump[k] <= dumping;
        if (opening_here) begin
          state[k] <= OPEN;
          slot_start[k] <= split_done ? ts_r9 : start_new;
          slot_number[k] <= next_number;
          slot_beam[k] <= beam_flag_after;
        end else if (closing) begin
          state[k] <= CLOSED;
          wait_ticks[k] <= cfg.late_window;
          slot_end[k] <= split_done ? ts_r9 : stream_copy + 1'b1;
        end else if (dumping) begin
          state[k] <= DUMPING;
        end else if (evaluate_r9 && tick_r9 && (state[k] == CLOSED)) begin
          wait_ticks[k] <= wait_ticks[k] - 1'b1;
        end else if (dump_done[k] && (state[k] == DUMPING)) begin
          state[k] <= FREE;
        end
      end
    end

    assign slot_busy[k] = (state[k] != FREE);
    assign slot_closed[k] = (state[k] == CLOSED) || (state[k] == DUMPING);
  end

  // LAST END
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      last_end <= '0;
      last_end_known <= 1'b0;
    end else if (close_flash) begin
      last_end <= stream_copy + 1'b1;
      last_end_known <= 1'b1;
    end else if (split_done) begin
      last_end <= ts_r9;
      last_end_known <= 1'b1;
    end else if (evaluate_r9 && (end_behind >= 12'd1024) && !end_behind[11]) begin
      last_end_known <= 1'b0;
    end
  end

  // COUNTERS
  // Counted one cycle after the decision. The next opening is two evaluations away at least, because an opening
  // needs every slot closed and a split needs a valley flag set after the last opening.
  logic opened;
  logic suppressed;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      opened <= 1'b0;
      suppressed <= 1'b0;
      next_number <= '0;
      flash_count <= '0;
      suppressed_count <= '0;
    end else begin
      opened <= open_done || split_done;
      suppressed <= open_suppressed || split_suppressed;
      if (opened) begin
        next_number <= next_number + 1'b1;
        if (flash_count != '1) begin
          flash_count <= flash_count + 1'b1;
        end
      end
      if (suppressed && (suppressed_count != '1)) begin
        suppressed_count <= suppressed_count + 1'b1;
      end
    end
  end

  // OUTPUT STREAM (R10)
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      out_valid <= 1'b0;
      out_geom <= 1'b0;
    end else begin
      out_valid <= valid_r9;
      out_geom <= geom_r9;
    end
  end

  always_ff @(posedge ref_clk) begin
    out_pulse <= pulse_r9;
  end

  // ORDERING CHECKS
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) !((state[0] == OPEN) && (state[1] == OPEN)));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    beam_fire |-> ((state[0] == OPEN) && slot_beam[0]) || ((state[1] == OPEN) && slot_beam[1]));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) !(out_close[0] && out_dump[0]) && !(out_close[1] && out_dump[1]));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) dump_done[0] |-> state[0] == DUMPING);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) dump_done[1] |-> state[1] == DUMPING);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) opened |-> !(open_done || split_done));

endmodule
