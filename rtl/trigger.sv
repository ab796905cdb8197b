// Beam and singlet-rich trigger pulses on the sample clock, queued by pending counts.
module trigger
  import tugela_pkg::*;
(
  input  logic                  ref_clk,
  input  logic                  ref_rst_n,
  input  logic                  even_cycle,
  input  logic                  smp_clk,
  input  logic                  smp_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  beam_fire,
  input  logic                  singlet_fire,
  output logic                  trig_beam,
  output logic                  trig_singlet,
  output logic [COUNT_BITS-1:0] beam_count,
  output logic [COUNT_BITS-1:0] singlet_count
);

  // Kind 0 is the beam trigger, kind 1 the singlet-rich trigger.
  localparam int KINDS = 2;

  logic [KINDS-1:0]                 fire;
  logic [KINDS-1:0]                 pulse;
  logic [KINDS-1:0][COUNT_BITS-1:0] count;

  assign fire[0] = beam_fire & cfg.beam_enable;
  assign fire[1] = singlet_fire & cfg.singlet_enable;

  assign trig_beam = pulse[0];
  assign trig_singlet = pulse[1];
  assign beam_count = count[0];
  assign singlet_count = count[1];

  for (genvar k = 0; k < KINDS; k++) begin : g_kind

    // EVENT COUNTER
    // Counted on the reference side because a one-cycle pulse can fall between two sample edges.
    logic [3:0] events;
    logic [3:0] events_next;
    logic [3:0] events_seen;
    logic [3:0] issued;
    logic       full;

    assign full = (events - issued) == 4'd15;
    assign events_next = (fire[k] && !full) ? events + 1'b1 : events;

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
      if (!ref_rst_n) begin
        events <= '0;
        count[k] <= '0;
      end else begin
        events <= events_next;
        if (fire[k] && count[k] != '1) begin
          count[k] <= count[k] + 1'b1;
        end
      end
    end

    // CROSSING REGISTER
    // Loaded only at odd edges, so the sample side never reads a value that changes on its own edge.
    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
      if (!ref_rst_n) begin
        events_seen <= '0;
      end else if (even_cycle) begin
        events_seen <= events_next;
      end
    end

    // ISSUE AND PAD REGISTER
    logic issue;
    logic pending;

    assign pending = events_seen != issued;

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        issued <= '0;
        issue <= 1'b0;
        pulse[k] <= 1'b0;
      end else begin
        issue <= pending && !issue;
        if (pending && !issue) begin
          issued <= issued + 1'b1;
        end
        pulse[k] <= issue;
      end
    end

    // CHECKS
    assert property (@(posedge smp_clk) disable iff (!smp_rst_n) pulse[k] |=> !pulse[k]);

  end

  // CROSSING REGISTER CHECK
  // Sampled at falling edges, where nothing changes, so the order of updates within a rising edge does not matter.
  assert property (@(negedge ref_clk) disable iff (!ref_rst_n)
                   even_cycle |-> $stable({g_kind[1].events_seen, g_kind[0].events_seen}));

endmodule
