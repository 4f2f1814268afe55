# Parasitics of the hand-off views

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_KIT)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set views $::env(FLOW_VIEWS)
source $flow_dir/$kit/settings.tcl

# Read the netlist with the kit's libraries of the corner
foreach library [set ${corner}_libraries] {
  read_liberty $library
}
read_verilog $views/pmcw_top.v
link_design pmcw_top

# Read the constraints, then the parasitics of the corner, as sign-off does
# Sign-off also times recovery, removal and clock gating checks, so they are enabled here too.
read_sdc $views/pmcw_top_${mode}_$corner.sdc
read_spef $views/pmcw_top_$corner.spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# List the drivers whose nets have no parasitics, with the loads of each net
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "view parasitics: no annotation summary in the timer's report"
}
set channel [open $::env(FLOW_ANNOTATION) w]
puts $channel "driver\tcell\tloads"
set listed 0
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set net [get_nets -quiet $name]
    set cell port
  } else {
    set pin [get_pins $name]
    # An open output, such as a spare cell's, has no net
    set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
    set cell [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  }
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  puts $channel "$name\t$cell\t$loads"
  incr listed
}
close $channel
if {$listed != $unannotated + $partial} {
  error "view parasitics: read $listed drivers of the $unannotated + $partial that the timer lists"
}
puts "view parasitics: $corner $mode: $unannotated drivers without parasitics, $partial in part"

# Count the endpoints that this timer leaves unconstrained
with_output_to_variable text {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
puts "view parasitics: $corner $mode: $unconstrained unconstrained endpoints"

# Report the worst setup and hold slack
set channel [open $::env(FLOW_SLACKS) w]
puts $channel "check\tslack"
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack]} {
    error "view parasitics: no worst $check slack, the timer gave '$slack'"
  }
  puts $channel "$check\t$slack"
  puts "view parasitics: $corner $mode worst $check slack $slack"
}
close $channel
