# RESETS
# rst_n and cfg_rst_n are asynchronous to every clock. Assertion acts at once and release is synchronized in each
# domain, so the raw input is only bounded to one reference period and has no hold check.
set_max_delay $grade(reset_bound) -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
