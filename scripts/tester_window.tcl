set check_name "TESTER WINDOW"
set signoff_cells 1
source scripts/read_layout.tcl

# MEAN REGISTER ARRIVAL
# The shift-mode port delays count from the register clock pin whose arrival lies nearest the mean of every
# register's, so the tester's window opens that long after the edge at the pin.
lassign [::clock_arrival::measure ref_clk] name pins means
if {![dict size $means]} {
  puts "TESTER WINDOW FAIL: no register arrival of ref_clk at the $corner corner"
  exit 1
}
dict for {scene seconds} $means {
  set mean [expr {$seconds * 1e9}]
  puts [format "TESTER WINDOW %s: mean arrival of ref_clk at %d registers %.3f ns after the pin, inputs may change from %.3f ns" \
    $corner [dict size $pins] $mean [expr {$mean + 1.0}]]
}
