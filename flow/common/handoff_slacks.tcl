# Slacks of one mode at one corner

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/$::env(FLOW_KIT)/settings.tcl
set corner $::env(FLOW_CORNER)
set constraints $::env(FLOW_SDC)
set table $::env(FLOW_SLACKS)

# Read the signed-off netlist with the kit's libraries of the corner, in the timer that sign-off runs
foreach library [set ${corner}_libraries] {
  read_liberty $library
}
read_verilog $::env(FLOW_NETLIST)
link_design pmcw_top

# Read the parasitics, then the constraints
# The committed constraints count the port budgets from the clock tree only when they are told that it is built. The
# stand-alone file must not need that, so the flag is set for the committed files alone.
# A held scan enable of the committed files is placed short of the clock gates, as the stand-alone files place it.
read_spef $::env(FLOW_SPEF)
if {$::env(FLOW_CONSTRAINTS) eq "committed"} {
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] handoff_scan_enable.tcl]
  hold_port_loads
}
read_sdc $constraints
set_propagated_clock [all_clocks]

proc slack_text {slack} {
  expr {[string is double -strict $slack] && ![string match -nocase *inf* $slack] ? [format %.6f $slack] : $slack}
}

# Find the worst setup and hold slack
set channel [open $table w]
puts $channel "check\tobject\tslack"
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack]} {
    error "handoff: no worst $check slack, the timer gave '$slack'"
  }
  puts $channel "$check\tworst\t[slack_text $slack]"
  set plain($check) $slack
  puts "handoff: $corner worst $check slack $slack"
}

# Find the worst slack of every data port
# Outputs are listed without the credit of the clock path that their register shares with the reference register,
# so that a file timed at a corner whose reference register differs is compared on the port budgets alone. The timer
# then gives no credit at all, which is why the worst slacks above are taken first.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    foreach {check side} {setup max hold min} {
      set slack [get_property $port slack_$side]
      set plain($check) [expr {min($plain($check), $slack)}]
      puts $channel "$check\t$name\t[slack_text $slack]"
    }
  }
}
set sta_crpr_enabled 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {check side} {setup max hold min} {
    set slack [get_property $port slack_$side]
    set plain($check) [expr {min($plain($check), $slack)}]
    puts $channel "$check\t$name\t[slack_text $slack]"
  }
}

# Find the worst slack without the credit
foreach check {setup hold} {
  puts $channel "$check\tworst_plain\t[slack_text $plain($check)]"
}
close $channel
puts "handoff: wrote $table"
