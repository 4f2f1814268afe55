# Timing of a routed layout at one corner

source [file join [file dirname [info script]] setup.tcl]
set reports $::env(FLOW_REPORTS)
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1

# Read the parasitics before the constraints
# The constraints take the port delays from the mean clock arrival at the registers, which needs the wires in place.
read_spef $::env(FLOW_SPEF)

# Report both modes
foreach mode {func shift} sdc [list $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "report: $corner corner, $mode mode"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  report_checks -path_delay max -group_path_count 5 -format full_clock -digits 4 > $reports/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock -digits 4 > $reports/${mode}_${corner}_hold.rpt
}
