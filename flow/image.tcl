source flow/config.tcl

# LAYOUT PICTURE
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and halos; supply straps, signal wires and names would hide them.
# The viewer leaves out cells narrower than a pixel or so, hence the wide picture.
# The picture spans the die exactly, so that marks can be drawn onto it from placement coordinates.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -width 2400 -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Tracks/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE_FILE)
