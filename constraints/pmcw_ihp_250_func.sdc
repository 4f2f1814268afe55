# IHP SG13G2 functional mode, 250 MHz grade

# Clocks in ns
set core_period 4.000
set fabric_period 20.0
set hold_uncertainty 0.050

# Scan enable
set scan_enable 0

# Port budgets as shares of the port clock
set sample_share 0.40
set reset_share 0.40
set chip_share 0.50
set result_share 0.45
set fabric_share 0.50
set scan_input_share 0.40
set scan_output_share 0.45

# Port drivers and loads in pF
set port_driver {sg13g2_buf_2 X}
set port_load 0.010
set chip_load 0.025

source [file join [file dirname [info script]] pmcw_block.sdc]
