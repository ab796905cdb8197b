// Oldest-first merge of the four queue heads into one pulse stream.
module merge
  import tugela_pkg::*;
(
  input  logic                  ref_clk,
  input  logic                  ref_rst_n,
  input  logic [TS_BITS-1:0]    now,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  hold,
  input  logic                  geom_start,
  input  logic [3:0]            head_valid,
  input  pulse_t [3:0]          head_data,
  output logic [3:0]            head_take,
  output logic                  out_valid,
  output pulse_t                out_pulse,
  output logic                  out_geom,
  output logic [COUNT_BITS-1:0] future_count
);

  // TIME ORDER
  // The age compare needs no subtraction. A head with ts after now has the larger age of two heads on opposite
  // sides of now, and on one side the smaller ts is the larger age.
  logic [3:0] after_now;
  logic [3:0] future_head;

  for (genvar g = 0; g < 4; g++) begin : g_side
    logic [TS_BITS-1:0] ahead;

    assign after_now[g] = head_data[g].ts > now;
    assign ahead = head_data[g].ts - now;
    assign future_head[g] = ~ahead[TS_BITS-1] & (|ahead[TS_BITS-2:0]);
  end

  // SELECTION
  // Link i beats a later link j on an equal age, and an earlier link only on a larger one.
  logic [3:0][3:0] beats;
  logic [3:0]      winner;

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      if (i < j) begin : g_later
        logic not_after;
        logic older;

        assign not_after = head_data[i].ts <= head_data[j].ts;
        assign older = (after_now[i] != after_now[j]) ? after_now[i] : not_after;
        assign beats[i][j] = !head_valid[j] || older;
      end else if (i > j) begin : g_earlier
        logic not_before;
        logic older;

        assign not_before = head_data[j].ts <= head_data[i].ts;
        assign older = (after_now[i] != after_now[j]) ? after_now[i] : !not_before;
        assign beats[i][j] = !head_valid[j] || older;
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
    assign winner[i] = head_valid[i] && (&beats[i]);
  end

  // TAKE
  // Some head wins whenever one is present, so the take is known before the selection settles.
  logic   take;
  logic   taken;
  pulse_t chosen;
  logic   future;

  assign take = ~hold & ~geom_start;
  assign taken = take & (|head_valid);
  assign head_take = take ? winner : 4'b0000;

  always_comb begin
    chosen = '0;
    future = 1'b0;
    for (int g = 0; g < 4; g++) begin
      if (winner[g]) begin
        chosen = chosen | head_data[g];
        future = future | future_head[g];
      end
    end
  end

  // MERGED PULSE REGISTER
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      out_valid <= 1'b0;
      out_geom <= 1'b0;
    end else begin
      out_valid <= taken & ~future;
      out_geom <= geom_start;
    end
  end

  always_ff @(posedge ref_clk) begin
    if (taken) begin
      out_pulse <= chosen;
    end
  end

  // FUTURE COUNTER
  // Counted one cycle after the take, from a register.
  logic dropped;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      dropped <= 1'b0;
      future_count <= '0;
    end else begin
      dropped <= taken & future;
      if (dropped && future_count != '1) begin
        future_count <= future_count + 1'b1;
      end
    end
  end

  // ORDERING CHECKS
  logic [3:0][TS_BITS-1:0] age;

  for (genvar g = 0; g < 4; g++) begin : g_age
    assign age[g] = now - head_data[g].ts;
  end

  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) $onehot0(head_take));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) (hold || geom_start) |-> head_take == 4'b0000);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) (take && head_valid != 4'b0000) |-> head_take != 4'b0000);

  for (genvar i = 0; i < 4; i++) begin : g_order_check
    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (i != j) begin : g_other
        assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
                         (head_take[i] && head_valid[j]) |-> (age[i] > age[j]) || (age[i] == age[j] && i < j));
      end
    end
  end

endmodule
