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

# Count the endpoints that this timer leaves unconstrained, and name the first ones
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
if {[string trim $text] ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  error "view parasitics: unparsed report of unconstrained endpoints: [string range $text 0 200]"
}
puts "view parasitics: $corner $mode: $unconstrained unconstrained endpoints"
set listed 0
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [incr listed] <= 5} {
    puts "view parasitics: $corner $mode: unconstrained $name"
  }
}

# Find the test enables of clock gates that these views time and sign-off holds at a constant
# The stand-alone files hold a port's loads short of such enables (handoff_scan_enable.tcl), so a port without a
# constant whose other loads all hold 1 marks them. Paths into them are reported and then left out of the worst
# slacks below, which sign-off cannot time.
source [file join [file dirname [info script]] handoff_scan_enable.tcl]
set extra {}
foreach port [all_inputs] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  set free {}
  set held 0
  set other 0
  foreach pin [tree_loads $port] {
    if {[is_free_test_enable $pin]} {
      lappend free $pin
    } elseif {[sta::pin_case_logic_value $pin] eq "1"} {
      incr held
    } else {
      incr other
    }
  }
  if {[llength $free] && $held && !$other} {
    foreach pin $free {
      lappend extra $pin
      set slacks [lmap side {max min} {
        set slack [get_property $pin slack_$side]
        expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}
      }]
      puts "view parasitics: $corner $mode: extra path [get_full_name $port] to [get_full_name $pin], setup slack\
        [lindex $slacks 0], hold slack [lindex $slacks 1]"
    }
  }
}
puts "view parasitics: $corner $mode: [llength $extra] extra endpoints"
if {[llength $extra]} {
  lassign $free_test_enables pattern enable clock
  set_disable_timing -from $clock -to $enable [get_cells -of_objects $extra]
}

# Report the endpoint counts and the worst setup and hold slack
set channel [open $::env(FLOW_SLACKS) w]
puts $channel "check\tslack"
puts $channel "unconstrained\t$unconstrained"
puts $channel "extra\t[llength $extra]"
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack]} {
    error "view parasitics: no worst $check slack, the timer gave '$slack'"
  }
  puts $channel "$check\t$slack"
  puts "view parasitics: $corner $mode worst $check slack $slack"
}
close $channel
