# Layout picture

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$::env(FLOW_KIT)/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw the cells without the grid and the taps
save_image -width $::env(FLOW_IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(FLOW_IMAGE)
puts "layout image: wrote $::env(FLOW_IMAGE)"
