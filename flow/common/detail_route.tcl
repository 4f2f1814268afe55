# Detailed route stage

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

# Fill the rows before routing, so that the router sees the fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Keep signal vias off the cuts of the grid's via stacks
# The kit's deck asks more room between cuts that meet at a corner than the technology LEF does, so each grid cut on
# these layers is covered by a blockage for the time of routing, grown by the difference.
set tech [ord::get_db_tech]
set keepouts {}
set grid_cuts {}
foreach {layer_name corner_spacing} $grid_cut_corner_spacing {
  set layer [$tech findLayer $layer_name]
  set grow [expr {round($corner_spacing * $dbu) - [$layer getSpacing]}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach cut [[$box getBlockVia] getBoxes] {
          if {[$cut getTechLayer] eq $layer} {
            set rect [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
            lappend grid_cuts [list $box $layer [expr {round($corner_spacing * $dbu)}] $rect]
            lassign $rect x_min y_min x_max y_max
            lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x_min - $grow}] [expr {$y_min - $grow}] \
              [expr {$x_max + $grow}] [expr {$y_max + $grow}]]
          }
        }
      }
    }
  }
}
puts "detailed route: [llength $keepouts] blockages over grid cuts"

# Route in detail
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_signal_layer

# Repair the antennas that the router left
if {$antenna_cell ne ""} {
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "detailed route: $antennas antenna violations after routing"
  if {$antennas > 0} {
    remove_fillers
    repair_antennas $antenna_cell -ratio_margin 10
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_signal_layer
    puts "detailed route: [check_antennas -report_file $reports/antenna.rpt] antenna violations after repair"
  }
}

# Remove the blockages over the grid cuts
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Take out the grid cuts that meet a cut inside a cell at a corner
# Cells keep their own cuts on these layers, which the blockages cannot move. Such a via of the stack is replaced by
# a copy without the crowded cuts, so its metal stays as it is, and the rail keeps the stacks under the other straps.
set bin_size [expr {2 * $dbu}]
set cut_layers [dict keys $grid_cut_corner_spacing]
set cell_cuts {}
foreach inst [expr {[llength $grid_cuts] > 0 ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set transform [$inst getTransform]
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $cut_layers} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    dict lappend cell_cuts [list [[$box getTechLayer] getName] [expr {[$rect xMin] / $bin_size}] [expr {[$rect yMin] / $bin_size}]] \
      [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
set crowded {}
foreach grid_cut $grid_cuts {
  lassign $grid_cut box layer corner_spacing rect
  lassign $rect x_min y_min x_max y_max
  foreach bin_x [list [expr {$x_min / $bin_size - 1}] [expr {$x_min / $bin_size}] [expr {$x_min / $bin_size + 1}]] {
    foreach bin_y [list [expr {$y_min / $bin_size - 1}] [expr {$y_min / $bin_size}] [expr {$y_min / $bin_size + 1}]] {
      set key [list [$layer getName] $bin_x $bin_y]
      if {![dict exists $cell_cuts $key]} {
        continue
      }
      foreach other [dict get $cell_cuts $key] {
        lassign $other other_x_min other_y_min other_x_max other_y_max
        set gap_x [expr {max($other_x_min - $x_max, $x_min - $other_x_max)}]
        set gap_y [expr {max($other_y_min - $y_max, $y_min - $other_y_max)}]
        if {$gap_x > 0 && $gap_y > 0 && $gap_x * $gap_x + $gap_y * $gap_y < $corner_spacing * $corner_spacing} {
          lassign [$box getViaXY] via_x via_y
          dict set crowded $box [list [expr {$x_min - $via_x}] [expr {$y_min - $via_y}]] 1
        }
      }
    }
  }
}
set thinned 0
set dropped 0
dict for {box cuts} $crowded {
  set via [$box getBlockVia]
  set kept {}
  set removed {}
  foreach via_box [$via getBoxes] {
    if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] in $cut_layers
        && [dict exists $cuts [list [$via_box xMin] [$via_box yMin]]]} {
      lappend removed "[$via_box xMin]_[$via_box yMin]"
    } else {
      lappend kept $via_box
    }
  }
  set swire [$box getSWire]
  lassign [$box getViaXY] x y
  set shape_type [$box getWireShapeType]
  set cut_count 0
  foreach via_box $kept {
    if {[[$via_box getTechLayer] getName] in $cut_layers} {
      incr cut_count
    }
  }
  if {$cut_count > 0} {
    set name "[$via getName]_without_[join $removed _]"
    set thin_via [$block findVia $name]
    if {$thin_via eq "NULL"} {
      set thin_via [odb::dbVia_create $block $name]
      foreach via_box $kept {
        odb::dbBox_create $thin_via [$via_box getTechLayer] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
      }
    }
    odb::dbSBox_create $swire $thin_via $x $y $shape_type
    incr thinned
  } else {
    incr dropped
  }
  odb::dbSBox_destroy $box
}
puts "detailed route: $thinned grid vias lose a crowded cut, $dropped are left out"

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
