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
set crossing [open $::env(FLOW_HARNESS_CROSS)]
while {[gets $crossing line] >= 0} {
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
}
close $crossing

# Route every harness net
# Global routing may end with overflow, so that detailed routing shows which pin it cannot reach.
set_routing_layers -signal $::env(FLOW_HARNESS_LAYERS)
global_route -guide_file $output.guide -allow_congestion -verbose
detailed_route -output_drc $output.drc.rpt -verbose 1

# Save the routed harness
write_def $output.def
puts "view harness: wrote $output.def"
