// Writes a dumped flash slot to the record FIFO as 32 words, or drops it when there is no room.
module acc_record_writer
  import tugela_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // DUMP REQUESTS
  input  logic [1:0]                           dump,

  // SLOT CONTENT
  input  logic [1:0][TS_BITS-1:0]              slot_start,
  input  logic [1:0][TS_BITS-1:0]              slot_end,
  input  logic [1:0][15:0]                     slot_number,
  input  logic [1:0]                           slot_beam,
  input  logic [1:0][CHANNELS*CHARGE_BITS-1:0] vector,
  input  logic [1:0][31:0]                     sum_charge,
  input  logic [1:0][31:0]                     sum_prompt,
  input  logic [1:0][31:0]                     sum_y,
  input  logic [1:0][31:0]                     sum_z,
  input  logic [1:0][41:0]                     sum_yy,
  input  logic [1:0][41:0]                     sum_zz,
  input  logic [1:0][9:0]                      count,
  input  logic [1:0]                           flag_adc,
  input  logic [1:0]                           flag_channel,
  input  logic [1:0]                           flag_sum,
  input  logic [1:0]                           flag_singlet,

  // RECORD FIFO
  output logic                                 fifo_wr_en,
  output logic [31:0]                          fifo_wr_data,
  output logic                                 fifo_wr_last,
  input  logic                                 fifo_room,

  // SLOT RELEASE
  output logic [1:0]                           clear,
  output logic                                 writing,
  output logic                                 writing_slot,
  output logic [COUNT_BITS-1:0]                drop_count
);

  // QUEUED DUMPS
  logic [1:0] pending;
  logic       first_slot;
  logic       next_slot;
  logic       active;
  logic       active_slot;
  logic       finish;
  logic [4:0] word;

  assign next_slot = (pending == 2'b11) ? first_slot : pending[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot <= 1'b0;
    end else if (dump == 2'b01 && pending[1] && !pending[0]) begin
      first_slot <= 1'b1;
    end else if (dump == 2'b10 && pending[0] && !pending[1]) begin
      first_slot <= 1'b0;
    end else if (dump == 2'b11 && pending == 2'b00) begin
      first_slot <= 1'b0;
    end
  end

  // RECORD SEQUENCE
  // The slot is released one cycle after the last word leaves the word select, when that word
  // reaches the FIFO port, so the next dump samples fifo_room with the whole record written.
  logic release_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      active <= 1'b0;
      active_slot <= 1'b0;
      finish <= 1'b0;
      release_slot <= 1'b0;
      word <= '0;
      clear <= '0;
      drop_count <= '0;
    end else begin
      clear <= '0;
      finish <= 1'b0;
      release_slot <= finish;
      pending <= pending | dump;

      if (release_slot) begin
        clear[active_slot] <= 1'b1;
        pending[active_slot] <= 1'b0;
      end else if (active) begin
        word <= word + 5'd1;
        if (word == 5'd31) begin
          active <= 1'b0;
          finish <= 1'b1;
        end
      end else if (pending != 2'b00 && !finish) begin
        active_slot <= next_slot;
        word <= '0;
        if (fifo_room) begin
          active <= 1'b1;
        end else begin
          clear[next_slot] <= 1'b1;
          pending[next_slot] <= 1'b0;
          if (drop_count != '1) begin
            drop_count <= drop_count + 1'b1;
          end
        end
      end
    end
  end

  assign writing = active | finish | release_slot;
  assign writing_slot = active_slot;

  // HEADER FIELDS
  // The descriptors hold still while their slot waits for its dump, so a registered length serves.
  logic [1:0][TS_BITS-1:0] length_ticks;
  logic [1:0][9:0]         length;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      length_ticks[k] = slot_end[k] - slot_start[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      length[k] <= (length_ticks[k][TS_BITS-1:10] != '0) ? 10'h3ff : length_ticks[k][9:0];
    end
  end

  // WORD SELECT
  logic [1:0][31:0][31:0] channel_words;   // entries 24 to 31 are never selected
  logic [1:0][31:0]       slot_data;
  logic [1:0][31:0]       slot_word;
  logic                   word_valid;
  logic                   word_last;
  logic                   word_slot;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      channel_words[k] = 1024'(vector[k]);
      case (word)
        5'd0: slot_data[k] = {slot_number[k], 1'b0, flag_sum[k], flag_channel[k], flag_adc[k], flag_singlet[k],
                              slot_beam[k], length[k]};
        5'd1: slot_data[k] = {count[k], slot_start[k]};
        5'd2: slot_data[k] = sum_charge[k];
        5'd3: slot_data[k] = sum_prompt[k];
        5'd4: slot_data[k] = sum_y[k];
        5'd5: slot_data[k] = sum_z[k];
        5'd6: slot_data[k] = sum_yy[k][41:10];
        5'd7: slot_data[k] = sum_zz[k][41:10];
        default: slot_data[k] = channel_words[k][word - 5'd8];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_slot <= 1'b0;
    end else begin
      word_valid <= active;
      word_last <= active && word == 5'd31;
      word_slot <= active_slot;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    slot_word <= slot_data;
  end

  // FIFO WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en <= 1'b0;
      fifo_wr_last <= 1'b0;
    end else begin
      fifo_wr_en <= word_valid;
      fifo_wr_last <= word_last;
    end
  end

  logic fifo_clk;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_wr_data <= slot_word[word_slot];
  end

  // CHECKS
  // A slot is dumped once per flash, so a new dump never meets a queued one of the same slot.
  assert property (@(posedge clk) disable iff (!rst_n) (dump & pending) == 2'b00);

endmodule
