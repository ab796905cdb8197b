// One histogram SRAM with its registered read and forwarding saturating adder.
module hist_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        scan_en,
  input  logic        even_cycle,

  // PORT A READS
  input  logic        update_read,
  input  logic [8:0]  update_bin,
  input  logic        expiry_read,
  input  logic [8:0]  expiry_bin,
  output logic [31:0] read_word,

  // ADD STAGE
  input  logic        add_valid,
  input  logic [8:0]  next_bin,
  input  logic [8:0]  add_bin,
  input  logic [11:0] add_total,
  input  logic [11:0] add_prompt,

  // PORT B CLEARS
  input  logic        clear_write,
  input  logic [8:0]  clear_bin,

  // ABSORBED INCREMENT
  output logic [12:0] increment_total,
  output logic [12:0] increment_prompt,
  output logic [5:0]  increment_mult
);

  // PARITY
  // The bank reads and writes for updates in its own cycle parity, and for expiry in the other.
  logic own;

  assign own = even_cycle ^ BANK;

  // PORT A
  logic        a_en;
  logic [8:0]  a_addr;
  logic [31:0] a_rdata;

  assign a_en = own ? update_read : expiry_read;
  assign a_addr = own ? update_bin : expiry_bin;

  // REGISTERED READ
  // Nothing may sit between the macro's output and this flop, the access takes most of the cycle.
  always_ff @(posedge ref_clk) begin
    read_word <= a_rdata;
  end

  // FORWARDING
  // The previous update of this bank writes at the edge where this update reads, so its result is taken instead.
  // The bin compare is registered a cycle ahead from the next add's bin, since the last write cannot change in
  // the cycle between, which is not this bank's own.
  logic        last_valid;
  logic [8:0]  last_bin;
  logic [31:0] last_word;
  logic        forward;
  logic [31:0] operand;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= last_valid & (last_bin == next_bin);
    end
  end

  assign operand = forward ? last_word : read_word;

  // SATURATING ADD
  // Both operands are added beside the forward select, which then picks one sum.
  logic [13:0] read_total_sum;
  logic [13:0] read_prompt_sum;
  logic [13:0] last_total_sum;
  logic [13:0] last_prompt_sum;
  logic [13:0] total_sum;
  logic [13:0] prompt_sum;
  logic [6:0]  mult_sum;
  logic [12:0] total_new;
  logic [12:0] prompt_new;
  logic [5:0]  mult_new;
  logic [31:0] result;

  assign read_total_sum = {1'b0, read_word[31:19]} + {2'b00, add_total};
  assign read_prompt_sum = {1'b0, read_word[18:6]} + {2'b00, add_prompt};
  assign last_total_sum = {1'b0, last_word[31:19]} + {2'b00, add_total};
  assign last_prompt_sum = {1'b0, last_word[18:6]} + {2'b00, add_prompt};
  assign total_sum = forward ? last_total_sum : read_total_sum;
  assign prompt_sum = forward ? last_prompt_sum : read_prompt_sum;
  assign mult_sum = {1'b0, operand[5:0]} + 7'd1;

  assign total_new = total_sum[13] ? 13'h1fff : total_sum[12:0];
  assign prompt_new = prompt_sum[13] ? 13'h1fff : prompt_sum[12:0];
  assign mult_new = mult_sum[6] ? 6'h3f : mult_sum[5:0];

  assign result = {total_new, prompt_new, mult_new};

  // PORT B
  logic        write_update;
  logic        b_en;
  logic [8:0]  b_addr;
  logic [31:0] b_wdata;
  logic [31:0] b_rdata_unused;

  assign write_update = add_valid & own;
  assign b_en = write_update | clear_write;
  assign b_addr = write_update ? add_bin : clear_bin;
  assign b_wdata = write_update ? result : 32'd0;

  sram_2p_512x32 u_sram (
    .a_clk   (ref_clk),
    .b_clk   (ref_clk),
    .scan_en (scan_en),
    .a_en    (a_en),
    .a_we    (1'b0),
    .a_addr  (a_addr),
    .a_wdata (32'd0),
    .a_rdata (a_rdata),
    .b_en    (b_en),
    .b_we    (1'b1),
    .b_addr  (b_addr),
    .b_wdata (b_wdata),
    .b_rdata (b_rdata_unused)
  );

  // LAST RESULT
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      last_valid <= 1'b0;
    end else if (own) begin
      last_valid <= write_update;
    end
  end

  always_ff @(posedge ref_clk) begin
    if (write_update) begin
      last_bin <= add_bin;
      last_word <= result;
    end
  end

  // INCREMENT
  // What the bin absorbed, the addend or at saturation the room left below the maximum.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      increment_total <= '0;
      increment_prompt <= '0;
      increment_mult <= '0;
    end else if (write_update) begin
      increment_total <= total_sum[13] ? ~operand[31:19] : {1'b0, add_total};
      increment_prompt <= prompt_sum[13] ? ~operand[18:6] : {1'b0, add_prompt};
      increment_mult <= {5'd0, ~mult_sum[6]};
    end else begin
      increment_total <= '0;
      increment_prompt <= '0;
      increment_mult <= '0;
    end
  end

  // ORDERING CHECKS
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) !(write_update && clear_write));
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n) add_valid |-> own);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    add_valid && $past(update_read && write_update && (update_bin == add_bin), 2) |-> forward);
  assert property (@(posedge ref_clk) disable iff (!ref_rst_n)
    add_valid && !forward |-> !$past(write_update, 2) || ($past(add_bin, 2) != add_bin));

endmodule
