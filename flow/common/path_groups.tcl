# Placed timing by path group

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement

# Name the groups by their endpoints or startpoints
# Each group is a name, a direction and a cell pattern; the ports and the crossings are timed from their own objects.
set groups {
  accumulate to *u_corr.acc_*
  addend to *u_corr.addend_*
  held_terms to *u_corr.held_*
  sample_fanout from u_sample_pipe.samples_*
  replica_fanout from u_chip_history.g_band*
  sample_copies to u_sample_pipe.*
  replica_copies to u_chip_history.g_band*
  first_select to u_chip_history.g_tx*_slice*
  second_select to u_chip_history.g_tx*_word*
  outer_select to u_chip_history.g_tx*outer_chips*
  lfsr to g_tx*u_codegen.*
  readout to u_readout.*
  frame_control to u_frame_ctrl.*
}

# Collect the data pins of a group's registers
proc group_pins {direction pattern} {
  set cells [get_cells -quiet $pattern]
  if {$direction eq "to"} {
    return [get_pins -quiet -of_objects $cells -filter "direction == input && lib_pin_name == D"]
  }
  return [get_pins -quiet -of_objects $cells -filter "direction == output"]
}

# Count the cells of a path
proc path_cells {path} {
  set count 0
  foreach point [$path points] {
    if {[get_property [$point pin] direction] eq "output"} {
      incr count
    }
  }
  return [expr {$count - 1}]
}

# Report one group: its endpoints, worst slack, negative total, and its worst path
set table [open $reports/path_groups.tsv w]
puts $table "group\tendpoints\tworst_ns\ttns_ns\tcells\tstartpoint\tendpoint"
proc report_group {name paths} {
  global table
  set worst ""
  set tns 0.0
  foreach path $paths {
    set slack [$path slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
    if {$worst eq "" || $slack < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts "path groups: $name has no timed path"
    puts $table "$name\t0\t\t\t\t\t"
    return
  }
  set line [format "%s\t%d\t%.3f\t%.3f\t%d\t%s\t%s" $name [llength $paths] [expr {[$worst slack] * 1e9}] [expr {$tns * 1e9}] \
    [path_cells $worst] [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
  puts $table $line
  puts "path groups: [join [split $line \t] {  }]"
}

foreach {name direction pattern} $groups {
  set pins [group_pins $direction $pattern]
  if {[llength $pins] == 0} {
    error "path groups: $name matches no register"
  }
  report_group $name [find_timing_paths -$direction $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
}

# Time the ports, the crossings and the core reset
set core_inputs [get_ports {rx_valid rx_data* frame_start}]
report_group sample_inputs [find_timing_paths -from $core_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
report_group chip_outputs [find_timing_paths -to [get_ports chip_data*] -path_delay max -group_path_count 100 -endpoint_path_count 1]
report_group result_outputs [find_timing_paths -to [get_ports {res_valid res_data* res_pair* res_bin*}] -path_delay max \
  -group_path_count 100 -endpoint_path_count 1]
report_group fabric_ports [concat \
  [find_timing_paths -from [get_ports {hsel htrans* haddr* hwrite hsize* hwdata* hready hresetn}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] \
  [find_timing_paths -to [get_ports {hreadyout hresp hrdata*}] -path_delay max -group_path_count 100 -endpoint_path_count 1]]
report_group fabric_to_core [find_timing_paths -from [get_clocks hclk] -to [get_clocks core_clk] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1]
report_group core_to_fabric [find_timing_paths -from [get_clocks core_clk] -to [get_clocks hclk] -path_delay max \
  -group_path_count 100 -endpoint_path_count 1]
report_group core_reset [find_timing_paths -from [get_ports core_rst_n] -path_delay max -group_path_count 10 -endpoint_path_count 1]
report_group all [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
close $table

# Measure the depth of one accumulator by bit
# A ripple adds cells with every bit, and a parallel-prefix network adds them with the logarithm of the width.
set correlator [lindex [get_cells *u_corr.acc_i*] 0]
regsub {\.acc_i.*$} [get_full_name $correlator] {} correlator
set depth [open $reports/accumulate_depth.tsv w]
puts $depth "source\tbit\tcells\tarrival_ns"
foreach source {acc_i[0] addend_i[0] start} {
  set from [get_pins -quiet "$correlator.$source*/Q"]
  # ASAP7's scan flops have QN alone
  if {[llength $from] == 0} {
    set from [get_pins -of_objects [get_cells "$correlator.$source*"] -filter "direction == output"]
  }
  set row {}
  for {set bit 0} {$bit < 19} {incr bit} {
    set path [lindex [find_timing_paths -from $from -to [get_pins "$correlator.acc_i\[$bit\]*/D"] -path_delay max] 0]
    if {$path eq ""} {
      lappend row -
      continue
    }
    puts $depth [format "%s\t%d\t%d\t%.3f" $source $bit [path_cells $path] [expr {[$path arrival] * 1e9}]]
    lappend row [path_cells $path]
  }
  puts "path groups: cells from $correlator.$source to acc_i\[0\] to acc_i\[18\]: $row"
}
close $depth
