# Tugela-FB, flat block, 135 MHz speed grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # twice the first planned 31,000; first synthesis gave 48,876

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# CLOCKS, FUNCTIONAL MODE
# reference clock 135 MHz, sample 67.5 MHz, readout 33.75 MHz
# setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 14.815
uncertainty_ns = [0.05, 0.444]

[[timing.clock]]
name = "fe_smp_clk"
modes = ["func"]
period_ns = 14.815
uncertainty_ns = [0.05, 0.444]

[[timing.clock]]
name = "trig_clk"
modes = ["func"]
period_ns = 14.815
uncertainty_ns = [0.05, 0.444]

[[timing.clock]]
name = "rdo_clk"
modes = ["func"]
period_ns = 29.63
uncertainty_ns = [0.05, 0.889]

[[timing.clock]]
name = "rdo_fwd_clk"
modes = ["func"]
period_ns = 29.63
uncertainty_ns = [0.05, 0.889]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# CLOCKS, SCAN SHIFT MODE
# every flop on the reference pin at 25 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS, FUNCTIONAL MODE
# pulse links and their ready, against the exported sample clock at its pin
[[timing.port]]
name = "pl*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

# trigger outputs, against the sample clock forwarded with them
[[timing.port]]
name = "trig_beam"
modes = ["func"]
output_ns = [0.0, 8.3]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "trig_singlet"
modes = ["func"]
output_ns = [0.0, 8.3]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 50

# readout link, serializer across the die
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 18.3]
output_ns = [0.0, 18.3]
driver = "sg13g2_buf_4"
load_ff = 50

# configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
# merged pulses per 1000 reference cycles while every queue holds data
[[goal]]
figure = "bench_pulses_per_kcycle"
min = 1000

# BEAM-TRIGGER LATENCY
# worst no-contention latency in sample cycles, printed only by the latency run
[[goal]]
figure = "bench_beam_latency_idle_max"
max = 11

# OUTLINE AT RTL FREEZE
# L core from 52% starting utilization; the figure counts the 2,599.68 x 2,041.20 um bounding box
[[goal]]
figure = "die_area_um2"
max = 5306500
