// Computes centroid, width and prompt fraction of the head record and streams the flash out.
module parameterizer (
  input  logic        rdo_clk,
  input  logic        rdo_rst_n,
  input  logic        scan_en,

  // RECORD FIFO
  input  logic        rec_ready,
  output logic        rec_rd_en,
  output logic [4:0]  rec_rd_word,
  input  logic [31:0] rec_rd_data,
  output logic        rec_release,

  // OUTPUT WORDS
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    COMPUTE_START,
    COMPUTE_WAIT,
    PARAMETERS,
    CHANNELS_OUT
  } state_t;

  state_t     state;
  logic [4:0] issue_word;
  logic [2:0] step;

  // READ TRACKING
  // Read data lands two cycles after the request, so the word number travels alongside.
  logic       read_valid_1;
  logic       read_valid_2;
  logic [4:0] read_word_1;
  logic [4:0] read_word_2;
  logic [2:0] in_flight;

  assign in_flight = 3'(read_valid_1) + 3'(read_valid_2);

  always_ff @(posedge rdo_clk or negedge rdo_rst_n) begin
    if (!rdo_rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_word_1 <= '0;
      read_word_2 <= '0;
    end else begin
      read_valid_1 <= rec_rd_en;
      read_valid_2 <= read_valid_1;
      read_word_1 <= rec_rd_word;
      read_word_2 <= read_word_1;
    end
  end

  // OUTPUT QUEUE
  logic [3:0][32:0] queue;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             push;
  logic [32:0]      push_word;
  logic             pop;

  assign out_valid = queue_count != 3'd0;
  assign {out_last, out_data} = queue[queue_read];
  assign pop = out_valid && out_ready;

  always_ff @(posedge rdo_clk or negedge rdo_rst_n) begin
    if (!rdo_rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // One gate per entry, opened by the push that writes it.
  for (genvar k = 0; k < 4; k++) begin : g_queue_entry
    logic        entry_clk;
    logic [32:0] entry;

    clock_gate u_gate (
      .clk         (rdo_clk),
      .enable      (push && queue_write == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_word;
    end

    assign queue[k] = entry;
  end

  // HEADER WORDS
  logic [7:0][31:0] header;
  logic [31:0]      sum_charge;
  logic [31:0]      sum_prompt;
  logic [31:0]      sum_y;
  logic [31:0]      sum_z;
  logic [31:0]      sum_yy;
  logic [31:0]      sum_zz;

  for (genvar k = 0; k < 8; k++) begin : g_header_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (rdo_clk),
      .enable      (state == HEADER && read_valid_2 && read_word_2[2:0] == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= rec_rd_data;
    end

    assign header[k] = word;
  end

  assign sum_charge = header[2];
  assign sum_prompt = header[3];
  assign sum_y = header[4];
  assign sum_z = header[5];
  assign sum_yy = header[6];
  assign sum_zz = header[7];

  // ARITHMETIC UNITS
  logic        divide_start;
  logic [63:0] dividend;
  logic        divide_done;
  logic [31:0] quotient;
  logic        root_start;
  logic [31:0] radicand;
  logic        root_done;
  logic [15:0] root;

  param_divider u_divider (
    .clk      (rdo_clk),
    .rst_n    (rdo_rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (sum_charge),
    .done     (divide_done),
    .quotient (quotient)
  );

  param_sqrt u_sqrt (
    .clk      (rdo_clk),
    .rst_n    (rdo_rst_n),
    .scan_en  (scan_en),
    .start    (root_start),
    .radicand (radicand),
    .done     (root_done),
    .root     (root)
  );

  // OPERANDS
  logic [31:0]        magnitude_y;
  logic [31:0]        magnitude_z;
  logic signed [15:0] centroid_y;
  logic signed [15:0] centroid_z;
  logic [31:0]        mean_square_y;
  logic [31:0]        mean_square_z;
  logic [31:0]        fraction;
  logic [15:0]        width_y;
  logic [15:0]        width_z;
  logic [31:0]        centroid_square_y;
  logic [31:0]        centroid_square_z;
  logic [31:0]        variance_y;
  logic [31:0]        variance_z;
  logic               negative;
  logic [15:0]        centroid;

  assign magnitude_y = sum_y[31] ? 32'(-sum_y) : sum_y;
  assign magnitude_z = sum_z[31] ? 32'(-sum_z) : sum_z;
  assign centroid_square_y = 32'(centroid_y * centroid_y);
  assign centroid_square_z = 32'(centroid_z * centroid_z);
  assign variance_y = (mean_square_y > centroid_square_y) ? mean_square_y - centroid_square_y : '0;
  assign variance_z = (mean_square_z > centroid_square_z) ? mean_square_z - centroid_square_z : '0;

  always_comb begin
    case (step)
      3'd0: dividend = {26'd0, magnitude_y, 6'd0};
      3'd1: dividend = {26'd0, magnitude_z, 6'd0};
      3'd2: dividend = {10'd0, sum_yy, 22'd0};
      3'd3: dividend = {10'd0, sum_zz, 22'd0};
      default: dividend = {sum_prompt, 32'd0};
    endcase
  end

  assign radicand = (step == 3'd5) ? variance_y : variance_z;
  assign divide_start = state == COMPUTE_START && sum_charge != '0 && step <= 3'd4;
  assign root_start = state == COMPUTE_START && sum_charge != '0 && step >= 3'd5;

  // Centroids are truncated toward zero and clamped to 16 bits.
  assign negative = (step == 3'd0) ? sum_y[31] : sum_z[31];

  always_comb begin
    if (negative) begin
      centroid = (quotient >= 32'd32768) ? 16'h8000 : 16'(-quotient[15:0]);
    end else begin
      centroid = (quotient >= 32'd32767) ? 16'h7fff : quotient[15:0];
    end
  end

  // RESULT REGISTERS
  // One gate per register, opened by its own result or by the clear of a record without charge.
  logic       zero_charge;
  logic [6:0] result_taken;
  logic [6:0] result_load;
  logic [6:0] result_clk;

  assign zero_charge = state == COMPUTE_START && step == 3'd0 && sum_charge == '0;

  assign result_taken[0] = divide_done && step == 3'd0;   // centroid_y
  assign result_taken[1] = divide_done && step == 3'd1;   // centroid_z
  assign result_taken[2] = divide_done && step == 3'd2;   // mean_square_y
  assign result_taken[3] = divide_done && step == 3'd3;   // mean_square_z
  assign result_taken[4] = divide_done && step >= 3'd4;   // fraction
  assign result_taken[5] = root_done && step == 3'd5;     // width_y
  assign result_taken[6] = root_done && step != 3'd5;     // width_z

  assign result_load = result_taken | {zero_charge, zero_charge, zero_charge, 2'b00, zero_charge, zero_charge};

  for (genvar k = 0; k < 7; k++) begin : g_result
    clock_gate u_gate (
      .clk         (rdo_clk),
      .enable      (result_load[k]),
      .test_enable (scan_en),
      .gated_clk   (result_clk[k])
    );
  end

  always_ff @(posedge result_clk[0]) begin
    centroid_y <= result_taken[0] ? centroid : '0;
  end

  always_ff @(posedge result_clk[1]) begin
    centroid_z <= result_taken[1] ? centroid : '0;
  end

  always_ff @(posedge result_clk[2]) begin
    mean_square_y <= quotient;
  end

  always_ff @(posedge result_clk[3]) begin
    mean_square_z <= quotient;
  end

  always_ff @(posedge result_clk[4]) begin
    fraction <= result_taken[4] ? quotient : '0;
  end

  always_ff @(posedge result_clk[5]) begin
    width_y <= result_taken[5] ? root : '0;
  end

  always_ff @(posedge result_clk[6]) begin
    width_z <= result_taken[6] ? root : '0;
  end

  // PARAMETER WORDS
  logic [2:0]  parameter_index;
  logic [31:0] parameter_word;

  always_comb begin
    case (parameter_index)
      3'd0: parameter_word = header[0];
      3'd1: parameter_word = header[1];
      3'd2: parameter_word = sum_charge;
      3'd3: parameter_word = sum_prompt;
      3'd4: parameter_word = {centroid_y, centroid_z};
      3'd5: parameter_word = {width_y, width_z};
      3'd6: parameter_word = fraction;
      default: parameter_word = {31'd0, sum_charge == '0};
    endcase
  end

  // RECORD READS
  logic header_read;
  logic channel_read;

  assign header_read = state == HEADER && issue_word <= 5'd7;
  assign channel_read = state == CHANNELS_OUT && issue_word != 5'd0 && 3'(queue_count) + in_flight < 3'd4;
  assign rec_rd_en = header_read || channel_read;
  assign rec_rd_word = issue_word;

  assign push = (state == PARAMETERS && queue_count != 3'd4)
             || (state == CHANNELS_OUT && read_valid_2);
  assign push_word = (state == PARAMETERS) ? {1'b0, parameter_word} : {read_word_2 == 5'd31, rec_rd_data};

  // The record is released when its last word has left the memory.
  assign rec_release = state == CHANNELS_OUT && read_valid_2 && read_word_2 == 5'd31;

  // SEQUENCE
  always_ff @(posedge rdo_clk or negedge rdo_rst_n) begin
    if (!rdo_rst_n) begin
      state <= IDLE;
      issue_word <= '0;
      step <= '0;
      parameter_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          issue_word <= '0;
          if (rec_ready) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (issue_word <= 5'd7) begin
            issue_word <= issue_word + 5'd1;
          end
          if (read_valid_2 && read_word_2 == 5'd7) begin
            step <= '0;
            state <= COMPUTE_START;
          end
        end

        COMPUTE_START: begin
          if (sum_charge == '0) begin
            parameter_index <= '0;
            state <= PARAMETERS;
          end else begin
            state <= COMPUTE_WAIT;
          end
        end

        COMPUTE_WAIT: begin
          if (divide_done || root_done) begin
            if (step == 3'd6) begin
              parameter_index <= '0;
              state <= PARAMETERS;
            end else begin
              step <= step + 3'd1;
              state <= COMPUTE_START;
            end
          end
        end

        PARAMETERS: begin
          if (queue_count != 3'd4) begin
            parameter_index <= parameter_index + 3'd1;
            if (parameter_index == 3'd7) begin
              issue_word <= 5'd8;
              state <= CHANNELS_OUT;
            end
          end
        end

        CHANNELS_OUT: begin
          if (channel_read) begin
            issue_word <= issue_word + 5'd1;
          end
          if (rec_release) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // CHECKS
  assert property (@(posedge rdo_clk) disable iff (!rdo_rst_n) push |-> queue_count != 3'd4 || pop);
  assert property (@(posedge rdo_clk) disable iff (!rdo_rst_n) divide_start |-> sum_charge != '0);

endmodule
