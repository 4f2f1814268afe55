# Clock-to-output tables from the timer

# The model writer keeps part of its index points in each clock-to-output table and moves the whole table by the
# worst interpolation error at the points it dropped, up for late arcs and down for early ones, so the model stands
# off the timer at every point. Write these tables again on every index point that the writer uses for the clock,
# each value from the timer with the derates unset, as the writer takes them. The derate scaling follows.

proc retime_numbers {text} {
  regsub -all {[\\"\s]} $text {} text
  split $text ,
}

# Read the written model
set channel [open $model]
set lines [split [read $channel] \n]
close $channel

# Read the templates
set templates {}
set template {}
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    dict set templates $template {}
  } elseif {$template ne {} && [regexp {^\s*(variable_\d)\s*:\s*(\w+)\s*;} $line -> key value]} {
    dict set templates $template $key $value
  } elseif {$template ne {} && [regexp {^\s*(index_\d)\("([^"]*)"\)} $line -> key value]} {
    dict set templates $template $key [retime_numbers $value]
  } elseif {$template ne {} && [regexp {^\s*\}} $line]} {
    set template {}
  }
}

# Find the clock-to-output arcs and the index points of each clock
# The slews of a clock are those of its clock-to-output tables and of the checks on it. The loads of a port are those
# of its own tables, the first being the capacitance of the port net.
set arcs {}
set clock_slews {}
set port_loads {}
set pin {}
set related {}
set kind {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related {}
    set kind {}
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind
  if {![regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> group template] || ![dict exists $templates $template]} {
    continue
  }
  set axes [dict get $templates $template]
  foreach variable {variable_1 variable_2} index {index_1 index_2} {
    if {![dict exists $axes $variable]} {
      continue
    }
    set values [dict get $axes $index]
    switch [dict get $axes $variable] {
      related_pin_transition {
        if {$kind in {setup_rising hold_rising setup_falling hold_falling}} {
          dict lappend clock_slews $related {*}$values
        }
      }
      input_net_transition {
        if {$kind in {rising_edge falling_edge}} {
          dict lappend clock_slews $related {*}$values
        }
      }
      total_output_net_capacitance {
        if {$kind in {rising_edge falling_edge}} {
          dict lappend port_loads $pin {*}$values
          dict set arcs "$pin $related" 1
        }
      }
    }
  }
}
if {[dict size $arcs] == 0} {
  error "handoff: no clock-to-output table in $model"
}
dict for {clock values} $clock_slews {
  dict set clock_slews $clock [lsort -real -unique $values]
  set slews_of_clock($clock) [dict get $clock_slews $clock]
}
dict for {port values} $port_loads {
  set first [::tcl::mathfunc::min {*}$values]
  set loads [list $first]
  foreach value [lsort -real -unique $values] {
    if {$value > $first} {
      lappend loads $value
    }
  }
  dict set port_loads $port $loads
}

# Time every port of a clock at every index point
# Outputs load only their own drivers, so the ports of a clock step through their loads together.
unset_timing_derate
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_property $clock name] [get_full_name $source]
  }
}
dict for {clock port} $clock_ports {
  set_input_transition 0 [get_ports $port]
}
set times {}
set timed 0
dict for {clock slews} $clock_slews {
  if {![dict exists $clock_ports $clock]} {
    error "handoff: the model's clock pin $clock has no clock of the session"
  }
  set ports {}
  dict for {key -} $arcs {
    lassign $key port related
    if {$related eq $clock} {
      lappend ports $port
    }
  }
  puts "handoff: timing [llength $ports] ports of $clock at [llength $slews] slews"
  foreach slew $slews {
    set_input_transition $slew [get_ports [dict get $clock_ports $clock]]
    set most 0
    foreach port $ports {
      set most [expr {max($most, [llength [dict get $port_loads $port]])}]
    }
    for {set index 0} {$index < $most} {incr index} {
      set stepped {}
      foreach port $ports {
        set loads [dict get $port_loads $port]
        if {$index < [llength $loads]} {
          set_load [expr {[lindex $loads $index] - [lindex $loads 0]}] [get_ports $port]
          lappend stepped $port
        }
      }
      foreach port $stepped {
        with_output_to_variable report {report_arrival -digits 6 [get_ports $port]}
        foreach edge {^ v} edge_pattern {{\^} v} {
          set pattern "\\($clock $edge_pattern\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
          if {[regexp $pattern $report -> rise_early rise_late fall_early fall_late]} {
            foreach name {rise_early rise_late fall_early fall_late} {
              dict set times "$port $clock $edge $name $slew $index" [set $name]
            }
            incr timed
          }
        }
      }
    }
  }
  set_input_transition 0 [get_ports [dict get $clock_ports $clock]]
}
foreach port [dict keys $port_loads] {
  set_load 0 [get_ports $port]
}
puts "handoff: timed $timed port arrivals"

# Write the tables again
# Each port gets a template of its own, as the writer does, because the first load is the capacitance of its net.
set port_templates {}
set output {}
set pin {}
set group {}
set rewritten 0
set new_templates {}
set kind {}
set related {}
set early 0
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    lappend output $line
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related {}
    set kind {}
    set early 0
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind
  if {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  }
  if {$group ne {}} {
    if {[regexp {^\s*\}} $line]} {
      set group {}
      lappend output $line
    }
    continue
  }
  if {$kind in {rising_edge falling_edge} && [regexp {^(\s*)cell_(rise|fall)\((\w+)\)\s*\{} $line -> indent edge_name template]} {
    set clock_edge [expr {$kind eq "rising_edge" ? "^" : "v"}]
    set slews [dict get $clock_slews $related]
    set loads [dict get $port_loads $pin]
    set key "$related $pin"
    set load_indices {}
    for {set index 0} {$index < [llength $loads]} {incr index} {
      lappend load_indices $index
    }
    if {![dict exists $port_templates $key]} {
      set name retimed_[expr {[dict size $port_templates] + 1}]
      dict set port_templates $key $name
      lappend new_templates "  lu_table_template($name) \{" \
        "    variable_1 : input_net_transition;" \
        "    variable_2 : total_output_net_capacitance;" \
        "    index_1(\"[join $slews ,]\");" \
        "    index_2(\"[join $loads ,]\");" \
        "  \}"
    }
    set side [expr {$early ? "early" : "late"}]
    set rows {}
    foreach slew $slews {
      set row {}
      foreach index $load_indices {
        set time_key "$pin $related $clock_edge ${edge_name}_$side [lsearch -inline -real $slews_of_clock($related) $slew] $index"
        if {![dict exists $times $time_key]} {
          error "handoff: no arrival of $related $clock_edge at $pin for slew $slew and load [lindex $loads $index]"
        }
        lappend row [format %.6g [dict get $times $time_key]]
      }
      lappend rows "\"[join $row ,]\""
    }
    lappend output "${indent}cell_$edge_name\([dict get $port_templates $key]\) \{"
    lappend output " values([join $rows ",\\\n "]);"
    set group cell_$edge_name
    incr rewritten
    continue
  }
  lappend output $line
}

# Put the new templates behind the last one of the writer
set last [lsearch -all -regexp $output {^\s*lu_table_template\(}]
set position [lindex $last end]
while {![regexp {^\s*\}} [lindex $output $position]]} {
  incr position
}
set output [linsert $output [expr {$position + 1}] {*}$new_templates]
set channel [open $model w]
puts -nonewline $channel [join $output \n]
close $channel
puts "handoff: wrote $rewritten clock-to-output tables again from the timer, on [dict size $port_templates] templates"
