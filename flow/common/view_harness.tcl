# Harness route of the abstract

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_KIT)
source $flow_dir/$kit/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set output $::env(FLOW_OUTPUT)

# Read the kit, the abstract and the harness
read_lef $tech_lef
read_lef $::env(FLOW_BLOCK_LEF)
read_def $::env(FLOW_HARNESS_DEF)

# Make the tracks of the block's floorplan
# The IHP floorplan replaces the platform's tracks with its own, so that script is read for them. The harness margin
# is a whole number of pin pitches, so the block's pins stay on the harness tracks.
if {$kit eq "ihp"} {
  source $flow_dir/ihp/floorplan.tcl
} else {
  source $tracks_script
}

# Place the crossing pins on tracks of their edges
set crossing_pins [dict create]
set crossing [open $::env(FLOW_HARNESS_CROSS)]
while {[gets $crossing line] >= 0} {
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
  dict lappend crossing_pins $layer $name
}
close $crossing

# Find the nets on the chip's layer, the top harness layer where the abstract leaves it open
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [split $::env(FLOW_HARNESS_LAYERS) -] bottom_layer top_layer
set obstructed_layers {}
foreach instance [$block getInsts] {
  foreach box [[$instance getMaster] getObstructions] {
    lappend obstructed_layers [[$box getTechLayer] getName]
  }
}
set chip_nets {}
if {$::env(FLOW_HARNESS_CHIP_PASS) eq "yes" && [lsearch -exact $obstructed_layers $top_layer] < 0 \
    && [dict exists $crossing_pins $top_layer]} {
  foreach name [dict get $crossing_pins $top_layer] {
    lappend chip_nets [[$block findBTerm $name] getNet]
  }
  set chip_nets [lsort -unique $chip_nets]
}

# Route every harness net
# Global routing may end with overflow, so that detailed routing shows which pin it cannot reach.
set_routing_layers -signal $::env(FLOW_HARNESS_LAYERS)
if {[llength $chip_nets] == 0} {
  global_route -guide_file $output.guide -allow_congestion -verbose
} else {
  # OpenROAD's global router takes all capacity of its top layer over a block's obstruction on the layer below, and
  # keeps it when that layer is out of its range. So the other nets are routed first below the chip's layer, with the
  # chip's nets held as special nets, and then the chip's nets alone. The project's router drops the guides of the
  # first pass in the second, so the guides of both passes are written to files and read back together.
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set below_layer [[$tech findRoutingLayer [expr {$top_level - 1}]] getName]
  foreach net $chip_nets {
    $net setSpecial
  }
  set_routing_layers -signal $bottom_layer-$below_layer
  global_route -guide_file $output.other.guide -allow_congestion -verbose
  foreach net $chip_nets {
    $net clearSpecial
  }

  # Route the chip's nets alone
  # OpenROAD's router is given the chip's layer alone. The project's router refuses a range of one layer, and keeps the
  # capacity of its top layer over the block, so it is given the whole harness range.
  set other_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $chip_nets $net] < 0} {
      lappend other_nets $net
      $net setSpecial
    }
  }
  set_routing_layers -signal $::env(FLOW_HARNESS_CHIP_LAYERS)
  global_route -guide_file $output.chip.guide -allow_congestion -verbose
  foreach net $other_nets {
    $net clearSpecial
  }

  # Join the guides of both passes
  set guides [open $output.guide w]
  foreach pass {other chip} {
    set part [open $output.$pass.guide]
    puts -nonewline $guides [read $part]
    close $part
  }
  close $guides
  read_guides $output.guide

  # Give the detailed router every harness layer again, since it takes its layers from the same setting
  set_routing_layers -signal $::env(FLOW_HARNESS_LAYERS)
}
detailed_route -output_drc $output.drc.rpt -verbose 1

# Save the routed harness
write_def $output.def
puts "view harness: wrote $output.def"
