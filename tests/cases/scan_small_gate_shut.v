module tugela_fb (
  input ref_clk, rst_n,
  input pl0_valid, input [63:0] pl0_data, output pl0_ready,
  input pl1_valid, input [63:0] pl1_data, output pl1_ready,
  input pl2_valid, input [63:0] pl2_data, output pl2_ready,
  input pl3_valid, input [63:0] pl3_data, output pl3_ready,
  output pl_sync, fe_smp_clk, trig_beam, trig_singlet, trig_clk,
  output rd_valid, rd_last, output [31:0] rd_data, input rd_ready, output rdo_fwd_clk,
  input cfg_clk, cfg_rst_n, ring_in, ring_load, ring_capture, output ring_out,
  input test_mode, scan_en, input [7:0] scan_in, output [7:0] scan_out
);
  wire smp_clk;
  wire high;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_mux2_2 smp_mux (.A0(1'b0), .A1(ref_clk), .S(test_mode), .X(smp_clk));

  // CHAIN 0
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q0));
  sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain0_q0), .SCE(scan_en), .Q(chain0_q1));
  sg13g2_sdfrbpq_1 chain0_flop2 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain0_q1), .SCE(scan_en), .Q(chain0_q2));
  assign scan_out[0] = chain0_q2;

  // CHAIN 1
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q0));
  sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain1_q0), .SCE(scan_en), .Q(chain1_q1));
  sg13g2_sdfrbpq_1 chain1_flop2 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain1_q1), .SCE(scan_en), .Q(chain1_q2));
  assign scan_out[1] = chain1_q2;

  // CHAIN 2
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q2;
  sg13g2_sdfrbpq_1 chain2_flop0 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q0));
  sg13g2_sdfrbpq_1 chain2_flop1 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain2_q0), .SCE(scan_en), .Q(chain2_q1));
  sg13g2_sdfrbpq_1 chain2_flop2 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain2_q1), .SCE(scan_en), .Q(chain2_q2));
  assign scan_out[2] = chain2_q2;

  // CHAIN 3
  wire chain3_q0;
  wire chain3_q1;
  wire chain3_q2;
  sg13g2_sdfrbpq_1 chain3_flop0 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q0));
  sg13g2_sdfrbpq_1 chain3_flop1 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain3_q0), .SCE(scan_en), .Q(chain3_q1));
  sg13g2_sdfrbpq_1 chain3_flop2 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain3_q1), .SCE(scan_en), .Q(chain3_q2));
  assign scan_out[3] = chain3_q2;

  // CHAIN 4
  wire chain4_q0;
  wire chain4_q1;
  wire chain4_q2;
  sg13g2_sdfrbpq_1 chain4_flop0 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_q0));
  sg13g2_sdfrbpq_1 chain4_flop1 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain4_q0), .SCE(scan_en), .Q(chain4_q1));
  sg13g2_sdfrbpq_1 chain4_flop2 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain4_q1), .SCE(scan_en), .Q(chain4_q2));
  assign scan_out[4] = chain4_q2;

  // CHAIN 5
  wire chain5_q0;
  wire chain5_q1;
  wire chain5_q2;
  sg13g2_sdfrbpq_1 chain5_flop0 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_q0));
  wire chain5_gated_clk;
  // Fault: the test enable of the gate is tied low, so the gate stays shut in shift.
  sg13g2_slgcp_1 chain5_gate (.CLK(ref_clk), .GATE(1'b0), .SCE(1'b0), .GCLK(chain5_gated_clk));
  sg13g2_sdfrbpq_1 chain5_flop1 (.CLK(chain5_gated_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain5_q0), .SCE(scan_en), .Q(chain5_q1));
  sg13g2_sdfrbpq_1 chain5_flop2 (.CLK(chain5_gated_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain5_q1), .SCE(scan_en), .Q(chain5_q2));
  assign scan_out[5] = chain5_q2;

  // CHAIN 6
  wire chain6_q0;
  wire chain6_q1;
  wire chain6_q2;
  sg13g2_sdfrbpq_1 chain6_flop0 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_q0));
  sg13g2_sdfrbpq_1 chain6_flop1 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain6_q0), .SCE(scan_en), .Q(chain6_q1));
  sg13g2_sdfrbpq_1 chain6_flop2 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain6_q1), .SCE(scan_en), .Q(chain6_q2));
  assign scan_out[6] = chain6_q2;

  // CHAIN 7
  wire chain7_q0;
  wire chain7_q1;
  sg13g2_sdfrbpq_1 chain7_flop0 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_q0));
  sg13g2_sdfrbpq_1 chain7_flop1 (.CLK(ref_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain7_q0), .SCE(scan_en), .Q(chain7_q1));
  wire chain7_lockup;
  sg13g2_dllrq_1 chain7_latch (.D(chain7_q1), .GATE_N(ref_clk), .RESET_B(high), .Q(chain7_lockup));
  wire chain7_q2;
  wire chain7_q3;
  sg13g2_sdfrbpq_1 chain7_flop2 (.CLK(smp_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain7_lockup), .SCE(scan_en), .Q(chain7_q2));
  sg13g2_sdfrbpq_1 chain7_flop3 (.CLK(smp_clk), .RESET_B(rst_n), .D(1'b0), .SCD(chain7_q2), .SCE(scan_en), .Q(chain7_q3));
  assign scan_out[7] = chain7_q3;

endmodule
