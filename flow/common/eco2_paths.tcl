# Timing of the paths through the ECO's spares at one corner

source [file join [file dirname [info script]] setup.tcl]
set reports $::env(FLOW_REPORTS)
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1

# Read the parasitics before the constraints
read_spef $::env(FLOW_SPEF)

# Collect the output pins of the spares in use
set pins {}
set channel [open $::env(FLOW_SPARES)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set name [lindex [split $line \t] 2]
  if {[$block findInst $name] eq "NULL"} {
    puts "eco2 paths: FAIL the spare $name is not in the layout"
    exit 1
  }
  lappend pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
close $channel
set pins [lsort -unique $pins]
puts "eco2 paths: [llength $pins] spare outputs"

# Report the worst setup and hold path through every spare in both modes
foreach mode {func shift} sdc [list $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach check {max min} label {setup hold} {
    set worst ""
    foreach pin $pins {
      foreach path [find_timing_paths -through $pin -path_delay $check -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst eq ""} {
      puts "eco2 paths: $corner $mode $label no path through the spares"
      continue
    }
    lassign $worst slack from to
    puts "eco2 paths: $corner $mode $label worst slack [format %.1f $slack] ps from $from to $to"
    if {$slack < 0 && (($label eq "setup" && $corner eq "slow") || ($label eq "hold" && $corner eq "fast"))} {
      puts "eco2 paths: FAIL $label is missed through the spares at the $corner corner"
    }
  }
  report_checks -through $pins -path_delay min_max -format full_clock -digits 4 > $reports/eco2_${mode}_${corner}.rpt
}
