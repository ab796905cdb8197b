// Ping-pong histogram of the merged pulses with expiry, window sums and clear.
module histogram
  import tugela_pkg::*;
(
  input  logic                  ref_clk,
  input  logic                  ref_rst_n,
  input  logic                  even_cycle,
  input  logic                  scan_en,
  input  logic [TS_BITS-1:0]    now,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  clear,
  output logic                  busy,
  output logic                  link_hold,
  input  logic                  in_valid,
  input  pulse_t                in_pulse,
  input  logic                  in_geom,
  output logic                  eval_pulse,
  output logic                  eval_tick,
  output pulse_t                eval_data,
  output logic                  eval_late,
  output logic                  eval_geom,
  output logic [COUNT_BITS-1:0] late_count,
  output logic [SUM_BITS-1:0]   sum_total,
  output logic [SUM_BITS-1:0]   sum_prompt,
  output logic [MULT_BITS-1:0]  sum_mult
);

  // CLEAR SEQUENCE
  // Eight cycles let pulses and expiries in flight finish, then 512 cycles write zero to every bin.
  logic       sweeping;
  logic [9:0] clear_step;
  logic       busy_next;
  logic       sweeping_next;
  logic [9:0] clear_step_next;

  always_comb begin
    busy_next = busy;
    sweeping_next = sweeping;
    clear_step_next = clear_step;
    if (clear) begin
      busy_next = 1'b1;
      sweeping_next = 1'b0;
      clear_step_next = '0;
    end else if (busy) begin
      if (!sweeping && (clear_step == 10'd7)) begin
        sweeping_next = 1'b1;
        clear_step_next = '0;
      end else if (sweeping && (clear_step == 10'd511)) begin
        busy_next = 1'b0;
        sweeping_next = 1'b0;
        clear_step_next = '0;
      end else begin
        clear_step_next = clear_step + 1'b1;
      end
    end
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      busy <= 1'b1;
      sweeping <= 1'b0;
      clear_step <= '0;
    end else begin
      busy <= busy_next;
      sweeping <= sweeping_next;
      clear_step <= clear_step_next;
    end
  end

  // LINK HOLD
  // Busy as it stands in each odd cycle, loaded only at odd edges, so the sample side reads a value that stands
  // still across its own edge.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      link_hold <= 1'b1;
    end else if (even_cycle) begin
      link_hold <= busy_next;
    end
  end

  // EXPIRY DEPTH
  // Taken only while busy, so a new window or allowance never meets a filled histogram.
  logic [9:0] depth_sum;
  logic [8:0] depth;

  assign depth_sum = {1'b0, cfg.window} + {1'b0, cfg.allowance};

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      depth <= '0;
    end else if (busy) begin
      depth <= (depth_sum > 10'd500) ? 9'd500 : depth_sum[8:0];
    end
  end

  // LATE CLASSIFICATION
  // E is at most 500, so an age below E leaves the high timestamp bits equal to those of now, or one below when the
  // low bits pass now's. The two compares of the high bits and the 9-bit difference run side by side.
  logic [9:0]  low_age;
  logic [12:0] high_previous;
  logic        high_match;
  logic        late;

  assign low_age = {1'b0, now[8:0]} - {1'b0, in_pulse.ts[8:0]};
  assign high_previous = now[TS_BITS-1:9] - 1'b1;
  assign high_match = low_age[9] ? (in_pulse.ts[TS_BITS-1:9] == high_previous)
                                 : (in_pulse.ts[TS_BITS-1:9] == now[TS_BITS-1:9]);
  assign late = !(high_match && (low_age[8:0] < depth));

  // PULSE PIPELINE
  logic   valid_r5;
  logic   late_r5;
  logic   geom_r5;
  pulse_t pulse_r5;
  logic   valid_r6;
  logic   late_r6;
  logic   geom_r6;
  pulse_t pulse_r6;
  logic   valid_r7;
  logic   late_r7;
  logic   geom_r7;
  pulse_t pulse_r7;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      valid_r5 <= 1'b0;
      late_r5 <= 1'b0;
      geom_r5 <= 1'b0;
      valid_r6 <= 1'b0;
      late_r6 <= 1'b0;
      geom_r6 <= 1'b0;
      valid_r7 <= 1'b0;
      late_r7 <= 1'b0;
      geom_r7 <= 1'b0;
      eval_pulse <= 1'b0;
      eval_late <= 1'b0;
      eval_geom <= 1'b0;
    end else begin
      valid_r5 <= in_valid;
      late_r5 <= in_valid & late;
      geom_r5 <= in_geom;
      valid_r6 <= valid_r5;
      late_r6 <= late_r5;
      geom_r6 <= geom_r5;
      valid_r7 <= valid_r6;
      late_r7 <= late_r6;
      geom_r7 <= geom_r6;
      eval_pulse <= valid_r7;
      eval_late <= late_r7;
      eval_geom <= geom_r7;
    end
  end

  always_ff @(posedge ref_clk) begin
    pulse_r5 <= in_pulse;
    pulse_r6 <= pulse_r5;
    pulse_r7 <= pulse_r6;
    eval_data <= pulse_r7;
  end

  // LATE COUNTER
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      late_count <= '0;
    end else if (in_valid && late && (late_count != '1)) begin
      late_count <= late_count + 1'b1;
    end
  end

  // EXPIRY PIPELINE
  // Tick N reads bin N - E from hist0 in its odd cycle and from hist1 in the next even cycle, clears
  // each one cycle later, and subtracts both at the end of the odd cycle of tick N + 2.
  logic [8:0] expiry_bin;
  logic       expiry_start;
  logic       expiry_r1;
  logic       expiry_r2;
  logic       expiry_r3;
  logic [8:0] expiry_bin_r2;
  logic [8:0] expiry_bin_r3;

  assign expiry_start = ~even_cycle & ~busy;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      expiry_bin <= '0;
      expiry_r1 <= 1'b0;
      expiry_r2 <= 1'b0;
      expiry_r3 <= 1'b0;
    end else begin
      expiry_bin <= now[8:0] - depth;
      expiry_r1 <= expiry_start;
      expiry_r2 <= expiry_r1;
      expiry_r3 <= expiry_r2;
    end
  end

  always_ff @(posedge ref_clk) begin
    expiry_bin_r2 <= expiry_bin;
    expiry_bin_r3 <= expiry_bin_r2;
  end

  // BANKS
  logic [1:0]       update_read;
  logic [1:0]       add_valid;
  logic [1:0]       clear_write;
  logic [1:0][8:0]  clear_bin;
  logic [1:0][31:0] read_word;
  logic [1:0][12:0] increment_total;
  logic [1:0][12:0] increment_prompt;
  logic [1:0][5:0]  increment_mult;

  // A pulse's bank is the parity of its merge cycle, which its add cycle shares.
  assign update_read[0] = in_valid & even_cycle;
  assign update_read[1] = in_valid & ~even_cycle;
  assign add_valid[0] = valid_r6 & ~late_r6 & even_cycle;
  assign add_valid[1] = valid_r6 & ~late_r6 & ~even_cycle;

  assign clear_write[0] = sweeping | expiry_r2;
  assign clear_write[1] = sweeping | expiry_r3;
  assign clear_bin[0] = sweeping ? clear_step[8:0] : expiry_bin_r2;
  assign clear_bin[1] = sweeping ? clear_step[8:0] : expiry_bin_r3;

  hist_bank #(.BANK(1'b0)) u_bank0 (
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .scan_en          (scan_en),
    .even_cycle       (even_cycle),
    .update_read      (update_read[0]),
    .update_bin       (in_pulse.ts[8:0]),
    .expiry_read      (expiry_start),
    .expiry_bin       (expiry_bin),
    .read_word        (read_word[0]),
    .add_valid        (add_valid[0]),
    .next_bin         (pulse_r5.ts[8:0]),
    .add_bin          (pulse_r6.ts[8:0]),
    .add_total        (pulse_r6.total[13:2]),
    .add_prompt       (pulse_r6.prompt[13:2]),
    .clear_write      (clear_write[0]),
    .clear_bin        (clear_bin[0]),
    .increment_total  (increment_total[0]),
    .increment_prompt (increment_prompt[0]),
    .increment_mult   (increment_mult[0])
  );

  hist_bank #(.BANK(1'b1)) u_bank1 (
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .scan_en          (scan_en),
    .even_cycle       (even_cycle),
    .update_read      (update_read[1]),
    .update_bin       (in_pulse.ts[8:0]),
    .expiry_read      (expiry_r1),
    .expiry_bin       (expiry_bin),
    .read_word        (read_word[1]),
    .add_valid        (add_valid[1]),
    .next_bin         (pulse_r5.ts[8:0]),
    .add_bin          (pulse_r6.ts[8:0]),
    .add_total        (pulse_r6.total[13:2]),
    .add_prompt       (pulse_r6.prompt[13:2]),
    .clear_write      (clear_write[1]),
    .clear_bin        (clear_bin[1]),
    .increment_total  (increment_total[1]),
    .increment_prompt (increment_prompt[1]),
    .increment_mult   (increment_mult[1])
  );

  // EXPIRED BIN
  logic [31:0] expired_word0;
  logic [13:0] expired_total;
  logic [13:0] expired_prompt;
  logic [6:0]  expired_mult;

  always_ff @(posedge ref_clk) begin
    if (expiry_r2) begin
      expired_word0 <= read_word[0];
    end
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      expired_total <= '0;
      expired_prompt <= '0;
      expired_mult <= '0;
    end else if (expiry_r3) begin
      expired_total <= {1'b0, expired_word0[31:19]} + {1'b0, read_word[1][31:19]};
      expired_prompt <= {1'b0, expired_word0[18:6]} + {1'b0, read_word[1][18:6]};
      expired_mult <= {1'b0, expired_word0[5:0]} + {1'b0, read_word[1][5:0]};
    end else begin
      expired_total <= '0;
      expired_prompt <= '0;
      expired_mult <= '0;
    end
  end

  // WINDOW SUMS
  // At most one bank adds per cycle, so the increments are merged with an OR. The expired amounts are zero outside
  // their cycle. Each charge sum takes one carry-save stage, with the subtraction as an inverted operand and a carry
  // into bit 0, and a carry-select add of two 12-bit halves.
  logic [SUM_BITS-1:0]  total_add;
  logic [SUM_BITS-1:0]  total_sub;
  logic [SUM_BITS-1:0]  prompt_add;
  logic [SUM_BITS-1:0]  prompt_sub;
  logic [SUM_BITS-1:0]  total_save;
  logic [SUM_BITS-1:0]  total_carry;
  logic [SUM_BITS-1:0]  prompt_save;
  logic [SUM_BITS-1:0]  prompt_carry;
  logic [12:0]          total_low;
  logic [11:0]          total_high;
  logic [11:0]          total_high_up;
  logic [12:0]          prompt_low;
  logic [11:0]          prompt_high;
  logic [11:0]          prompt_high_up;
  logic [SUM_BITS-1:0]  total_new;
  logic [SUM_BITS-1:0]  prompt_new;
  logic [MULT_BITS-1:0] mult_new;

  assign total_add = {{(SUM_BITS-13){1'b0}}, increment_total[0] | increment_total[1]};
  assign prompt_add = {{(SUM_BITS-13){1'b0}}, increment_prompt[0] | increment_prompt[1]};
  assign total_sub = ~{{(SUM_BITS-14){1'b0}}, expired_total};
  assign prompt_sub = ~{{(SUM_BITS-14){1'b0}}, expired_prompt};

  assign total_save = sum_total ^ total_add ^ total_sub;
  assign total_carry = {(sum_total[SUM_BITS-2:0] & total_add[SUM_BITS-2:0])
                         | (sum_total[SUM_BITS-2:0] & total_sub[SUM_BITS-2:0])
                         | (total_add[SUM_BITS-2:0] & total_sub[SUM_BITS-2:0]), 1'b1};
  assign prompt_save = sum_prompt ^ prompt_add ^ prompt_sub;
  assign prompt_carry = {(sum_prompt[SUM_BITS-2:0] & prompt_add[SUM_BITS-2:0])
                         | (sum_prompt[SUM_BITS-2:0] & prompt_sub[SUM_BITS-2:0])
                         | (prompt_add[SUM_BITS-2:0] & prompt_sub[SUM_BITS-2:0]), 1'b1};

  assign total_low = {1'b0, total_save[11:0]} + {1'b0, total_carry[11:0]};
  assign total_high = total_save[SUM_BITS-1:12] + total_carry[SUM_BITS-1:12];
  assign total_high_up = total_save[SUM_BITS-1:12] + total_carry[SUM_BITS-1:12] + 1'b1;
  assign total_new = {total_low[12] ? total_high_up : total_high, total_low[11:0]};
  assign prompt_low = {1'b0, prompt_save[11:0]} + {1'b0, prompt_carry[11:0]};
  assign prompt_high = prompt_save[SUM_BITS-1:12] + prompt_carry[SUM_BITS-1:12];
  assign prompt_high_up = prompt_save[SUM_BITS-1:12] + prompt_carry[SUM_BITS-1:12] + 1'b1;
  assign prompt_new = {prompt_low[12] ? prompt_high_up : prompt_high, prompt_low[11:0]};

  assign mult_new = sum_mult + {{(MULT_BITS-6){1'b0}}, increment_mult[0] | increment_mult[1]}
                  - {{(MULT_BITS-7){1'b0}}, expired_mult};

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      sum_total <= '0;
      sum_prompt <= '0;
      sum_mult <= '0;
    end else if (sweeping) begin
      sum_total <= '0;
      sum_prompt <= '0;
      sum_mult <= '0;
    end else begin
      sum_total <= total_new;
      sum_prompt <= prompt_new;
      sum_mult <= mult_new;
    end
  end

  // TICK EVALUATION
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      eval_tick <= 1'b0;
    end else begin
      eval_tick <= ~even_cycle;
    end
  end

  // ORDERING CHECKS
  // No accepted update of a bin may be in flight in the bank that reads or clears it for expiry.
  logic [1:0] accepted_r4;
  logic [1:0] accepted_r5;
  logic [1:0] accepted_r6;

  assign accepted_r4[0] = in_valid & ~late & even_cycle;
  assign accepted_r4[1] = in_valid & ~late & ~even_cycle;
  assign accepted_r5[0] = valid_r5 & ~late_r5 & ~even_cycle;
  assign accepted_r5[1] = valid_r5 & ~late_r5 & even_cycle;
  assign accepted_r6 = add_valid;

  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) expiry_start |->
    !(accepted_r5[0] && (pulse_r5.ts[8:0] == expiry_bin)) && !(accepted_r6[0] && (pulse_r6.ts[8:0] == expiry_bin)));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) expiry_r1 |->
    !(accepted_r5[1] && (pulse_r5.ts[8:0] == expiry_bin)) && !(accepted_r6[1] && (pulse_r6.ts[8:0] == expiry_bin)));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) expiry_r2 && !sweeping |->
    !(accepted_r4[0] && (in_pulse.ts[8:0] == expiry_bin_r2)) && !(accepted_r5[0] && (pulse_r5.ts[8:0] == expiry_bin_r2)));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) expiry_r3 && !sweeping |->
    !(accepted_r4[1] && (in_pulse.ts[8:0] == expiry_bin_r3)) && !(accepted_r5[1] && (pulse_r5.ts[8:0] == expiry_bin_r3)));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) sweeping |-> !add_valid[0] && !add_valid[1]);
  // Sampled at falling edges, where nothing changes, so the order of updates within a rising edge does not matter.
  assert property (@(negedge ref_clk) disable iff (!ref_rst_n) even_cycle |-> $stable(link_hold));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) busy && (sweeping || (clear_step != 10'd0)) |-> !in_valid);

endmodule
