# ASAP7 functional mode

# Clocks in ps
set core_period 1000.0
set fabric_period 4000.0
set hold_uncertainty 8.0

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

# Port drivers and loads in fF
set port_driver {BUFx2_ASAP7_75t_R Y}
set port_load 4.0
set chip_load 10.0

source [file join [file dirname [info script]] pmcw_block.sdc]
