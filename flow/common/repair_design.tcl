# Design repair stage

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
global_connect
report_wns
report_tns

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
