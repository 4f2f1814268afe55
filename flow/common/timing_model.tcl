# Timing model of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
set model $::env(FLOW_MODEL)

# Copy the stand-alone constraints of this corner without the port drivers
# The model counts an input's driving cell into every arc from that port, so it is written with ideal input edges and
# the level above adds its own drivers.
set channel [open $::env(FLOW_SDC)]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_constraints $::env(FLOW_MODEL_SDC)
set channel [open $model_constraints w]
puts -nonewline $channel $text
close $channel

# Read the parasitics, then the constraints
read_spef $::env(FLOW_SPEF)
read_sdc $model_constraints
puts "handoff: $corner corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
write_timing_model -library_name pmcw_top_$corner -cell_name pmcw_top $model
puts "handoff: wrote $model"
