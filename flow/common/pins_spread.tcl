# Pins spread along the edges of a new outline

# Read the signal pins and the die of the earlier layout
set order_def [open $::env(FLOW_PIN_ORDER_DEF)]
set order_lines [split [read $order_def] \n]
close $order_def
set in_pins 0
set order_pins {}
foreach line $order_lines {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> old_width old_height]} {
    continue
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s+- (\S+) \+ NET \S+(.*)$} $line -> pin_name pin_rest]} {
    set pin_special [string match "*+ SPECIAL*" $pin_rest]
    set pin_boxes {}
  } elseif {$in_pins && [regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    lappend pin_boxes [list $layer $x1 $y1 $x2 $y2]
  } elseif {$in_pins && [regexp {^\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> status x y orient]} {
    if {!$pin_special} {
      if {[llength $pin_boxes] != 1 || $orient ne "N"} {
        error "pins: $pin_name in $::env(FLOW_PIN_ORDER_DEF) is not one box placed N"
      }
      lappend order_pins [list $pin_name $x $y [lindex $pin_boxes 0]]
    }
  }
}
if {![info exists old_width]} {
  error "pins: $::env(FLOW_PIN_ORDER_DEF) has no die area from the origin"
}

# Sort each pin onto its edge of the earlier die
set die [$block getDieArea]
set new_width [$die dx]
set new_height [$die dy]
set edges [dict create west {} east {} south {} north {}]
foreach pin $order_pins {
  lassign $pin pin_name x y box
  lassign $box layer x1 y1 x2 y2
  if {$x + $x1 == 0} {
    dict lappend edges west [list $y $pin_name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  } elseif {$x + $x2 == $old_width} {
    dict lappend edges east [list $y $pin_name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  } elseif {$y + $y1 == 0} {
    dict lappend edges south [list $x $pin_name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  } elseif {$y + $y2 == $old_height} {
    dict lappend edges north [list $x $pin_name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  } else {
    error "pins: $pin_name in $::env(FLOW_PIN_ORDER_DEF) lies on no edge"
  }
}

# Place each pin at its share of the edge between the corner keep-outs
# The earlier position is scaled from the keep-out at the start of the edge, so the order, the gaps in proportion and a pin
# at the middle of an edge stay. The placer rounds each position to a track of the pin's layer.
set keepout [expr {round($pin_corner_keepout * $dbu)}]
foreach edge {west east south north} {
  if {$edge in {west east}} {
    set scale [expr {($new_height - 2.0 * $keepout) / ($old_height - 2.0 * $keepout)}]
  } else {
    set scale [expr {($new_width - 2.0 * $keepout) / ($old_width - 2.0 * $keepout)}]
  }
  foreach pin [lsort -integer -index 0 [dict get $edges $edge]] {
    lassign $pin along pin_name layer box_width box_height
    set position [expr {($keepout + ($along - $keepout) * $scale) / double($dbu)}]
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list [expr {$new_width / double($dbu)}] $position]}
      south {set location [list $position 0]}
      north {set location [list $position [expr {$new_height / double($dbu)}]]}
    }
    place_pin -pin_name $pin_name -layer $layer -location $location \
      -pin_size [list [expr {$box_width / double($dbu)}] [expr {$box_height / double($dbu)}]] -force_to_die_boundary
  }
}

# Check the edges and the order of the placed pins
foreach edge {west east south north} {
  set expected [lmap pin [lsort -integer -index 0 [dict get $edges $edge]] {lindex $pin 1}]
  set placed {}
  foreach pin_name $expected {
    set box [[$block findBTerm $pin_name] getBBox]
    switch $edge {
      west {set ok [expr {[$box xMin] == 0}]; set along [$box yMin]}
      east {set ok [expr {[$box xMax] == $new_width}]; set along [$box yMin]}
      south {set ok [expr {[$box yMin] == 0}]; set along [$box xMin]}
      north {set ok [expr {[$box yMax] == $new_height}]; set along [$box xMin]}
    }
    if {!$ok} {
      error "pins: $pin_name left the $edge edge"
    }
    lappend placed [list $along $pin_name]
  }
  set order [lmap pin [lsort -integer -index 0 $placed] {lindex $pin 1}]
  if {$order ne $expected || [llength [lsort -unique -index 0 $placed]] != [llength $placed]} {
    error "pins: the $edge pins are out of the order of $::env(FLOW_PIN_ORDER_DEF)"
  }
  puts "pins: [llength $expected] $edge pins in the order of $::env(FLOW_PIN_ORDER_DEF)"
}

# Stop on a port that the earlier layout had no pin for
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "pins: port [$bterm getName] has no pin in $::env(FLOW_PIN_ORDER_DEF)"
  }
}
set clock_box [[$block findBTerm core_clk] getBBox]
puts [format "pins: core_clk at x = %.3f um on the south edge of %.3f um" \
  [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}] [expr {$new_width / double($dbu)}]]
