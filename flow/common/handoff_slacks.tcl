# Slacks of one mode at one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
set constraints $::env(FLOW_SDC)
set table $::env(FLOW_SLACKS)

# Read the parasitics, then the constraints
# The committed constraints count the port budgets from the clock tree only when they are told that it is built. The
# stand-alone file must not need that, so the flag is set for the committed files alone.
read_spef $::env(FLOW_SPEF)
if {$::env(FLOW_CONSTRAINTS) eq "committed"} {
  set ::clock_tree_built 1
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
  with_output_to_variable text {report_worst_slack -$side -digits 6}
  if {![regexp {worst slack \S+ (\S+)} $text -> slack]} {
    error "handoff: no worst $check slack in '$text'"
  }
  puts $channel "$check\tworst\t[slack_text $slack]"
  set plain($check) $slack
  puts "handoff: $corner worst $check slack $slack"
}

# Find the worst slack of every data port
# Outputs are listed without the credit of the clock path that their register shares with the reference register,
# so that a file timed at a corner whose reference register differs is compared on the port budgets alone.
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
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {check side} {setup max hold min} {
    set slack INF
    foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 8 -endpoint_path_count 8] {
      set credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
      set slack [expr {min($slack, [get_property $end slack] - $credit)}]
    }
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
