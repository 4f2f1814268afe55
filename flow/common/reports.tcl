# Placement reports

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)
set reports $::env(FLOW_REPORTS)

# Time the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout} \
  -digits 3 > $reports/worst_paths.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack -format end \
  > $reports/violators.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# Count the cells and their area
report_design_area
report_cell_usage > $reports/cells.rpt

# Route globally for the congestion map
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
