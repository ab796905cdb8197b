source flow/config.tcl
source flow/checkpoint.tcl
set_thread_count $thread_count
source flow/libraries.tcl
open_checkpoint 2_scan_swap

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Metal1 rails join the TopMetal1 straps by via stacks, and the straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 2}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# UPRIGHT SRAMS
# Metal5 straps cross the Metal4 supply pins, which run upright over the whole macro.
define_pdn_grid -name sram_upright -macro -cells $sram_masters -orient {R0 MX MY R180} \
  -grid_over_boundary -halo 2
add_pdn_stripe -grid sram_upright -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# ROTATED SRAMS
# Turned by a quarter, the Metal4 pins run along Metal5, so the core's TopMetal1 straps cross them instead.
define_pdn_grid -name sram_rotated -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -halo 2
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}

pdngen
connect_supplies
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_checkpoint 3_pdn
