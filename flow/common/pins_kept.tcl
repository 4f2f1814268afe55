# Pins kept from an earlier layout

# Read the signal pins of that layout's DEF
# Each pin keeps its layer, its box around the placement point and its placement status, so the abstracts agree.
set pin_def [open $::env(FLOW_PIN_DEF)]
set pin_lines [split [read $pin_def] \n]
close $pin_def
set in_pins 0
set kept_pins {}
foreach line $pin_lines {
  if {[regexp {^PINS } $line]} {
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
      if {$orient ne "N"} {
        error "pins: $pin_name in $::env(FLOW_PIN_DEF) is placed $orient, and only N is read"
      }
      lappend kept_pins [list $pin_name $status $x $y $pin_boxes]
    }
  }
}

# Make each pin as the layout had it
# The DEF of the same kit has the same database units, so the boxes are copied without rounding.
set tech [ord::get_db_tech]
foreach pin $kept_pins {
  lassign $pin pin_name status x y pin_boxes
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} {
    error "pins: $pin_name of $::env(FLOW_PIN_DEF) is no port of the netlist"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $pin_boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
  # The database calls the DEF status FIXED by the name FIRM
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
}

# Stop on a port that the layout had no pin for
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "pins: port [$bterm getName] has no pin in $::env(FLOW_PIN_DEF)"
  }
}
puts "pins: [llength $kept_pins] pins kept from $::env(FLOW_PIN_DEF)"
