source flow/config.tcl
source flow/checkpoint.tcl
set_thread_count $thread_count
source flow/libraries.tcl
open_checkpoint 1_floorplan

# SCAN ENABLE
set block [ord::get_db_block]
set scan_enable_term [$block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL"} {
  error "no port $scan_enable_port"
}
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $scan_enable_term connect $scan_enable
}

# FLOP SWAP
# Each flop is rebuilt as its scan twin with the same name and connections.
# Its scan data input loops back to its own output until the chains are stitched.
set scan_twins [dict create {*}$scan_map]
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_df* $master_name]} {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set q_net [[$twin findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}__q"]
    [$twin findITerm Q] connect $q_net
  }
  [$twin findITerm SCD] connect $q_net
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

if {$missing ne {}} {
  error "flops without a scan twin: [lrange $missing 0 20]"
}
puts "scan swap: $swapped flops"

save_checkpoint 2_scan_swap
