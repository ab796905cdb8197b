set constraints [file dirname [info script]]

# CLOCKS
source [file join $constraints clocks_core.sdc]
source [file join $constraints clock_ring.sdc]

# MODE
# The test muxes pass the divided clocks and the ring clock in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low outside shift mode.
set_case_analysis 0 [get_ports scan_en]

# VARIATION AND PORT ELECTRICALS
source [file join $constraints derates.sdc]
source [file join $constraints ports_electrical.sdc]
source [file join $constraints transitions.sdc]

# INTERFACES
source /opt/signoff/sdc.tcl
source [file join $constraints ports_pulse_links.sdc]
source [file join $constraints ports_triggers.sdc]
source [file join $constraints ports_readout.sdc]
source [file join $constraints ports_ring.sdc]
source [file join $constraints ports_resets.sdc]
source [file join $constraints ports_scan.sdc]
