// Configuration and status ring with its crossing into the core.
module ring
  import tugela_pkg::*;
(
  // RING DOMAIN
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in,
  input  logic                  ring_load,
  input  logic                  ring_capture,
  output logic                  ring_out,

  // CORE
  input  logic                  ref_clk,
  input  logic                  ref_rst_n,
  input  logic                  ref_sync_rst_n,
  output config_t               cfg,
  output logic                  hist_clear,
  input  logic                  hist_busy,
  output logic                  geom_start,
  output logic                  geom_write,
  output logic [5:0]            geom_addr,
  output logic [63:0]           geom_wdata,
  input  logic                  geom_done,
  input  logic [63:0]           geom_rdata,

  // STATUS COUNTERS
  input  logic [3:0][COUNT_BITS-1:0] ingest_drops,
  input  logic [COUNT_BITS-1:0] late_count,
  input  logic [COUNT_BITS-1:0] future_count,
  input  logic [COUNT_BITS-1:0] flash_count,
  input  logic [COUNT_BITS-1:0] suppressed_count,
  input  logic [COUNT_BITS-1:0] fifo_drop_count,
  input  logic [COUNT_BITS-1:0] beam_count,
  input  logic [COUNT_BITS-1:0] singlet_count,
  input  logic                  pulse_lost,

  // TEST
  input  logic                  scan_en
);

  // RESET CONFIGURATION
  localparam config_t DEFAULT_CONFIG = '{
    open_threshold:   16'd20,
    close_threshold:  16'd10,
    split_threshold:  16'd15,
    beam_threshold:   16'd100,
    min_multiplicity: 8'd3,
    valley_fraction:  8'd128,
    singlet_fraction: 8'd128,
    window:           9'd64,
    allowance:        9'd32,
    shape:            4'd4,
    prewindow:        4'd4,
    late_window:      8'd32,
    beam_enable:      1'b1,
    singlet_enable:   1'b1
  };

  // CROSSING SIGNALS
  logic                    ring_active;
  logic                    config_request;
  config_t                 shadow;
  logic                    geometry_request;
  logic                    request_write;
  logic [5:0]              request_address;
  logic [63:0]             request_data;
  logic                    status_request;
  logic                    core_active;
  logic                    config_ack;
  logic                    geometry_ack;
  logic [63:0]             read_data;
  logic                    status_ack;
  logic [11*COUNT_BITS:0]   snapshot;
  logic [11*COUNT_BITS:0]   counters;

  // STATUS ORDER
  assign counters = {pulse_lost, singlet_count, beam_count, fifo_drop_count, suppressed_count, flash_count,
                     future_count, late_count, ingest_drops[3], ingest_drops[2], ingest_drops[1],
                     ingest_drops[0]};

  // RING SIDE
  ring_chain #(
    .DEFAULT_CONFIG (DEFAULT_CONFIG)
  ) u_chain (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_load        (ring_load),
    .ring_capture     (ring_capture),
    .ring_out         (ring_out),
    .ring_active      (ring_active),
    .config_request   (config_request),
    .shadow           (shadow),
    .geometry_request (geometry_request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .status_request   (status_request),
    .core_active      (core_active),
    .config_ack       (config_ack),
    .geometry_ack     (geometry_ack),
    .read_data        (read_data),
    .status_ack       (status_ack),
    .snapshot         (snapshot)
  );

  // CORE SIDE
  ring_bridge #(
    .DEFAULT_CONFIG (DEFAULT_CONFIG)
  ) u_bridge (
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .ref_sync_rst_n   (ref_sync_rst_n),
    .scan_en          (scan_en),
    .ring_active      (ring_active),
    .config_request   (config_request),
    .shadow           (shadow),
    .geometry_request (geometry_request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .status_request   (status_request),
    .core_active      (core_active),
    .config_ack       (config_ack),
    .geometry_ack     (geometry_ack),
    .read_data        (read_data),
    .status_ack       (status_ack),
    .snapshot         (snapshot),
    .cfg              (cfg),
    .hist_clear       (hist_clear),
    .hist_busy        (hist_busy),
    .geom_start       (geom_start),
    .geom_write       (geom_write),
    .geom_addr        (geom_addr),
    .geom_wdata       (geom_wdata),
    .geom_done        (geom_done),
    .geom_rdata       (geom_rdata),
    .counters         (counters)
  );

endmodule
