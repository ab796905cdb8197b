# DESIGN
set design_top tugela_fb
set netlist_file $::env(SYNTH_NETLIST)
set sdc_file $::env(FLOW_SDC)
set shift_sdc_file $::env(FLOW_SHIFT_SDC)
set results_dir $::env(LAYOUT_DIR)
set thread_count $::env(THREADS)

# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Layouts are made with the flow platform's abstracts, which sign-off reads too. Its technology LEF names
# the TopVia rules differently from the kit's, so a DEF made with the kit's own LEF cannot be read back.
set platform_lef_dir $platform_dir/lef
set tech_lef $platform_lef_dir/sg13g2_tech.lef
set cell_lef $platform_lef_dir/sg13g2_stdcell.lef
set rc_file $platform_dir/setRC.tcl
set site_name CoreSite

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set sram_lefs {}
foreach master $sram_masters {
  if {[file exists $platform_lef_dir/$master.lef]} {
    lappend sram_lefs $platform_lef_dir/$master.lef
  } else {
    lappend sram_lefs $kit_dir/sg13g2_sram/lef/$master.lef
  }
}

# CORNERS
set slow_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Clock gates and the bus keeper stay out of repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# OUTLINE
# Derived in doc/floorplan.rst from 52% utilization of cells and macros over the L core.
set die_width 2600.0
set die_height 2040.0
set notch_width 1040.0
set notch_height 1020.0
set core_margin 15.0

# MACROS
set macro_halo 40.0
set queue_channel 150.0
set hist_channel 150.0
set merge_gap 300.0

set queue_master RM_IHPSG13_1P_512x64_c2_bm_bist
set hist_master RM_IHPSG13_2P_512x32_c2_bm_bist
set geometry_master RM_IHPSG13_1P_64x64_c2_bm_bist
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist

# instance name patterns below the top, matched with the master
set queue_pattern {*g_link*u_queue.*}
set hist_pattern {*u_histogram.*}
set geometry_pattern {*u_accumulator.*}
set fifo_pattern {*u_record_fifo.*}

# Orientation of each macro, and the side that its pins face after it.
# The SRAM pins lie on the bottom edge of the master.
set macro_plan {
  queue0   MX  up
  queue1   R0  down
  queue2   R90 right
  queue3   R270 left
  hist0    MX  up
  hist1    R0  down
  geometry R0  down
  fifo     MX  up
}

# PINS
# each group: side, start and end along the edge as fractions, layer, port patterns
set pin_plan {
  notch_top   0.30 0.98 Metal4 {ring_in ring_load ring_capture ring_out pl0_* pl1_* pl_sync}
  notch_right 0.30 0.98 Metal3 {pl2_* pl3_* fe_smp_clk}
  right       0.20 0.50 Metal3 {rd_* rdo_fwd_clk trig_*}
  top         0.38 0.58 Metal4 {ref_clk rst_n cfg_clk cfg_rst_n test_mode scan_en scan_in* scan_out*}
}
set pin_length 1.0

# TRACKS AND LAYERS
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5

# POWER GRID
# Straps sized in doc/floorplan.rst from the static drop estimate.
set power_net VDD
set ground_net VSS
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 40.0
set macro_strap_width 2.2
set macro_strap_pitch 25.2
set supply_layers {Metal1 Metal5 TopMetal1}

# SCAN
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_master sg13g2_dllrq_1
set scan_tree_buffers {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_tree_fanout 8
set tie_high_master sg13g2_tiehi
set scan_band_height 45.36

# first stage of a synchronizer cell, by its register's name
set sync_first_stage {\.stage\\\[0\\\]}

# SPARE CELLS
# Mix and grid derived in doc/floorplan.rst: a staggered grid of about 260 um puts every cell within about
# 150 um of a cluster. A cluster point over a macro moves to the nearest rows, unless they lie further than
# spare_reach times the pitch.
set spare_pitch 260.0
set spare_reach 0.6
set spare_clock_port ref_clk
set spare_flop_master sg13g2_sdfrbpq_1
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_inv_1     2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_a21oi_1   2
  sg13g2_xor2_1    1
  sg13g2_mux2_1    1
  sg13g2_buf_4     2
  sg13g2_antennanp 2
}

# PLACEMENT
set place_density 0.60
set place_timing_driven 1
set setup_margin 0.0
# Slew repair aims 15% under the limits, since placement and global-route estimates read long nets faster
# than extraction does.
set slew_margin 15
set hold_margin 0.1
set shift_hold_margin 0.1
set hold_repair_args {}
if {[info exists ::env(HOLD_REPAIR_HOOK)] && $::env(HOLD_REPAIR_HOOK) ne ""} {
  source $::env(HOLD_REPAIR_HOOK)
}
set util_band {0.48 0.60}
set ref_clock_wns_limit -0.42
