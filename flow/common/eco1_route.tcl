# Routing procedures of the release 1.1 ECO

# Keep signal vias off the cuts of the grid's via stacks
# The kit's deck asks more room between cuts that meet at a corner than the technology LEF does, as in the detailed
# route stage, so each grid cut on these layers is blocked again while the nets are routed.
proc add_grid_blockages {} {
  global tech block dbu grid_cut_corner_spacing
  set grid_blockages {}
  foreach {layer_name corner_spacing} $grid_cut_corner_spacing {
    set layer [$tech findLayer $layer_name]
    set corner_grow [expr {round($corner_spacing * $dbu) - [$layer getSpacing]}]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
            continue
          }
          lassign [$box getViaXY] x y
          foreach cut [[$box getBlockVia] getBoxes] {
            if {[$cut getTechLayer] eq $layer} {
              lappend grid_blockages [odb::dbObstruction_create $block $layer [expr {$x + [$cut xMin] - $corner_grow}] \
                [expr {$y + [$cut yMin] - $corner_grow}] [expr {$x + [$cut xMax] + $corner_grow}] [expr {$y + [$cut yMax] + $corner_grow}]]
            }
          }
        }
      }
    }
  }
  puts "eco: [llength $grid_blockages] blockages over grid cuts"
  return $grid_blockages
}


# Route in detail, and again without the wires of the nets that the router names
# The router can stop with DRT-1231 on nets that were not touched, when a pin beside them has no access point left.
proc route_changes {drc_report} {
  route_changes_once $drc_report
  if {[file size $drc_report] > 0} {
    puts "eco: FAIL the router left violations, listed in $drc_report"
    exit 1
  }
}

proc route_changes_once {drc_report} {
  set rounds 0
  while {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer $::bottom_route_layer \
    -top_routing_layer $::top_signal_layer} message]} {
    incr rounds
    if {![string match *DRT-1231* $message] || $rounds > 3} {
      puts "eco: FAIL detailed route stopped: $message"
      exit 1
    }
    set named 0
    foreach word [split $message " \t\n"] {
      set word [string trim $word {.,:;'"()}]
      set net [$::block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$::block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "eco: removing the wires of [$net getName] after DRT-1231"
        odb::dbWire_destroy [$net getWire]
        incr named
      }
    }
    if {$named == 0} {
      puts "eco: FAIL DRT-1231 names no net with wires: $message"
      exit 1
    }
  }
}

# Find the pin stubs that routed patches cross
# A stub is a horizontal pin shape on the stub layer that one upright bar of the same pin meets, and its free end is
# the part beyond the bar. It counts as crossed where wire shapes of the pin's own net on that layer, over the free
# end and away from the bar, reach both above and below it.
proc find_crossed_stubs {} {
  set stubs {}
  set nets {}
  set net_shapes {}
  foreach inst [$::block getInsts] {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }

      # Place the pin shapes
      set pin_stubs {}
      set pin_bars {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $::stub_layer} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          set placed [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          if {[$rect dx] > [$rect dy]} {
            lappend pin_stubs $placed
          } else {
            lappend pin_bars $placed
          }
        }
      }

      # Find the free ends of the stubs
      set ends {}
      foreach stub $pin_stubs {
        lassign $stub x_min y_min x_max y_max
        set meeting {}
        foreach bar $pin_bars {
          lassign $bar bar_x_min bar_y_min bar_x_max bar_y_max
          if {$bar_x_min < $x_max && $bar_x_max > $x_min && $bar_y_min <= $y_max && $bar_y_max >= $y_min} {
            lappend meeting $bar
          }
        }
        if {[llength $meeting] != 1} {
          continue
        }
        lassign [lindex $meeting 0] bar_x_min bar_y_min bar_x_max bar_y_max
        if {$x_max > $bar_x_max} {
          lappend ends [list $bar_x_max $y_min $x_max $y_max $bar_x_min $bar_x_max]
        }
        if {$x_min < $bar_x_min} {
          lappend ends [list $x_min $y_min $bar_x_min $y_max $bar_x_min $bar_x_max]
        }
      }
      if {[llength $ends] == 0} {
        continue
      }

      # Collect the wire shapes of the net on the stub layer, once a net
      set name [$net getName]
      if {![dict exists $net_shapes $name]} {
        set shapes {}
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
          if {![$shape isVia] && [$shape getTechLayer] eq $::stub_layer} {
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        dict set net_shapes $name $shapes
      }

      # Compare the reach of the shapes over each free end with its edges
      foreach end $ends {
        lassign $end end_x_min y_min end_x_max y_max bar_x_min bar_x_max
        set low $y_min
        set high $y_max
        foreach wire_box [dict get $net_shapes $name] {
          lassign $wire_box wire_x_min wire_y_min wire_x_max wire_y_max
          if {$wire_x_min >= $end_x_max || $wire_x_max <= $end_x_min || $wire_y_min > $y_max || $wire_y_max < $y_min} {
            continue
          }
          if {$wire_x_min < $bar_x_max && $wire_x_max > $bar_x_min} {
            continue
          }
          set low [expr {min($low, $wire_y_min)}]
          set high [expr {max($high, $wire_y_max)}]
        }
        if {$low < $y_min && $high > $y_max} {
          set box [$inst getBBox]
          dict set stubs "[$inst getName] $end_x_min $y_min" [list {*}$end [$box yMin] [$box yMax]]
          dict set nets $name $net
          puts "eco: patch of $name crosses the [[$iterm getMTerm] getName] stub of [$inst getName]\
            ([[$inst getMaster] getName]) at [format "(%.3f, %.3f)" [expr {($end_x_min + $end_x_max) / 2.0 / $::dbu}] \
            [expr {($y_min + $y_max) / 2.0 / $::dbu}]]"
        }
      }
    }
  }
  return [list $stubs $nets]
}

# Route the nets of crossed stubs again, with the cut layer blocked over each stub
# The blockage covers the stub beside the bar over the whole row, so that no wire on the stub layer can pass the
# stub's cut from a via above or below it. It stops one cut spacing short of the bar, which keeps vias on the bar.
# A round can move other patches, so the search runs again after each round.
proc route_stub_rounds {} {
  global block cut_layer grow reports
  set spacing [$cut_layer getSpacing]
  set stub_blockages {}
  set stub_total 0
  for {set round 1} {1} {incr round} {
    lassign [find_crossed_stubs] stubs stub_nets
    puts "eco: round $round finds [dict size $stubs] stubs crossed on [dict size $stub_nets] nets"
    if {[dict size $stubs] == 0} {
      break
    }
    if {$round > 3} {
      puts "eco: FAIL stubs are still crossed after three rounds"
      exit 1
    }
    incr stub_total [dict size $stubs]
    dict for {key stub} $stubs {
      lassign $stub x_min y_min x_max y_max bar_x_min bar_x_max row_y_min row_y_max
      if {$x_min >= $bar_x_max} {
        set block_x_min [expr {$bar_x_max + $spacing}]
        set block_x_max [expr {$x_max + $grow}]
      } else {
        set block_x_min [expr {$x_min - $grow}]
        set block_x_max [expr {$bar_x_min - $spacing}]
      }
      lappend stub_blockages [odb::dbObstruction_create $block $cut_layer $block_x_min $row_y_min $block_x_max $row_y_max]
    }
    global_route -start_incremental
    dict for {name net} $stub_nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_changes $reports/eco1_stub_drc.rpt
  }
  puts "eco: $stub_total crossed stubs routed again"
  return $stub_blockages
}

# Remove blockages
proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
