# Spare cell list

read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Read the spares that a metal-only ECO took, with the patch node that each serves
set uses {}
if {[info exists ::env(FLOW_SPARE_USES)]} {
  set channel [open $::env(FLOW_SPARE_USES)]
  foreach line [split [read $channel] \n] {
    lassign [split $line \t] node function spare
    if {$line ne "" && [string index $line 0] ne "#" && [string match spare_* $spare]} {
      dict set uses $spare $node
    }
  }
  close $channel
  puts "spare list: [dict size $uses] spares taken by the ECO"
}

# Find the spare cells by their group
set spares {}
foreach inst [$block getInsts] {
  set group [odb::dbStringProperty_find $inst spare_group]
  if {$group ne "NULL"} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  puts "spare list: FAIL the database holds no spare cells"
  exit 1
}

# Follow a clock pin up to its port, through buffers and clock gates
# Returns the port and the clock gates passed, nearest first.
proc clock_path {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [$candidate getSigType] eq "CLOCK"} {
        set next $candidate
        lappend gates [string map {\\ {}} [$driver getName]]
      }
    }
    if {$next eq "NULL"} {
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set next $candidate
        }
      }
    }
    set net [$next getNet]
  }
  return [list "" $gates]
}

# Check each spare cell against its place and cell at the floorplan, and its ties
set rows {}
set group_boxes {}
set summary {}
foreach inst $spares {
  set name [$inst getName]
  set use [expr {[dict exists $uses $name] ? [dict get $uses $name] : "free"}]
  set group [[odb::dbStringProperty_find $inst spare_group] getValue]
  set region [[odb::dbStringProperty_find $inst spare_region] getValue]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {$master ne [[odb::dbStringProperty_find $inst spare_master] getValue]} {
    lappend faults "$name is a $master, placed as a [[odb::dbStringProperty_find $inst spare_master] getValue]"
  }
  if {$x != [[odb::dbIntProperty_find $inst spare_x] getValue] || $y != [[odb::dbIntProperty_find $inst spare_y] getValue]} {
    lappend faults "$name has moved"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is no longer fixed"
  }
  set box [$inst getBBox]
  if {[dict exists $group_boxes $group]} {
    lassign [dict get $group_boxes $group] x_min y_min x_max y_max
    dict set group_boxes $group [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
      [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
  } else {
    dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict incr summary "$region cells"
  dict set summary "$region area" [expr {([dict exists $summary "$region area"] ? [dict get $summary "$region area"] : 0.0)
    + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / ($dbu * $dbu)}]

  # Read the clock of a flop, and check that every other input still hangs on a tie of the group
  set root -
  set leaf -
  set gate -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getSigType] eq "CLOCK"} {
      lassign [clock_path $iterm] root gates
      set leaf [expr {$net eq "NULL" ? "" : [$net getName]}]
      set gate [expr {[llength $gates] > 0 ? [lindex $gates end] : "-"}]
      if {$root eq ""} {
        lappend faults "$name has no clock from a port"
      }
      dict incr summary "$region flops $root $gate"
    } elseif {$use eq "free" && $pin ni {SE SI} && ($net eq "NULL" || ![string match "spare_${group}_*" [$net getName]])} {
      lappend faults "$name pin $pin is not on a tie of its group"
    }
  }
  lappend rows [list [string map {\\ {}} $name] $master [format %.3f [expr {$x / double($dbu)}]] \
    [format %.3f [expr {$y / double($dbu)}]] $root $leaf $gate $group $region $use]
}

# Measure the distance from every placed cell to the nearest group
set centers [lmap {group box} $group_boxes {
  lassign $box x_min y_min x_max y_max
  list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]
}]
set farthest 0.0
set farthest_cell ""
set beyond 0
set measured 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED} || [odb::dbStringProperty_find $inst spare_group] ne "NULL"
      || [regexp {FILLER|DECAP|TAPCELL} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach center $centers {
    set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
  }
  set nearest [expr {$nearest / $dbu}]
  incr measured
  if {$nearest > 15.0} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
puts [format "spare list: %d placed cells, the farthest %.2f um from a group (%s), %d beyond 15 um" \
  $measured $farthest $farthest_cell $beyond]

# Report the groups, cells, area and flops of each region
set groups_by_region {}
foreach row $rows {
  dict set groups_by_region [lindex $row 8] [lindex $row 7] 1
}
dict for {region groups} $groups_by_region {
  puts [format "spare list: %-12s %2d groups, %3d cells, %6.2f um2" $region [dict size $groups] \
    [dict get $summary "$region cells"] [dict get $summary "$region area"]]
}
dict for {key count} $summary {
  if {[lindex $key 1] eq "flops"} {
    puts "spare list: [lindex $key 0] has $count flops on [lindex $key 2] through [lindex $key 3]"
  }
}

# Write the list
set channel [open $::env(FLOW_SPARE_LIST) w]
puts $channel "# Spare cells of the signed-off layout, written by flow/common/spare_list.tcl. Places are the lower left corners in um."
puts $channel [join {name cell x y clock_root clock_leaf clock_gate group region use} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [join $row \t]
}
close $channel
puts "spare list: [llength $rows] spare cells in [dict size $group_boxes] groups written to $::env(FLOW_SPARE_LIST)"

# Check that every spare that the ECO took is a spare of this layout
dict for {spare node} $uses {
  if {[lsearch -exact [lmap row $rows {lindex $row 0}] $spare] < 0} {
    lappend faults "$spare, taken by the ECO for $node, is not a spare cell of the layout"
  }
}

# Fail on any spare cell that a step changed
foreach fault $faults {
  puts "spare list: $fault"
}
if {[llength $faults] > 0} {
  puts "spare list: FAIL [llength $faults] faults"
  exit 1
}
puts "spare list: PASS every spare cell is where and what the floorplan made it"
