# RING CLOCK
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# RING CROSSINGS
# cfg_clk is asynchronous to the reference family. Every crossing goes through a toggle synchronizer with data
# held until the toggle has passed two or more receiving flops, so no path needs hold. Each path is bounded to
# 5 ns, well inside one reference period, so that a toggle and the peer-reset indication that trails it two
# receiver cycles behind can never swap order on the way.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks ref_clk]

# Status captures, acknowledges and the reset view travel the other way under the same scheme and bound.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks cfg_clk]
