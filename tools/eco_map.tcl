# SETTINGS
# Words are NAME=VALUE settings: OUT, THREADS, LIBERTY, KINDS (the cells that the mapping may use) and
# SOURCE (the cone module).
foreach word $argv {
  if {[regexp {^([A-Z]+)=(.*)$} $word -> name value]} {
    set setting($name) $value
  }
}
set out $setting(OUT)
file mkdir $out
set_thread_count $setting(THREADS)

# LIBRARY
# Every cell but the spare kinds is barred, so the cones map onto what the spare clusters hold.
set handle [open $setting(LIBERTY)]
set barred {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell] && $cell ni $setting(KINDS)} {
    lappend barred $cell
  }
}
close $handle
read_liberty -dont_use $barred $setting(LIBERTY)

# MAPPING
read_rtl -top eco_cones $setting(SOURCE)
synthesize -goal area
report_cell_usage -flat > [file join $out mapped_cells.txt]
write_netlist [file join $out mapped.v]
