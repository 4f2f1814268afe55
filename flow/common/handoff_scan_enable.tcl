# Scan enable of the stand-alone files

# Clock gate cells whose test enable the stand-alone files leave free, by kit
# ASAP7's ICGx1 carries the rising edge of GCLK on an arc without a condition, beside two fall arcs with conditions.
# OpenSTA takes the arc without a condition for the default one and disables it once SE is held at 1, so the
# registers behind the gate lose their clock in the shift mode. The constant is therefore placed on the other loads
# of the scan enable, short of the gates, which keeps the mode and the clocks of every register.
set free_test_enables [dict get {
  asap7 {{^ICGx[0-9]+[a-z]*_ASAP7_75t_[RLS]+$} SE CLK}
  ihp {}
} $::env(FLOW_KIT)]

# Find the loads of a port through its buffer tree
proc tree_loads {port} {
  set loads {}
  set nets [get_nets [get_full_name $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

# Tell a clock gate's free test enable from the other loads
proc is_free_test_enable {pin} {
  lassign $::free_test_enables pattern name
  expr {$pattern ne "" && [get_property $pin lib_pin_name] eq $name
    && [regexp $pattern [get_property [get_cells -of_objects $pin] ref_name]]}
}

# Split the loads of a port held at 1 into those that take the constant and the free test enables
# A port that reaches no free test enable keeps its constant, and so does every value other than 1.
proc held_loads {value objects} {
  if {$value ne "1" || [llength $objects] != 1 || [sta::object_type $objects] ne "Port"} {
    return {}
  }
  set held {}
  set free {}
  foreach pin [tree_loads $objects] {
    if {[is_free_test_enable $pin]} {
      lappend free $pin
    } else {
      lappend held $pin
    }
  }
  if {![llength $free]} {
    return {}
  }
  list $held $free
}

# Place a constant on a port's loads, short of the free test enables, as the stand-alone files do
proc hold_port_loads {} {
  rename ::set_case_analysis ::set_case_analysis_at
  proc ::set_case_analysis {value objects} {
    set split [held_loads $value $objects]
    if {![llength $split]} {
      return [set_case_analysis_at $value $objects]
    }
    lassign $split held free
    puts "scan enable: [get_full_name $objects] at $value on [llength $held] loads, [llength $free] test enables of clock gates left free"
    set_case_analysis_at $value $held
  }
}
