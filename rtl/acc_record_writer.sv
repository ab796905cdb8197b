// Writes a dumped flash slot to the record FIFO as 32 words, or drops it when there is no room.
module acc_record_writer
  import tugela_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      active <= 1'b0;
      active_slot <= 1'b0;
      finish <= 1'b0;
      word <= '0;
      clear <= '0;
      drop_count <= '0;
    end else begin
      clear <= '0;
      finish <= 1'b0;
      pending <= pending | dump;

      if (finish) begin
        clear[active_slot] <= 1'b1;
        pending[active_slot] <= 1'b0;
      end else if (active) begin
        word <= word + 5'd1;
        if (word == 5'd31) begin
          active <= 1'b0;
          finish <= 1'b1;
        end
      end else if (pending != 2'b00) begin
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

  assign writing = active | finish;
  assign writing_slot = active_slot;

  // HEADER FIELDS
  logic [TS_BITS-1:0] length_ticks;
  logic [9:0]         length;
  logic [31:0][31:0]  channel_words;      // entries 24 to 31 are never selected
  logic [31:0]        word_data;

  assign length_ticks = slot_end[active_slot] - slot_start[active_slot];
  assign length = (length_ticks[TS_BITS-1:10] != '0) ? 10'h3ff : length_ticks[9:0];
  assign channel_words = 1024'(vector[active_slot]);

  // WORD SELECT
  always_comb begin
    case (word)
      5'd0: word_data = {slot_number[active_slot], 1'b0, flag_sum[active_slot], flag_channel[active_slot],
                         flag_adc[active_slot], flag_singlet[active_slot], slot_beam[active_slot], length};
      5'd1: word_data = {count[active_slot], slot_start[active_slot]};
      5'd2: word_data = sum_charge[active_slot];
      5'd3: word_data = sum_prompt[active_slot];
      5'd4: word_data = sum_y[active_slot];
      5'd5: word_data = sum_z[active_slot];
      5'd6: word_data = sum_yy[active_slot][41:10];
      5'd7: word_data = sum_zz[active_slot][41:10];
      default: word_data = channel_words[word - 5'd8];
    endcase
  end

  // FIFO WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en <= 1'b0;
      fifo_wr_last <= 1'b0;
    end else begin
      fifo_wr_en <= active;
      fifo_wr_last <= active && word == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      fifo_wr_data <= word_data;
    end
  end

  // CHECKS
  // A slot is dumped once per flash, so a new dump never meets a queued one of the same slot.
  assert property (@(posedge clk) disable iff (!rst_n) (dump & pending) == 2'b00);

endmodule
