# ECO 2 picture

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$::env(FLOW_KIT)/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Read the spares that the ECO took and the nets that it routed again
proc read_column {path column} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names [lindex [split $line \t] $column]
  }
  close $channel
  return $names
}
set spares [read_column $::env(FLOW_SPARES) 2]
set nets [read_column $::env(FLOW_NETS) 0]

# Mark the spare groups, the spares in use and the new wires
set groups [select -type Inst -name spare_* -highlight 3]
set used 0
foreach name $spares {
  incr used [select -type Inst -name $name -highlight 0]
}
set wired 0
foreach name $nets {
  incr wired [select -type Net -name $name -highlight 1]
}
puts "eco2 image: $groups spare cells, $used of them in use, $wired nets routed again"

# Draw the cells and the marked wires without the grid or fill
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
puts "eco2 image: wrote $::env(FLOW_IMAGE)"
exit
