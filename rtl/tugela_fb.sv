// Flash builder and prompt-fraction discriminator of the photon-detection readout.
module tugela_fb
  import tugela_pkg::*;
(
  // CLOCK AND RESET
  input  logic        ref_clk,
  input  logic        rst_n,

  // PULSE LINKS
  input  logic        pl0_valid,
  input  logic [63:0] pl0_data,
  output logic        pl0_ready,
  input  logic        pl1_valid,
  input  logic [63:0] pl1_data,
  output logic        pl1_ready,
  input  logic        pl2_valid,
  input  logic [63:0] pl2_data,
  output logic        pl2_ready,
  input  logic        pl3_valid,
  input  logic [63:0] pl3_data,
  output logic        pl3_ready,
  output logic        pl_sync,
  output logic        fe_smp_clk,

  // TRIGGERS
  output logic        trig_beam,
  output logic        trig_singlet,
  output logic        trig_clk,

  // READOUT LINK
  output logic        rd_valid,
  output logic        rd_last,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  output logic        rdo_fwd_clk,

  // CONFIGURATION RING
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        ring_in,
  input  logic        ring_load,
  input  logic        ring_capture,
  output logic        ring_out,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic smp_clk;
  logic rdo_clk;
  logic ring_clk;
  logic ref_rst_n;
  logic ref_sync_rst_n;
  logic smp_rst_n;
  logic rdo_rst_n;
  logic ring_rst_n;
  logic even_cycle;

  clocks_resets u_clocks (
    .ref_clk     (ref_clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .test_mode   (test_mode),
    .smp_clk     (smp_clk),
    .rdo_clk     (rdo_clk),
    .ring_clk    (ring_clk),
    .fe_smp_clk  (fe_smp_clk),
    .trig_clk    (trig_clk),
    .rdo_fwd_clk (rdo_fwd_clk),
    .ref_rst_n   (ref_rst_n),
    .ref_sync_rst_n (ref_sync_rst_n),
    .smp_rst_n   (smp_rst_n),
    .rdo_rst_n   (rdo_rst_n),
    .ring_rst_n  (ring_rst_n),
    .even_cycle  (even_cycle)
  );

  // TIME BASE
  logic [TS_BITS-1:0] now;

  timebase u_timebase (
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .even_cycle (even_cycle),
    .now        (now),
    .pl_sync    (pl_sync)
  );

  // CONFIGURATION AND STATUS CROSSING
  config_t               cfg;
  logic                  hist_clear;
  logic                  hist_busy;
  logic                  link_hold;
  logic                  geom_start;
  logic                  geom_write;
  logic [5:0]            geom_addr;
  logic [63:0]           geom_wdata;
  logic                  geom_done;
  logic [63:0]           geom_rdata;
  logic [3:0][COUNT_BITS-1:0] ingest_drops;
  logic [COUNT_BITS-1:0] late_count;
  logic [COUNT_BITS-1:0] future_count;
  logic [COUNT_BITS-1:0] flash_count;
  logic [COUNT_BITS-1:0] suppressed_count;
  logic [COUNT_BITS-1:0] fifo_drop_count;
  logic [COUNT_BITS-1:0] beam_count;
  logic [COUNT_BITS-1:0] singlet_count;
  logic                  pulse_lost;

  ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_load        (ring_load),
    .ring_capture     (ring_capture),
    .ring_out         (ring_out),
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .ref_sync_rst_n   (ref_sync_rst_n),
    .cfg              (cfg),
    .hist_clear       (hist_clear),
    .hist_busy        (hist_busy),
    .geom_start       (geom_start),
    .geom_write       (geom_write),
    .geom_addr        (geom_addr),
    .geom_wdata       (geom_wdata),
    .geom_done        (geom_done),
    .geom_rdata       (geom_rdata),
    .ingest_drops     (ingest_drops),
    .late_count       (late_count),
    .future_count     (future_count),
    .flash_count      (flash_count),
    .suppressed_count (suppressed_count),
    .fifo_drop_count  (fifo_drop_count),
    .beam_count       (beam_count),
    .singlet_count    (singlet_count),
    .pulse_lost       (pulse_lost),
    .scan_en          (scan_en)
  );

  // INGEST AND QUEUES
  logic [3:0]        link_valid;
  logic [3:0][63:0]  link_data;
  logic [3:0]        link_ready;
  logic [3:0]        rec_valid;
  pulse_t [3:0]      rec_data;
  logic [3:0]        queue_room;
  logic [3:0]        head_valid;
  pulse_t [3:0]      head_data;
  logic [3:0]        head_take;

  assign link_valid[0] = pl0_valid;
  assign link_valid[1] = pl1_valid;
  assign link_valid[2] = pl2_valid;
  assign link_valid[3] = pl3_valid;
  assign link_data[0] = pl0_data;
  assign link_data[1] = pl1_data;
  assign link_data[2] = pl2_data;
  assign link_data[3] = pl3_data;
  assign pl0_ready = link_ready[0];
  assign pl1_ready = link_ready[1];
  assign pl2_ready = link_ready[2];
  assign pl3_ready = link_ready[3];

  for (genvar g = 0; g < 4; g++) begin : g_link
    ingest #(.GROUP(g)) u_ingest (
      .smp_clk    (smp_clk),
      .smp_rst_n  (smp_rst_n),
      .link_valid (link_valid[g]),
      .link_data  (link_data[g]),
      .link_ready (link_ready[g]),
      .room       (queue_room[g]),
      .hold       (link_hold),
      .rec_valid  (rec_valid[g]),
      .rec_data   (rec_data[g]),
      .drops      (ingest_drops[g])
    );

    pulse_queue u_queue (
      .ref_clk    (ref_clk),
      .ref_rst_n  (ref_rst_n),
      .even_cycle (even_cycle),
      .scan_en    (scan_en),
      .wr_valid   (rec_valid[g]),
      .wr_data    (rec_data[g]),
      .room       (queue_room[g]),
      .head_valid (head_valid[g]),
      .head_data  (head_data[g]),
      .head_take  (head_take[g])
    );
  end

  // MERGE
  logic   merged_valid;
  pulse_t merged_pulse;
  logic   merged_geom;

  merge u_merge (
    .ref_clk      (ref_clk),
    .ref_rst_n    (ref_rst_n),
    .now          (now),
    .cfg          (cfg),
    .hold         (hist_busy),
    .geom_start   (geom_start),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .out_valid    (merged_valid),
    .out_pulse    (merged_pulse),
    .out_geom     (merged_geom),
    .future_count (future_count)
  );

  // HISTOGRAM
  logic                 eval_pulse;
  logic                 eval_tick;
  pulse_t               eval_data;
  logic                 eval_late;
  logic                 eval_geom;
  logic [SUM_BITS-1:0]  sum_total;
  logic [SUM_BITS-1:0]  sum_prompt;
  logic [MULT_BITS-1:0] sum_mult;

  histogram u_histogram (
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .even_cycle (even_cycle),
    .scan_en    (scan_en),
    .now        (now),
    .cfg        (cfg),
    .clear      (hist_clear),
    .busy       (hist_busy),
    .link_hold  (link_hold),
    .in_valid   (merged_valid),
    .in_pulse   (merged_pulse),
    .in_geom    (merged_geom),
    .eval_pulse (eval_pulse),
    .eval_tick  (eval_tick),
    .eval_data  (eval_data),
    .eval_late  (eval_late),
    .eval_geom  (eval_geom),
    .late_count (late_count),
    .sum_total  (sum_total),
    .sum_prompt (sum_prompt),
    .sum_mult   (sum_mult)
  );

  // SEGMENTER
  logic               seg_valid;
  pulse_t             seg_pulse;
  logic               seg_geom;
  logic [1:0]         seg_close;
  logic [1:0]         seg_dump;
  logic [1:0]         slot_busy;
  logic [1:0]         slot_closed;
  logic [1:0][TS_BITS-1:0] slot_start;
  logic [1:0][TS_BITS-1:0] slot_end;
  logic [1:0][15:0]        slot_number;
  logic [1:0]         slot_beam;
  logic [1:0]         dump_done;
  logic               beam_fire;

  segmenter u_segmenter (
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .now              (now),
    .cfg              (cfg),
    .eval_pulse       (eval_pulse),
    .eval_tick        (eval_tick),
    .eval_data        (eval_data),
    .eval_late        (eval_late),
    .eval_geom        (eval_geom),
    .sum_total        (sum_total),
    .sum_prompt       (sum_prompt),
    .sum_mult         (sum_mult),
    .out_valid        (seg_valid),
    .out_pulse        (seg_pulse),
    .out_geom         (seg_geom),
    .out_close        (seg_close),
    .out_dump         (seg_dump),
    .slot_busy        (slot_busy),
    .slot_closed      (slot_closed),
    .slot_start       (slot_start),
    .slot_end         (slot_end),
    .slot_number      (slot_number),
    .slot_beam        (slot_beam),
    .dump_done        (dump_done),
    .beam_fire        (beam_fire),
    .flash_count      (flash_count),
    .suppressed_count (suppressed_count)
  );

  // ACCUMULATOR
  logic        fifo_wr_en;
  logic [31:0] fifo_wr_data;
  logic        fifo_wr_last;
  logic        fifo_room;
  logic        singlet_fire;

  accumulator u_accumulator (
    .ref_clk         (ref_clk),
    .ref_rst_n       (ref_rst_n),
    .ref_sync_rst_n  (ref_sync_rst_n),
    .even_cycle      (even_cycle),
    .scan_en         (scan_en),
    .now             (now),
    .cfg             (cfg),
    .in_valid        (seg_valid),
    .in_pulse        (seg_pulse),
    .in_geom         (seg_geom),
    .in_close        (seg_close),
    .in_dump         (seg_dump),
    .slot_busy       (slot_busy),
    .slot_closed     (slot_closed),
    .slot_start      (slot_start),
    .slot_end        (slot_end),
    .slot_number     (slot_number),
    .slot_beam       (slot_beam),
    .dump_done       (dump_done),
    .geom_write      (geom_write),
    .geom_addr       (geom_addr),
    .geom_wdata      (geom_wdata),
    .geom_done       (geom_done),
    .geom_rdata      (geom_rdata),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_last    (fifo_wr_last),
    .fifo_room       (fifo_room),
    .singlet_fire    (singlet_fire),
    .fifo_drop_count (fifo_drop_count),
    .pulse_lost      (pulse_lost)
  );

  // RECORD FIFO
  logic        rec_ready;
  logic        rec_rd_en;
  logic [4:0]  rec_rd_word;
  logic [31:0] rec_rd_data;
  logic        rec_release;

  record_fifo u_record_fifo (
    .ref_clk   (ref_clk),
    .ref_rst_n (ref_rst_n),
    .rdo_clk   (rdo_clk),
    .rdo_rst_n (rdo_rst_n),
    .even_cycle (even_cycle),
    .scan_en   (scan_en),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .wr_last   (fifo_wr_last),
    .room      (fifo_room),
    .rd_ready  (rec_ready),
    .rd_en     (rec_rd_en),
    .rd_word   (rec_rd_word),
    .rd_data   (rec_rd_data),
    .release_record (rec_release)
  );

  // PARAMETERIZER AND READOUT
  logic        param_valid;
  logic [31:0] param_data;
  logic        param_last;
  logic        param_ready;

  parameterizer u_parameterizer (
    .rdo_clk        (rdo_clk),
    .rdo_rst_n      (rdo_rst_n),
    .scan_en        (scan_en),
    .rec_ready      (rec_ready),
    .rec_rd_en      (rec_rd_en),
    .rec_rd_word    (rec_rd_word),
    .rec_rd_data    (rec_rd_data),
    .rec_release    (rec_release),
    .out_valid      (param_valid),
    .out_data       (param_data),
    .out_last       (param_last),
    .out_ready      (param_ready)
  );

  readout u_readout (
    .rdo_clk   (rdo_clk),
    .rdo_rst_n (rdo_rst_n),
    .in_valid  (param_valid),
    .in_data   (param_data),
    .in_last   (param_last),
    .in_ready  (param_ready),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_last   (rd_last),
    .rd_ready  (rd_ready)
  );

  // TRIGGERS
  trigger u_trigger (
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .even_cycle    (even_cycle),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .cfg           (cfg),
    .beam_fire     (beam_fire),
    .singlet_fire  (singlet_fire),
    .trig_beam     (trig_beam),
    .trig_singlet  (trig_singlet),
    .beam_count    (beam_count),
    .singlet_count (singlet_count)
  );

  // SCAN
  // Chains are stitched by location after placement; until then the outputs are held low.
  assign scan_out = '0;

endmodule
