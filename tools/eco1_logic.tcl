# ECO logic synthesis

lassign $argv out_dir flop_inverted max_delay source

# Read the slow corner
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count 1

# Read the ECO logic for the kit's flop polarity
puts "eco logic: reading $source with FLOP_INVERTED=$flop_inverted"
read_rtl -top pmcw_eco1_logic -parameter FLOP_INVERTED=$flop_inverted $source
link_design pmcw_eco1_logic

# Bound every path, since the logic sits between registers of the release layout
set_max_delay $max_delay -from [all_inputs] -to [all_outputs]
puts "eco logic: building the netlist"
synthesize -effort high

# Write the netlist and its cell count
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist -flat -noattr $out_dir/pmcw_eco1_logic.v
puts "eco logic: netlist in $out_dir/pmcw_eco1_logic.v"
