# Design repair stage

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
global_connect

# Repair setup before the tree where the level asks for it
if {[info exists place_setup_margin]} {
  repair_timing -setup -setup_margin $place_setup_margin
}
report_wns
report_tns

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
