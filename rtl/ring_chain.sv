// Ring side of the configuration ring: frame, shadow, flags and the ring end of the crossings.
module ring_chain
  import tugela_pkg::*;
#(
  parameter config_t DEFAULT_CONFIG = '0
) (
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,

  // RING PORT
  input  logic                  ring_in,
  input  logic                  ring_load,
  input  logic                  ring_capture,
  output logic                  ring_out,

  // TO THE CORE
  output logic                  ring_active,
  output logic                  config_request,
  output config_t               shadow,
  output logic                  geometry_request,
  output logic                  request_write,
  output logic [5:0]            request_address,
  output logic [63:0]           request_data,
  output logic                  status_request,

  // FROM THE CORE
  input  logic                  core_active,
  input  logic                  config_ack,
  input  logic                  geometry_ack,
  input  logic [63:0]           read_data,
  input  logic                  status_ack,
  input  logic [11*COUNT_BITS:0] snapshot
);

  localparam int CONFIG_BITS = $bits(config_t);
  localparam int STATUS_BITS = 11 * COUNT_BITS;
  localparam int FRAME_BITS = CONFIG_BITS + 72 + STATUS_BITS + 8;
  localparam int COMMAND_LOW = CONFIG_BITS;
  localparam int ADDRESS_LOW = CONFIG_BITS + 2;
  localparam int DATA_LOW = CONFIG_BITS + 8;

  // START-UP
  logic [2:0] startup_count;
  logic       started;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      startup_count <= 3'd0;
      started <= 1'b0;
    end else if (!started) begin
      startup_count <= startup_count + 3'd1;
      started <= startup_count == 3'd7;
    end
  end

  assign ring_active = started;

  // CORE READY
  logic core_seen;
  logic core_ready;
  logic core_lost;

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_active_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_active),
    .q     (core_seen)
  );

  assign core_ready = started && core_seen;
  assign core_lost = started && !core_seen;

  // ACKNOWLEDGE RECEIVERS
  logic config_ack_delayed;
  logic geometry_ack_delayed;
  logic status_ack_delayed;
  logic config_ack_seen;
  logic geometry_ack_seen;
  logic status_ack_seen;

  ring_toggle_receiver #(.STAGES(2)) u_config_receiver (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .toggle         (config_ack),
    .toggle_delayed (config_ack_delayed)
  );

  ring_toggle_receiver #(.STAGES(2)) u_geometry_receiver (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .toggle         (geometry_ack),
    .toggle_delayed (geometry_ack_delayed)
  );

  ring_toggle_receiver #(.STAGES(2)) u_status_receiver (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .toggle         (status_ack),
    .toggle_delayed (status_ack_delayed)
  );

  // The ring has at most one transfer of each kind in flight, so it copies every acknowledge
  // and acts only on one that completes a transfer while the core is ready.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_ack_seen <= 1'b0;
      geometry_ack_seen <= 1'b0;
      status_ack_seen <= 1'b0;
    end else begin
      config_ack_seen <= config_ack_delayed;
      geometry_ack_seen <= geometry_ack_delayed;
      status_ack_seen <= status_ack_delayed;
    end
  end

  // LOAD DECISION
  logic    config_outstanding;
  logic    geometry_outstanding;
  logic    geometry_read;
  logic    status_outstanding;
  logic    reload_pending;
  logic    config_loaded;
  logic    busy;
  logic    load_accept;
  logic    config_done;
  logic    geometry_done;
  logic    status_done;
  logic [FRAME_BITS-1:0] frame;
  config_t frame_config;
  config_t previous_config;
  config_t checked_config;
  logic [9:0] frame_span;
  logic    frame_rejected;
  logic [1:0] frame_command;
  logic    command_write;
  logic    command_read;

  assign busy = !core_ready || reload_pending || config_outstanding || geometry_outstanding;
  assign load_accept = ring_load && !busy;

  assign config_done = core_ready && config_outstanding && (config_ack_delayed != config_ack_seen);
  assign geometry_done = core_ready && geometry_outstanding && (geometry_ack_delayed != geometry_ack_seen);
  assign status_done = core_ready && status_outstanding && (status_ack_delayed != status_ack_seen);

  assign frame_config = config_t'(frame[CONFIG_BITS-1:0]);
  assign previous_config = config_loaded ? shadow : DEFAULT_CONFIG;
  assign frame_span = {1'b0, frame_config.window} + {1'b0, frame_config.allowance};
  assign frame_rejected = frame_span > 10'd500;

  always_comb begin
    checked_config = frame_config;
    if (frame_rejected) begin
      checked_config.window = previous_config.window;
      checked_config.allowance = previous_config.allowance;
    end
  end

  assign frame_command = frame[COMMAND_LOW +: 2];
  assign command_write = frame_command == 2'b01;
  assign command_read = frame_command == 2'b10;

  // CONFIGURATION TRANSFER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      config_outstanding <= 1'b0;
      reload_pending <= 1'b0;
    end else if (core_lost) begin
      config_outstanding <= 1'b0;
      reload_pending <= 1'b1;
    end else if (load_accept) begin
      config_request <= !config_request;
      config_outstanding <= 1'b1;
    end else if (reload_pending) begin
      reload_pending <= 1'b0;
      if (config_loaded) begin
        config_request <= !config_request;
        config_outstanding <= 1'b1;
      end
    end else if (config_done) begin
      config_outstanding <= 1'b0;
    end
  end

  // SHADOW
  // Qualified data of the configuration transfer: no reset, so that a ring reset never changes it under the core.
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (load_accept),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= checked_config;
  end

  // GEOMETRY TRANSFER
  logic geometry_accept;

  assign geometry_accept = load_accept && (command_write || command_read);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      geometry_request <= 1'b0;
      geometry_outstanding <= 1'b0;
      geometry_read <= 1'b0;
    end else if (core_lost) begin
      geometry_outstanding <= 1'b0;
    end else if (geometry_accept) begin
      geometry_request <= !geometry_request;
      geometry_outstanding <= 1'b1;
      geometry_read <= command_read;
    end else if (geometry_done) begin
      geometry_outstanding <= 1'b0;
    end
  end

  // Qualified data of the geometry transfer, without reset for the same reason as the shadow.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (ring_clk),
    .enable      (geometry_accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= command_write;
    request_address <= frame[ADDRESS_LOW +: 6];
    request_data <= frame[DATA_LOW +: 64];
  end

  // STATUS TRANSFER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_request <= 1'b0;
      status_outstanding <= 1'b0;
    end else if (core_lost) begin
      status_outstanding <= 1'b0;
    end else if (core_ready && !status_outstanding) begin
      status_request <= !status_request;
      status_outstanding <= 1'b1;
    end else if (status_done) begin
      status_outstanding <= 1'b0;
    end
  end

  // RETURNED DATA
  logic [STATUS_BITS:0]   status;
  logic [63:0]            read_copy;
  logic                   read_done;
  logic                   status_clk;
  logic                   read_clk;

  assign read_done = geometry_done && geometry_read;

  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_done),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  clock_gate u_read_gate (
    .clk         (ring_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status <= '0;
    end else begin
      status <= snapshot;
    end
  end

  always_ff @(posedge read_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_copy <= '0;
    end else begin
      read_copy <= read_data;
    end
  end

  // FLAGS
  logic config_rejected;
  logic load_lost;
  logic geometry_aborted;
  logic [7:0] flags;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_loaded <= 1'b0;
      config_rejected <= 1'b0;
      load_lost <= 1'b0;
      geometry_aborted <= 1'b0;
    end else begin
      if (load_accept) begin
        config_loaded <= 1'b1;
        config_rejected <= frame_rejected;
      end
      load_lost <= (load_lost && !ring_capture) || (ring_load && busy);
      geometry_aborted <= (geometry_aborted && !ring_capture) || (core_lost && geometry_outstanding);
    end
  end

  assign flags = {1'b0, status[STATUS_BITS], config_loaded, geometry_aborted, load_lost, config_rejected,
                  core_ready, busy};

  // FRAME
  logic [FRAME_BITS-1:0] image;

  assign image = {flags, status[STATUS_BITS-1:0], read_copy, 6'd0, 2'b00, previous_config};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame <= '0;
    end else if (ring_capture) begin
      frame <= image;
    end else if (!ring_load) begin
      frame <= {ring_in, frame[FRAME_BITS-1:1]};
    end
  end

  assign ring_out = frame[0];

  // ASSERTIONS
  a_shadow_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    (config_outstanding || (reload_pending && config_loaded)) |=> $stable(shadow));

  a_request_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    geometry_outstanding |=> $stable({request_write, request_address, request_data}));

  a_complete_when_ready: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    (config_done || geometry_done || status_done) |-> core_ready);

  a_no_load_when_busy: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    (busy && !reload_pending) |=> $stable(config_request));

endmodule
