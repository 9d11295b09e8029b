# Layout picture from a DEF

source flow/lib/common.tcl

# Read the views and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells and macros without the supply nets, which would hide them
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
