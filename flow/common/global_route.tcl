# Global route stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$kit/eco.tcl
source_level_settings
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

# Route on the signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on the routed wires and route the changes again
# The constraints hold scan_en constant, which hides its tree from the repair of slew and load, so the case is lifted for that step.
set_dont_use $eco_dont_use
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
read_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
if {$eco_recover_power > 0} {
  repair_timing -recover_power $eco_recover_power -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# Report both modes on the routed wires
read_sdc $::env(FLOW_SHIFT_SDC)
estimate_parasitics -global_routing
puts "global route: shift mode"
report_worst_slack -max
report_worst_slack -min
read_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing
puts "global route: functional mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
check_placement -verbose

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
