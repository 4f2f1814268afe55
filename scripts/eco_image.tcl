# ECO picture

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$::env(FLOW_KIT)/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Mark the ECO's cells: its logic and repair cells, and the new flops
set count 0
foreach pattern $::env(FLOW_ECO_CELLS) {
  incr count [select -type Inst -name $pattern -highlight 0]
}
puts "eco image: $count cells marked"

# Draw the cells without wires, grid or fill, so that the marks stand out
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(FLOW_IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  $::env(FLOW_IMAGE)
puts "eco image: wrote $::env(FLOW_IMAGE)"
exit
