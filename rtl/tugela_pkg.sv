// Shared sizes, record layouts and configuration fields of the flash builder.
package tugela_pkg;

  // SIZING
  parameter int CHANNELS = 48;                  // 32 to 64 in steps of 4
  parameter int GROUP_CHANNELS = CHANNELS / 4;
  parameter int CHARGE_BITS = 768 / CHANNELS;   // packed channel charge in a record
  parameter int DELAY_CYCLES = CHANNELS + 30;   // accumulator delay line, sized for the merge lag of a burst
  parameter int TS_BITS = 22;
  parameter int SUM_BITS = 24;                  // window sums of charge, whole photoelectrons
  parameter int MULT_BITS = 16;                 // window sum of multiplicity
  parameter int COUNT_BITS = 16;                // status counters, saturating

  // PULSE RECORD
  typedef struct packed {
    logic [TS_BITS-1:0] ts;        // sample ticks, modulo 2^22
    logic [5:0]         channel;
    logic [13:0]        total;     // 1/4 photoelectron
    logic [13:0]        prompt;    // 1/4 photoelectron, never above total
    logic [7:0]         flags;     // bit 0 beam gate, bit 1 ADC saturation
  } pulse_t;

  parameter int FLAG_BEAM = 0;
  parameter int FLAG_SATURATED = 1;

  // CORE CONFIGURATION
  typedef struct packed {
    logic [15:0] open_threshold;    // photoelectrons, window sum of total charge
    logic [15:0] close_threshold;   // photoelectrons, window sum of total charge
    logic [15:0] split_threshold;   // photoelectrons, shape sum
    logic [15:0] beam_threshold;    // photoelectrons, flash charge
    logic [7:0]  min_multiplicity;  // hits in the window
    logic [7:0]  valley_fraction;   // of the shape peak, in 1/256
    logic [7:0]  singlet_fraction;  // prompt over total, in 1/256
    logic [8:0]  window;            // W, ticks
    logic [8:0]  allowance;         // D, ticks; D + W at most 500
    logic [3:0]  shape;             // S, ticks, 1 to 8
    logic [3:0]  prewindow;         // P, ticks, 0 to 8
    logic [7:0]  late_window;       // ticks a closed flash still takes pulses
    logic        beam_enable;
    logic        singlet_enable;
  } config_t;

  // GEOMETRY WORD
  typedef struct packed {
    logic        enable;            // 63
    logic [26:0] reserved;          // 62:36
    logic [15:0] gain;              // 35:20, unsigned, 1.0 = 16384
    logic [9:0]  z;                 // 19:10, signed, cm
    logic [9:0]  y;                 // 9:0, signed, cm
  } geometry_t;

endpackage
