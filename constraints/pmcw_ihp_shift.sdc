# IHP SG13G2 scan shift mode

# Clocks in ns
set core_period 40.0
set fabric_period 40.0
set hold_uncertainty 0.050

# Scan enable
set scan_enable 1

# Port budgets as shares of the shift clock
set sample_share 0.50
set reset_share 0.50
set chip_share 0.50
set result_share 0.50
set fabric_share 0.50
set scan_input_share 0.50
set scan_output_share 0.50

# Port drivers and loads in pF
set port_driver {sg13g2_buf_2 X}
set port_load 0.010
set chip_load 0.025

source [file join [file dirname [info script]] pmcw_block.sdc]
