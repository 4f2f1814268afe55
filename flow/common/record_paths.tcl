# Worst paths and exception reach

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(RECORD_MODE)
set output $::env(RECORD_OUTPUT)
set digits $::env(RECORD_DIGITS)
file mkdir $output
puts "record: $mode mode, $::env(FLOW_CORNER) corner, parasitics $::env(RECORD_SPEF)"

# Read the parasitics ahead of the constraints
# The constraints take the mean clock arrival at the registers when they are read, and that arrival needs the extracted wires.
read_spef $::env(RECORD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RECORD_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
write_sdc -no_timestamp $output/effective.sdc

# Register groups of the crossings
# Each exception must reach only the registers of its own crossing, keyed by the points that it names.
set crossings {
  {core reset} {from {{port core_rst_n}}} {u_core_reset_sync.first}
  {commit request and snapshot} {from {{clock hclk}} to {{clock core_clk}}}
    {u_cfg_cdc.u_request_sync.first u_cfg_cdc.pending_enable u_cfg_cdc.pending_last_index u_cfg_cdc.pending_gate
     u_cfg_cdc.pending_poly u_cfg_cdc.pending_seed u_cfg_cdc.pending_delay u_cfg_cdc.pending_outer}
  {acknowledge} {from {{clock core_clk}} to {{clock hclk}}} {u_cfg_cdc.u_acknowledge_sync.first}
}
set crossing_groups {}
foreach {name points groups} $crossings {
  lappend crossing_groups {*}$groups
}

# Strip the pin, the cell tag and the bit index from an endpoint
proc register_group {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  regsub {/[^/]*$} $name {} name
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Name the objects of one exception point by kind
proc object_names {objects} {
  set names {}
  foreach object $objects {
    lappend names "[string tolower [sta::object_type $object]] [get_full_name $object]"
  }
  return [lsort $names]
}

# Collect the exceptions as the timer holds them
set exceptions {}
set channel [open $output/effective.sdc]
set statement ""
foreach line [split [read $channel] \n] {
  append statement [string trimright $line \\] " "
  if {[string index $line end] eq "\\" || ![info complete $statement]} {
    continue
  }
  set command ""
  regexp {^\s*(\S+)} $statement -> command
  if {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
    set arguments [uplevel #0 "list [string range [string trim $statement] [string length $command] end]"]
    lappend exceptions [list $command $arguments [string trim [regsub -all {\s+} $statement " "]]]
  }
  set statement ""
}
close $channel
puts "record: [llength $exceptions] exceptions in $::env(RECORD_SDC)"

# Write the worst path of one search twice, as the reader sees it and with the wire delay at each input pin
proc write_path {name side points} {
  set ends [find_timing_paths -path_delay $side {*}$points -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "record: no $side path for $name"
    return
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set finish [$end pin]
  set span [list -from $start -to $finish]
  report_checks -path_delay $side {*}$span -format full_clock -digits $::digits > $::output/$name.rpt
  report_checks -path_delay $side {*}$span -format full_clock -fields {input_pin fanout} -digits $::digits \
    > $::output/${name}_pins.rpt
  puts $::figures [join [list path $name $side [expr {[$end slack] * 1e9}] [get_full_name $start] [get_full_name $finish]] \t]
  puts "record: $name [format %.6f [expr {[$end slack] * 1e9}]] ns, [get_full_name $start] to [get_full_name $finish]"
}

# Record the worst slack on each side
set figures [open $output/figures.tsv w]
foreach side {max min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  puts $figures [join [list worst $side $worst] \t]
  puts "record: worst $side slack [format %.6f $worst] ns"
}

# Write the worst setup and hold paths
write_path setup max {}
write_path hold min {}

# Find what each exception reaches
set reach [open $output/exceptions.tsv w]
set outside_count 0
set index 0
foreach exception $exceptions {
  lassign $exception command arguments text
  incr index
  set label [expr {[string length $text] > 100 ? "[string range $text 0 96]..." : $text}]
  set points {}
  set key {}
  set sides {max min}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -- $word {
      -from - -to - -through {
        incr at
        lappend points $word [lindex $arguments $at]
        lappend key [string range $word 1 end] {*}[object_names [lindex $arguments $at]]
      }
      -setup {
        set sides max
      }
      -hold {
        set sides min
      }
    }
  }
  if {$command eq "set_max_delay"} {
    set sides max
  } elseif {$command eq "set_min_delay"} {
    set sides min
  }

  # Name the crossing that the exception states
  set crossing ""
  set allowed $crossing_groups
  foreach {name crossing_points groups} $crossings {
    set expected {}
    foreach {word names} $crossing_points {
      lappend expected $word {*}[lsort $names]
    }
    if {$expected eq $key} {
      set crossing $name
      set allowed $groups
    }
  }
  if {$crossing eq ""} {
    puts "record: FAIL exception $index ($label) names no crossing of the specification"
    incr outside_count
  }

  foreach side $sides {
    # Count the endpoints, with a false path lifted for the search and set again after it
    if {$command eq "set_false_path"} {
      set flag [expr {$side eq "max" ? "-setup" : "-hold"}]
      unset_path_exceptions $flag {*}$points
      set ends [find_timing_paths -path_delay $side {*}$points -group_path_count 10000000 -endpoint_path_count 1]
      set_false_path $flag {*}$points
    } else {
      set ends {}
      foreach end [find_timing_paths -path_delay $side {*}$points -group_path_count 10000000 -endpoint_path_count 1] {
        if {$command ne "set_max_delay" && $command ne "set_min_delay" || [$end is_path_delay]} {
          lappend ends $end
        }
      }
    }

    # Group the endpoints and their worst startpoints by register
    set endpoint_groups {}
    set start_groups {}
    foreach end $ends {
      dict incr endpoint_groups [register_group [$end pin]]
      dict incr start_groups [register_group [get_property $end startpoint]]
    }
    puts $reach [join [list exception $index $command $side [llength $ends] $crossing $text] \t]
    puts "record: exception $index ($label) covers [llength $ends] endpoints on the $side side"
    foreach group [lsort [dict keys $endpoint_groups]] {
      set inside [expr {$group in $allowed}]
      puts $reach [join [list endpoint $index $side $group [dict get $endpoint_groups $group] $inside] \t]
      if {!$inside} {
        puts "record: FAIL exception $index ($label) covers $group, [dict get $endpoint_groups $group] endpoints outside the crossings"
        incr outside_count
      }
    }
    foreach group [lsort [dict keys $start_groups]] {
      puts $reach [join [list start $index $side $group [dict get $start_groups $group]] \t]
    }
  }

  # Write the worst path under each delay bound
  if {$command eq "set_max_delay"} {
    write_path delay_$index max $points
  }
}
close $reach
close $figures

if {$outside_count > 0} {
  puts "record: FAIL $outside_count exception reaches lie outside the crossings of the specification"
  exit 1
}
puts "record: PASS every exception covers only the crossings of the specification"
