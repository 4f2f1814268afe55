# Timing of the block's model in its wrapper

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/$::env(FLOW_KIT)/settings.tcl
source $flow_dir/common/view_timing_ports.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
set output $::env(FLOW_VIEW_TIMING)

# Read the cell libraries of the corner for the port drivers, then the model, given last as a macro's is
foreach library [set ${corner}_libraries] {
  read_liberty $library
}
puts "view timing: reading the model"
read_liberty $views/pmcw_top_$corner.lib
puts "view timing: model read"

# Read the wrapper and its constraints
read_verilog $output/wrapper.v
link_design pmcw_wrapper
set constraints $output/wrapper_$corner.sdc
read_sdc $constraints
puts "view timing: model $corner corner from [file tail $constraints]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Time the ports
set table [open $output/model_$corner.tsv w]
puts $table "side\tport\tdirection\tquantity\tvalue"
view_port_rows $table model
close $table
puts "view timing: wrote $output/model_$corner.tsv"
