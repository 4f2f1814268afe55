# Constraint recorder

set ::lines {}
set ::emitted {}
set ::file_lines {}
set ::latency_noted {}

# Leave out files outside the constraints folder
rename source source_file
proc source {file} {
  if {[file dirname [file normalize $file]] ne $::constraints_dir} {
    return
  }
  uplevel 1 [list source_file $file]
}

# Stop at a command that has no rule here
proc unknown {args} {
  error "handoff: no rule for the constraint command [lindex $args 0]"
}

# Keep object queries as text
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  proc $query {args} [format {return "\[%s [list {*}$args]\]"} $query]
}
foreach query {all_inputs all_outputs all_clocks all_registers} {
  proc $query {args} [format {return "\[%s[expr {[llength $args] ? " $args" : ""}]\]"} $query]
}

# Read each file once
proc text_lines {file} {
  if {![dict exists $::file_lines $file]} {
    set channel [open $file]
    dict set ::file_lines $file [split [read $channel] \n]
    close $channel
  }
  dict get $::file_lines $file
}

# Copy the comments of the paragraph above a command, each once
proc copy_comments {file line} {
  set text [text_lines $file]
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $text $first-1]] ne ""} {
    incr first -1
  }
  if {![dict exists $::emitted $file,$first]} {
    lappend ::lines ""
  }
  for {set index $first} {$index < $line - 1} {incr index} {
    set entry [lindex $text $index]
    if {[string index [string trim $entry] 0] eq "#" && ![dict exists $::emitted $file,$index]} {
      lappend ::lines [string trim $entry]
      dict set ::emitted $file,$index 1
    }
  }
  dict set ::emitted $file,$first 1
}

# Write numbers with six decimals at most
proc format_argument {value} {
  if {[string index $value 0] eq "\[" && [string index $value end] eq "\]"} {
    return $value
  }
  if {[string is integer -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    set number [string trimright [format %.6f $value] 0]
    return [expr {[string index $number end] eq "." ? "${number}0" : $number}]
  }
  return [list $value]
}

# Write one constraint below the comments of its paragraph
proc emit {command arguments} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file dirname [dict get $frame file]] eq $::constraints_dir} {
      copy_comments [dict get $frame file] [dict get $frame line]
      break
    }
  }
  lappend ::lines [join [concat $command [lmap value $arguments {format_argument $value}]]]
}

# Record plain constraints
# The committed files run in an interpreter of their own, where each constraint is written out with its arguments
# evaluated, so variables, shares and sums become numbers and object queries stay as text.
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_timing_derate set_case_analysis set_driving_cell set_input_transition set_load set_max_transition
    set_max_capacitance set_max_fanout set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_disable_timing set_propagated_clock set_units} {
  proc $command {args} "emit $command \$args"
}

# Write a held port's constant on its loads where the timer would stop a clock at a gate's test enable
proc set_case_analysis {value objects} {
  set split [case_loads $value $objects]
  if {![llength $split]} {
    emit set_case_analysis [list $value $objects]
    return
  }
  lassign $split port held free
  emit set_case_analysis [list $value "\[get_pins \{\n  [join $held "\n  "]\n\}\]"]
  set line [lindex $::lines end]
  set ::lines [lrange $::lines 0 end-1]
  comment "The constant of $port is placed on its [llength $held] loads and not on the test enables of the\
    [llength $free] clock gates. With a gate's test enable held at 1, the timer disables the cell's arc that carries\
    the rising clock edge, and the registers behind the gate would lose their clock."
  lappend ::lines $line
}

# Wrap a comment at 120 characters
proc comment {text} {
  set line "#"
  foreach word [split [regsub -all {\s+} $text " "]] {
    if {[string length "$line $word"] > 120} {
      lappend ::lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend ::lines $line
}

# Note the reference register of a clock, once, where the latency is first asked for
proc at_mean_arrival {clock} {
  lassign [clock_arrival $clock] reference early late mean
  if {$clock ni $::latency_noted} {
    if {![llength $::latency_noted]} {
      lappend ::lines "" "# Propagate the clocks through the built trees" "set_propagated_clock \[all_clocks\]"
    }
    lappend ::latency_noted $clock
    lappend ::lines "" "# Latency term of $clock"
    comment "The $clock port delays count from the clock pin of $reference, the register nearest the mean arrival\
      of [format %.4f $mean] at the $::corner corner (early [format %.4f $early], late [format %.4f $late]), as the\
      committed constraints chose it on this layout. The timer takes that pin's arrival, so the port paths keep the\
      credit of the clock path that they share with it."
  }
  return [list -clock $clock -reference_pin $reference]
}

# Resolve the latency term of port delays
proc port_delay {command arguments} {
  set clock ""
  set reference ""
  set side ""
  set kept {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set value [lindex $arguments $index]
    switch -- $value {
      -clock {
        set clock [lindex $arguments [incr index]]
        lappend kept -clock $clock
      }
      -reference_pin {
        set reference [lindex $arguments [incr index]]
      }
      -max - -min {
        set side $value
        lappend kept $value
      }
      default {
        if {[string index $value 0] eq "-" && ![string is double -strict $value]} {
          lappend kept $value
        } else {
          lappend positional $value
        }
      }
    }
  }
  lassign $positional delay objects
  if {$reference ne ""} {
    if {$side eq ""} {
      error "handoff: $command with a reference pin needs -max or -min"
    }
    lassign [clock_arrival $clock] name
    if {$reference ne $name} {
      error "handoff: $command counts from $reference, which is not the reference register of $clock"
    }
    lappend kept -reference_pin "\[get_pins [list $name]\]"
  }
  emit $command [concat $kept [list $delay $objects]]
}
proc set_input_delay {args} {
  port_delay set_input_delay $args
}
proc set_output_delay {args} {
  port_delay set_output_delay $args
}
