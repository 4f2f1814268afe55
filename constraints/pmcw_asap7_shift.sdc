# ASAP7 scan shift mode

# Clocks in ps
set core_period 10000.0
set fabric_period 10000.0
set hold_uncertainty 8.0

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

# Port drivers and loads in fF
set port_driver {BUFx2_ASAP7_75t_R Y}
set port_load 4.0
set chip_load 10.0

source [file join [file dirname [info script]] pmcw_block.sdc]
