# Parasitics of a routed layout

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_KIT)
source $flow_dir/$kit/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the wires with the kit's rules
# The rules hold one process corner, so the same parasitics serve the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
puts "extract: wrote $::env(FLOW_SPEF)"
