source flow/config.tcl

# NETLIST OF A LAYOUT
if {![file readable $::env(CHECK_DEF)]} {
  puts "NETLIST FAIL: cannot read $::env(CHECK_DEF)"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
