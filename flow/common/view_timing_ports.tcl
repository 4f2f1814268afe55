# Port timing of one session

proc view_number {value} {
  if {[string is double -strict $value] && ![string match -nocase *inf* $value]} {
    return [format %.6f $value]
  }
  return none
}

# Take the worst of a list, skipping the sides that have no path
proc view_worst {pick values} {
  set numbers {}
  foreach value $values {
    if {[string is double -strict $value] && ![string match -nocase *inf* $value]} {
      lappend numbers $value
    }
  }
  if {$numbers eq {}} {
    return none
  }
  return [format %.6f [tcl::mathfunc::$pick {*}$numbers]]
}

# Largest slew at the loads of a port's net, or at the port itself for an output
proc view_pin_slew {port} {
  set pins [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[get_property $port direction] eq "output" || $pins eq {}} {
    set pins $port
  }
  set slews {}
  foreach pin $pins {
    lappend slews [get_property $pin slew_max]
  }
  view_worst max $slews
}

# Write one row per port and quantity
# Inputs give their worst setup and hold slack and outputs their latest and earliest arrival, with the slacks beside
# them. Inputs and clock ports also give the slew at their loads, and outputs their slew and load.
proc view_port_rows {channel side} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      puts $channel "$side\t$name\tclock\tslew\t[view_pin_slew $port]"
      continue
    }
    puts $channel "$side\t$name\tinput\tsetup\t[view_number [get_property $port slack_max]]"
    puts $channel "$side\t$name\tinput\thold\t[view_number [get_property $port slack_min]]"
    puts $channel "$side\t$name\tinput\tslew\t[view_pin_slew $port]"
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set late [view_worst max [list [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]]
    set early [view_worst min [list [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]]
    puts $channel "$side\t$name\toutput\tlate\t$late"
    puts $channel "$side\t$name\toutput\tearly\t$early"
    puts $channel "$side\t$name\toutput\tsetup\t[view_number [get_property $port slack_max]]"
    puts $channel "$side\t$name\toutput\thold\t[view_number [get_property $port slack_min]]"
    puts $channel "$side\t$name\toutput\tslew\t[view_pin_slew $port]"
    puts $channel "$side\t$name\toutput\tload\t[view_number [get_property [get_nets -of_objects $port] capacitance]]"
  }
}
