# Block constraints

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks hclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold scan_en at the value of the mode, because shift and functional timing are signed off as separate modes.
set_case_analysis $scan_enable [get_ports scan_en]

# Set port drivers and loads
set_driving_cell -lib_cell [lindex $port_driver 0] -pin [lindex $port_driver 1] [all_inputs]
set_load $port_load [all_outputs]
set_load $chip_load [get_ports chip_data*]

# Find the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival hclk]

# Receive samples and frame start
set sample_inputs [get_ports {rx_valid rx_data* frame_start}]
set_input_delay {*}$core_arrival -max [expr {$sample_share * $core_period}] $sample_inputs
set_input_delay {*}$core_arrival -min 0.0 $sample_inputs

# Chip bus
set chip_outputs [get_ports chip_data*]
set_output_delay {*}$core_arrival -max [expr {$chip_share * $core_period}] $chip_outputs
set_output_delay {*}$core_arrival -min 0.0 $chip_outputs

# Result stream
set result_outputs [get_ports {res_valid res_data* res_pair* res_bin*}]
set_output_delay {*}$core_arrival -max [expr {$result_share * $core_period}] $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs

# AHB-Lite slave and its reset
set fabric_inputs [get_ports {hresetn hsel htrans* haddr* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric_arrival -max [expr {$fabric_share * $fabric_period}] $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $fabric_inputs
set fabric_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric_arrival -max [expr {$fabric_share * $fabric_period}] $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $fabric_outputs

# Scan chains
# Chain 7 holds the fabric-clock flops and chains 0 to 6 the core flops, so each scan port is timed against the clock of its own chain.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max [expr {$scan_input_share * $core_period}] $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max [expr {$scan_output_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_arrival -max [expr {$scan_input_share * $fabric_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_arrival -max [expr {$scan_output_share * $fabric_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_out[7]}]

# Core reset
# Give core_rst_n an input delay as well, because the placer treats a path from a port without one as untimed.
set_input_delay {*}$core_arrival -max [expr {$reset_share * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0.0 [get_ports core_rst_n]
# Bound core_rst_n to one core period. It is asserted asynchronously and feeds only the two-flop synchronizer of the core reset.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Check no hold on core_rst_n, because the synchronizer takes it at any time.
set_false_path -hold -from [get_ports core_rst_n]

# Fabric to core crossings
# Bound the paths into the core to one core period. They are the commit request into its two-flop synchronizer and the snapshot, which stays stable from before the request rises until the acknowledge falls.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $core_period
# Check no hold on the same paths, because the request decides when the core takes them.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Core to fabric crossings
# Bound the acknowledge into its two-flop synchronizer, and the core reset into the two fabric flops that it clears, to one core period. They are the only paths from the core to the fabric domain.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $core_period
# Check no hold or removal on them, because both flop pairs take them at any time.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
