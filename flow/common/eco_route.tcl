# Routing ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$kit/eco.tcl
set reports $::env(FLOW_REPORTS)
set output $::env(FLOW_OUTPUT)
set tech [ord::get_db_tech]
set stub_layer [$tech findLayer $eco_stub_layer]
set cut_layer [$tech findLayer $eco_stub_cut_layer]
set grow [expr {round($eco_stub_grow * $dbu)}]
set ::clock_tree_built 1

# Read the parasitics of the routed wires
# They come from an OpenROAD extraction of the DEF, as in sign-off, because the router's own extraction gave the hold
# paths at the fast corner about 4 ps more slack than sign-off found. The session holds the fast corner alone, where
# hold is decided, and sign-off too times each corner on its own.
read_spef $::env(FLOW_SPEF)

# Read a mode's constraints after the wires
# The constraints take the port delays from the mean clock arrival at the registers, so the parasitics must be read first.
proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Report hold and setup of both modes
proc report_modes {label} {
  foreach mode {func shift} sdc [list $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)] {
    read_mode $sdc
    puts "eco: $label, $mode mode"
    report_worst_slack -min -digits 4
    report_worst_slack -max -digits 4
    report_checks -path_delay min -group_path_count 5 -format end -digits 4
  }
}

report_modes "before repair"

# Find the nets of the ECO by their pins
# The nets are found anew on whatever database the stage is given, so the stage needs no list of names.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Repair hold on the routed wires in both modes
# The fill leaves no room for hold buffers, so it is taken out first and placed again after routing. Cells that
# were there before are locked while the new ones are legalized, so that only the new buffers move.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set_dont_use $eco_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
# The repair mends only the ends below the margin and moves no other cell, because every other net keeps its wires.
foreach sdc [list $::env(FLOW_SHIFT_SDC) $::env(FLOW_SDC)] {
  read_mode $sdc
  repair_timing -hold -hold_margin $eco_routed_hold_margin -setup_margin $eco_setup_margin -hold_missed_only \
    -skip_cell_moves -skip_placing_again
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
set hold_nets {}
foreach inst $changed {
  foreach net [signal_nets $inst] {
    dict set hold_nets [$net getName] $net
  }
}
dict for {name net} $hold_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $changed] cells added or resized for hold, [dict size $hold_nets] nets to route again"

# Keep signal vias off the cuts of the grid's via stacks
# The kit's deck asks more room between cuts that meet at a corner than the technology LEF does, as in the detailed
# route stage, so each grid cut on these layers is blocked again while the nets are routed.
proc block_grid_cuts {} {
  set blockages {}
  foreach {layer_name corner_spacing} $::grid_cut_corner_spacing {
    set layer [$::tech findLayer $layer_name]
    set corner_grow [expr {round($corner_spacing * $::dbu) - [$layer getSpacing]}]
    foreach net_name {VDD VSS} {
      foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
            continue
          }
          lassign [$box getViaXY] x y
          foreach cut [[$box getBlockVia] getBoxes] {
            if {[$cut getTechLayer] eq $layer} {
              lappend blockages [odb::dbObstruction_create $::block $layer [expr {$x + [$cut xMin] - $corner_grow}] \
                [expr {$y + [$cut yMin] - $corner_grow}] [expr {$x + [$cut xMax] + $corner_grow}] [expr {$y + [$cut yMax] + $corner_grow}]]
            }
          }
        }
      }
    }
  }
  return $blockages
}
set grid_blockages [block_grid_cuts]
puts "eco: [llength $grid_blockages] blockages over grid cuts"

