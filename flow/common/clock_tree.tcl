# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$kit/clock.tcl
source $flow_dir/$kit/eco.tcl
source_level_settings
read_sdc $::env(FLOW_SDC)

# Build the trees of core_clk and hclk
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_sink_cluster_size \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
report_cts
report_clock_skew

# Read the constraints again, so that the port budgets count from the mean arrival behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold in the functional mode
set_dont_use $eco_dont_use
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Repair hold on the scan paths in the shift mode
# The shift constraints hold scan_en at 1, so only the scan inputs are timed there and the functional paths keep their repair.
read_sdc $::env(FLOW_SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# Report both modes at both corners
estimate_parasitics -placement
puts "clock tree: shift mode"
report_worst_slack -max
report_worst_slack -min
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
puts "clock tree: functional mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
