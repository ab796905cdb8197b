// Compares the accumulator's delay line with a plain shift register of the same length.
`timescale 1ns/1ps

module delay_line_tb;

  import tugela_pkg::*;

  localparam int DEPTH = DELAY_CYCLES;
  localparam int CONTROL_BITS = 6;
  localparam int DATA_BITS = 47;
  localparam int CYCLES = 40000;
  localparam real PERIOD = 10.0;

  parameter int SHORTEN = 0;           // stages taken off the line under test by a bad case
  localparam int LINE_DEPTH = DEPTH - SHORTEN;

  logic                    clk = 1'b0;
  logic                    rst_n;
  logic [CONTROL_BITS-1:0] in_control = '0;
  logic [DATA_BITS-1:0]    in_data = '0;
  logic [CONTROL_BITS-1:0] out_control;
  logic [DATA_BITS-1:0]    out_data;

  always #(PERIOD / 2) clk = ~clk;

  acc_delay_line #(
    .DEPTH        (LINE_DEPTH),
    .CONTROL_BITS (CONTROL_BITS),
    .DATA_BITS    (DATA_BITS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .out_rst_n   (rst_n),
    .scan_en     (1'b0),
    .in_control  (in_control),
    .in_data     (in_data),
    .out_control (out_control),
    .out_data    (out_data)
  );

  // REFERENCE SHIFT REGISTER
  logic [DEPTH-1:0][CONTROL_BITS-1:0] ref_control;
  logic [DEPTH-1:0][DATA_BITS-1:0]    ref_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_control <= '0;
    end else begin
      ref_control <= {ref_control[DEPTH-2:0], in_control};
    end
  end

  always_ff @(posedge clk) begin
    ref_data <= {ref_data[DEPTH-2:0], in_data};
  end

  // EDGES SINCE THE LAST RELEASE
  // Before DEPTH edges have passed, a word with no control bit set may still hold data from before
  // the reset, which differs between the two, so data is compared there only with a control bit set.
  int edges_since_release = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_since_release <= 0;
    end else if (edges_since_release < DEPTH) begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  // STIMULUS
  // Inputs change a quarter period after the edge. The share of words with a control bit set
  // changes every 500 cycles, from none to every word.
  int busy_percent = 50;
  int resets = 0;

  // The reset falls from unknown after time zero, so that it acts as an edge as in the block.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(PERIOD / 2);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      if (cycle % 500 == 0) begin
        case ($urandom_range(4))
          0: busy_percent = 0;
          1: busy_percent = 10;
          2: busy_percent = 50;
          3: busy_percent = 90;
          default: busy_percent = 100;
        endcase
      end
      in_data = {$urandom, $urandom};
      if ($urandom_range(99) < busy_percent) begin
        in_control = CONTROL_BITS'($urandom_range((1 << CONTROL_BITS) - 1, 1));
      end else begin
        in_control = '0;
      end
    end
    finish_check();
  end

  // MID-STREAM RESETS
  // Asserted between edges, held from a fraction of a cycle to a few cycles, and released mid-cycle.
  initial begin
    @(posedge rst_n);
    forever begin
      repeat ($urandom_range(400, 30)) @(posedge clk);
      #(1.0 + 0.1 * $urandom_range(30));
      rst_n = 1'b0;
      resets++;
      if ($urandom_range(3) == 0) begin
        #(0.5 + 0.1 * $urandom_range(20));
      end else begin
        repeat ($urandom_range(4, 1)) @(posedge clk);
        #(PERIOD / 2);
      end
      rst_n = 1'b1;
    end
  end

  // COMPARISON
  int compared = 0;
  int data_compared = 0;
  int mismatches = 0;

  always @(negedge clk) begin
    compared++;
    if (out_control !== ref_control[DEPTH-1]) begin
      mismatches++;
      if (mismatches <= 5) begin
        $error("control %h, shift register %h at %t", out_control, ref_control[DEPTH-1], $time);
      end
    end else if (out_control != '0 || edges_since_release >= DEPTH) begin
      data_compared++;
      if (out_data !== ref_data[DEPTH-1]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $error("data %h, shift register %h at %t", out_data, ref_data[DEPTH-1], $time);
        end
      end
    end
  end

  task automatic finish_check();
    $display("delay line: %0d stages, %0d cycles compared, %0d words with data, %0d resets, %0d mismatches",
             DEPTH, compared, data_compared, resets, mismatches);
    if (mismatches == 0 && data_compared > CYCLES / 2 && resets > 10) begin
      $display("DELAY LINE CHECK PASS");
    end else begin
      $error("DELAY LINE CHECK FAIL");
    end
    $finish;
  endtask

endmodule