# Route in detail, and again without the wires of the nets that the router names
# The router can stop with DRT-1231 on nets that were not touched, when a pin beside them has no access point left.
proc route_changes {drc_report} {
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

route_changes $reports/eco_hold_drc.rpt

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
set spacing [$cut_layer getSpacing]
proc block_stubs {stubs} {
  set blockages {}
  dict for {key stub} $stubs {
    lassign $stub x_min y_min x_max y_max bar_x_min bar_x_max row_y_min row_y_max
    if {$x_min >= $bar_x_max} {
      set block_x_min [expr {$bar_x_max + $::spacing}]
      set block_x_max [expr {$x_max + $::grow}]
    } else {
      set block_x_min [expr {$x_min - $::grow}]
      set block_x_max [expr {$bar_x_min - $::spacing}]
    }
    lappend blockages [odb::dbObstruction_create $::block $::cut_layer $block_x_min $row_y_min $block_x_max $row_y_max]
  }
  return $blockages
}
set stub_blockages {}
set stub_total 0
set routed_stubs {}
set routed_stub_nets {}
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
  set routed_stubs [dict merge $routed_stubs $stubs]
  set routed_stub_nets [dict merge $routed_stub_nets $stub_nets]
  lappend stub_blockages {*}[block_stubs $stubs]
  global_route -start_incremental
  dict for {name net} $stub_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  route_changes $reports/eco_stub_drc.rpt
}
puts "eco: $stub_total crossed stubs routed again"

# Remove the blockages
foreach blockage [concat $stub_blockages $grid_blockages] {
  odb::dbObstruction_destroy $blockage
}

# Fill and connect the supplies
filler_placement $fill_cells
global_connect

# Route again the signal nets around each violation that the check still finds
# A stub blockage can leave a net with a short on the stub layer that the router does not clear, and that net alone
# then finds no free track beside its pins. Without the stub blockages, the signal nets of every cell within a few
# rows of each violation are routed anew, with the grid cuts blocked again, and a net that then crosses a stub again
# stops the stage. A net that was routed past a stub keeps its wires unless a violation names it, and is then routed
# again with its stubs blocked, because a cell pin beside the stub can leave it no other way than back across the stub.
set window [expr {round(1.5 * $dbu)}]
for {set round 1} {1} {incr round} {
  detailed_route -check_only -output_drc $reports/eco_check_drc.rpt
  set channel [open $reports/eco_check_drc.rpt]
  set report_text [read $channel]
  close $channel
  set boxes [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $report_text]
  set named {}
  foreach {-> name} [regexp -all -inline {net:([^ \n]+)} $report_text] {
    dict set named $name 1
  }
  set nearby {}
  foreach {-> x1 y1 x2 y2} $boxes {
    set x_min [expr {round($x1 * $dbu) - $window}]
    set y_min [expr {round($y1 * $dbu) - $window}]
    set x_max [expr {round($x2 * $dbu) + $window}]
    set y_max [expr {round($y2 * $dbu) + $window}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
        foreach net [signal_nets $inst] {
          if {[$net getSigType] eq "SIGNAL"} {
            dict set nearby [$net getName] $net
          }
        }
      }
    }
  }
  puts "eco: check round $round finds [expr {[llength $boxes] / 5}] violations, [dict size $nearby] signal nets beside them"
  if {[llength $boxes] == 0} {
    break
  }
  if {$round > 3} {
    puts "eco: FAIL violations are left after three rounds"
    exit 1
  }
  set kept 0
  set guarded {}
  dict for {key stub} $routed_stubs {
    set inst [$block findInst [lindex $key 0]]
    foreach net [signal_nets $inst] {
      set name [$net getName]
      if {[dict exists $routed_stub_nets $name] && [dict exists $nearby $name]} {
        if {[dict exists $named $name]} {
          dict set guarded $key $stub
        } else {
          dict unset nearby $name
          incr kept
        }
      }
    }
  }
  puts "eco: check round $round keeps $kept nets routed past stubs, blocks [dict size $guarded] stubs"
  set blockages [concat [block_stubs $guarded] [block_grid_cuts]]
  global_route -start_incremental
  dict for {name net} $nearby {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_changes $reports/eco_check_drc.rpt
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  # Route the nets of stubs that the round crossed again, with those stubs blocked for the time of it
  lassign [find_crossed_stubs] stubs stub_nets
  if {[dict size $stubs] > 0} {
    puts "eco: check round $round crosses [dict size $stubs] stubs again on [dict size $stub_nets] nets"
    set blockages [concat [block_stubs $stubs] [block_grid_cuts]]
    global_route -start_incremental
    dict for {name net} $stub_nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_changes $reports/eco_stub_drc.rpt
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    lassign [find_crossed_stubs] stubs stub_nets
    if {[dict size $stubs] > 0} {
      puts "eco: FAIL [dict size $stubs] stubs are crossed again"
      exit 1
    }
  }
}

# Save the layout
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $output.v

# Check the placement and the routing
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco_check_drc.rpt
