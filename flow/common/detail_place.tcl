# Detailed placement stage

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)

# Legalize the cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog -remove_cells $tap_cell $::env(FLOW_OUTPUT).v
