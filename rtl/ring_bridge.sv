// Core side of the configuration ring: configuration register, geometry handshake and status snapshot.
module ring_bridge
  import tugela_pkg::*;
#(
  parameter config_t DEFAULT_CONFIG = '0
) (
  input  logic                  ref_clk,
  input  logic                  ref_rst_n,
  input  logic                  ref_sync_rst_n,             // asserted at a clock edge
  input  logic                  scan_en,

  // FROM THE RING
  input  logic                  ring_active,
  input  logic                  config_request,
  input  config_t               shadow,
  input  logic                  geometry_request,
  input  logic                  request_write,
  input  logic [5:0]            request_address,
  input  logic [63:0]           request_data,
  input  logic                  status_request,

  // TO THE RING
  output logic                  core_active,
  output logic                  config_ack,
  output logic                  geometry_ack,
  output logic [63:0]           read_data,
  output logic                  status_ack,
  output logic [11*COUNT_BITS:0] snapshot,

  // CORE
  output config_t               cfg,
  output logic                  hist_clear,
  input  logic                  hist_busy,
  output logic                  geom_start,
  output logic                  geom_write,
  output logic [5:0]            geom_addr,
  output logic [63:0]           geom_wdata,
  input  logic                  geom_done,
  input  logic [63:0]           geom_rdata,
  input  logic [11*COUNT_BITS:0] counters
);

  // START-UP
  // 32 cycles keep the ready indication low for more than five ring cycles after any core reset.
  logic [4:0] startup_count;
  logic       started;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      startup_count <= 5'd0;
      started <= 1'b0;
    end else if (!started) begin
      startup_count <= startup_count + 5'd1;
      started <= startup_count == 5'd31;
    end
  end

  assign core_active = started;

  // RING READY
  logic ring_seen;
  logic ring_ready;

  sync_cell #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_ring_active_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (ring_active),
    .q     (ring_seen)
  );

  assign ring_ready = started && ring_seen;

  // REQUEST RECEIVERS
  logic config_delayed;
  logic geometry_delayed;
  logic status_delayed;
  logic config_seen;
  logic geometry_seen;
  logic status_seen;

  ring_toggle_receiver #(.STAGES(3)) u_config_receiver (
    .clk            (ref_clk),
    .rst_n          (ref_rst_n),
    .toggle         (config_request),
    .toggle_delayed (config_delayed)
  );

  ring_toggle_receiver #(.STAGES(3)) u_geometry_receiver (
    .clk            (ref_clk),
    .rst_n          (ref_rst_n),
    .toggle         (geometry_request),
    .toggle_delayed (geometry_delayed)
  );

  ring_toggle_receiver #(.STAGES(3)) u_status_receiver (
    .clk            (ref_clk),
    .rst_n          (ref_rst_n),
    .toggle         (status_request),
    .toggle_delayed (status_delayed)
  );

  // EVENTS
  logic geometry_waiting;
  logic geometry_aborted;
  logic config_event;
  logic geometry_event;
  logic status_event;
  logic geometry_finish;

  assign config_event = ring_ready && !hist_busy && (config_delayed != config_seen);
  assign geometry_event = ring_ready && !geometry_waiting && (geometry_delayed != geometry_seen);
  assign status_event = ring_ready && (status_delayed != status_seen);
  assign geometry_finish = geometry_waiting && geom_done;

  // LAST SEEN
  // While the ring is not ready, or this side is starting, every toggle is copied without action.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      config_seen <= 1'b0;
      geometry_seen <= 1'b0;
      status_seen <= 1'b0;
    end else begin
      if (!ring_ready || config_event) begin
        config_seen <= config_delayed;
      end
      if (!ring_ready || geometry_event) begin
        geometry_seen <= geometry_delayed;
      end
      if (!ring_ready || status_event) begin
        status_seen <= status_delayed;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      hist_clear <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      hist_clear <= 1'b0;
      if (config_event) begin
        hist_clear <= (shadow.window != cfg.window) || (shadow.allowance != cfg.allowance);
        config_ack <= !config_ack;
      end
    end
  end

  // The configuration copy sees a clock edge only on a load. Its reset stays asynchronous, and the
  // reload after a core reset is an ordinary load, so the gate needs no opening of its own.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (ref_clk),
    .enable      (config_event),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      cfg <= DEFAULT_CONFIG;
    end else begin
      cfg <= shadow;
    end
  end

  // GEOMETRY ACCESS
  logic read_event;

  assign read_event = geometry_finish && ring_ready && !geometry_aborted;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      geom_start <= 1'b0;
      geometry_waiting <= 1'b0;
      geometry_aborted <= 1'b0;
      geometry_ack <= 1'b0;
    end else begin
      geom_start <= geometry_event;
      if (geometry_event) begin
        geometry_waiting <= 1'b1;
        geometry_aborted <= 1'b0;
      end else if (geometry_finish) begin
        geometry_waiting <= 1'b0;
        if (read_event) begin
          geometry_ack <= !geometry_ack;
        end
      end else if (geometry_waiting && !ring_ready) begin
        geometry_aborted <= 1'b1;
      end
    end
  end

  // ACCESS WORDS
  logic geometry_clk;

  clock_gate u_geometry_gate (
    .clk         (ref_clk),
    .enable      (geometry_event),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  // These drive the geometry SRAM's write enable and address, so a reset reaches them only at a clock edge.
  always_ff @(posedge geometry_clk or negedge ref_sync_rst_n) begin
    if (!ref_sync_rst_n) begin
      geom_write <= 1'b0;
      geom_addr <= 6'd0;
    end else begin
      geom_write <= request_write;
      geom_addr <= request_address;
    end
  end

  // Write data is held with geom_write and needs no reset of its own.
  always_ff @(posedge geometry_clk) begin
    geom_wdata <= request_data;
  end

  // RETURNED DATA
  // Qualified data towards the ring: unchanged from its acknowledge until the ring's next request.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (ref_clk),
    .enable      (read_event),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= geom_rdata;
  end

  // STATUS SNAPSHOT
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (ref_clk),
    .enable      (status_event),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_event) begin
      status_ack <= !status_ack;
    end
  end

  // ASSERTIONS
  a_start_one_cycle: assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    geom_start |=> !geom_start);

  a_start_when_idle: assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    geometry_event |-> !geometry_waiting);

  a_access_held: assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    (geometry_waiting && !geom_done) |=> $stable({geom_write, geom_addr, geom_wdata}));

  a_done_in_access: assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    geom_done |-> geometry_waiting);

  a_clear_not_busy: assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    hist_clear |-> !hist_busy);

  a_clear_on_change: assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    hist_clear |-> (cfg.window != $past(cfg.window)) || (cfg.allowance != $past(cfg.allowance)));

  a_act_when_ready: assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    (config_event || geometry_event || status_event) |-> ring_ready);

endmodule
