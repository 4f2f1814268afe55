# Block synthesis

lassign $argv out_dir sdc threads
set sources [lrange $argv 3 end]

# Read the slow corner
puts "synthesis: reading the slow corner"
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $threads

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL and the functional constraints
puts "synthesis: reading [llength $sources] source files"
read_rtl -top pmcw_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ $::env(SYNTH_CLOCK_GATE)"]
puts "synthesis: [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Build the netlist with 5% of derate beyond the constraints, which the placement and the tree then use up
puts "synthesis: building the netlist"
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out_dir/stages

# Write the reports and the netlist
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/pmcw_top.v
puts "synthesis: [llength [all_registers]] flops, netlist in $out_dir/pmcw_top.v"
