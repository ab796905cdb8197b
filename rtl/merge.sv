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

  // AGES
  logic [3:0][TS_BITS-1:0] age;

  for (genvar g = 0; g < 4; g++) begin : g_age
    assign age[g] = now - head_data[g].ts;
  end

  // SELECTION
  // Link i beats a later link j on an equal age, and an earlier link only on a larger one.
  logic [3:0][3:0] beats;
  logic [3:0]      winner;

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      if (i < j) begin : g_later
        assign beats[i][j] = !head_valid[j] || (age[i] >= age[j]);
      end else if (i > j) begin : g_earlier
        assign beats[i][j] = !head_valid[j] || (age[i] > age[j]);
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
    assign winner[i] = head_valid[i] && (&beats[i]);
  end

  // TAKE
  logic   take;
  pulse_t chosen;
  logic   future;

  assign take = ~hold & ~geom_start;
  assign head_take = take ? winner : 4'b0000;

  always_comb begin
    chosen = '0;
    future = 1'b0;
    for (int g = 0; g < 4; g++) begin
      if (winner[g]) begin
        chosen = chosen | head_data[g];
        future = future | (age[g][TS_BITS-1] & (|age[g][TS_BITS-2:0]));
      end
    end
  end

  // MERGED PULSE REGISTER
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      out_valid <= 1'b0;
      out_geom <= 1'b0;
    end else begin
      out_valid <= (|head_take) & ~future;
      out_geom <= geom_start;
    end
  end

  always_ff @(posedge ref_clk) begin
    if (|head_take) begin
      out_pulse <= chosen;
    end
  end

  // FUTURE COUNTER
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      future_count <= '0;
    end else if ((|head_take) && future && future_count != '1) begin
      future_count <= future_count + 1'b1;
    end
  end

  // ORDERING CHECKS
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
