# Timing model of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
set handoff $::env(FLOW_HANDOFF)

# Copy the constraints without the port drivers
# The model counts an input's driving cell into every arc from that port, so it is written with ideal input edges and the level above adds its own drivers.
set model_constraints ${handoff}_${corner}_sdc
file mkdir $model_constraints
foreach sdc [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set channel [open $model_constraints/[file tail $sdc] w]
  puts -nonewline $channel $text
  close $channel
}

# Read the constraints and the parasitics
set ::clock_tree_built 1
read_sdc $model_constraints/[file tail $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
read_spef $handoff.spef
puts "handoff: $corner corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
write_timing_model -library_name pmcw_top_$corner -cell_name pmcw_top ${handoff}_$corner.lib
puts "handoff: wrote ${handoff}_$corner.lib"
