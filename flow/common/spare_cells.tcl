# Spare cell groups

if {![info exists ::env(FLOW_REGIONS)]} {
  error "spare cells: the level asks for spare cells, but no region file is given"
}
source $::env(FLOW_REGIONS)
set db [ord::get_db]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Weigh the logic of each region by the cell area of its units
# Cells of no listed unit belong to the bands, which hold the correlators and the copies that feed them.
set region_area {}
set bands {}
foreach region $slot_regions {
  dict set region_area [lindex $region 0] 0.0
  if {![dict exists $spare_region_units [lindex $region 0]]} {
    lappend bands [lindex $region 0]
  }
}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set total_area [expr {$total_area + $area}]
  set name [string map {\\ {}} [$inst getName]]
  set owners $bands
  dict for {region patterns} $spare_region_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set owners [list $region]
        break
      }
    }
  }
  foreach owner $owners {
    dict set region_area $owner [expr {[dict get $region_area $owner] + $area / [llength $owners]}]
  }
}

# Count the groups that each region needs for the reach
# The rows of groups follow the grid pitch, and each row takes enough groups that no point of the region lies
# farther than the reach from the middle of its share.
set pitch [expr {sqrt($core_width * $core_height / $spare_group_count)}]
set layout {}
set placed_groups 0
foreach region $slot_regions {
  lassign $region name left bottom right top
  set width [expr {($right - $left) * $core_width}]
  set height [expr {($top - $bottom) * $core_height}]
  set group_rows [expr {max(1, round($height / $pitch))}]
  set half_height [expr {$height / $group_rows / 2}]
  if {$half_height >= $spare_reach} {
    error "spare cells: $name is $height um high, too high for a reach of $spare_reach um"
  }
  set columns [expr {max(1, int(ceil($width / (2 * sqrt($spare_reach ** 2 - $half_height ** 2)))))}]
  dict set layout $name [list $columns $group_rows]
  incr placed_groups [expr {$columns * $group_rows}]
}

# Give the remaining groups to the regions whose logic most outweighs their groups
while {$placed_groups < $spare_group_count} {
  set best ""
  set best_deficit -1e9
  foreach region $slot_regions {
    set name [lindex $region 0]
    lassign [dict get $layout $name] columns group_rows
    set deficit [expr {$spare_group_count * [dict get $region_area $name] / $total_area - $columns * $group_rows}]
    if {$deficit > $best_deficit + 1e-9} {
      set best $name
      set best_deficit $deficit
    }
  }
  lassign [dict get $layout $best] columns group_rows
  dict set layout $best [list [expr {$columns + 1}] $group_rows]
  incr placed_groups $group_rows
}

# Find the clock nets, a port's net or the output of a clock gate
proc spare_clock_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  foreach inst [$block getInsts] {
    if {[string match "$name.*" [string map {\\ {}} [$inst getName]]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  error "spare cells: no clock port or clock gate $name"
}
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Mark what the rows already hold: taps, slots and the grid's cuts with their corner spacing
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row_count [llength $rows]
set row_step [[[lindex $rows 0 1] getSite] getHeight]
set site_step [[[lindex $rows 0 1] getSite] getWidth]
set taken {}
proc spare_take {index x_min x_max} {
  upvar 1 taken taken
  dict lappend taken $index [list $x_min $x_max]
}
proc spare_row_span {y_min y_max} {
  upvar 1 rows rows row_step row_step row_count row_count
  set first [expr {max(0, ($y_min - [lindex $rows 0 0]) / $row_step)}]
  set last [expr {min($row_count - 1, ($y_max - 1 - [lindex $rows 0 0]) / $row_step)}]
  return [list $first $last]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  lassign [spare_row_span [$box yMin] [$box yMax]] first last
  for {set index $first} {$index <= $last} {incr index} {
    spare_take $index [$box xMin] [$box xMax]
  }
}
set tech [ord::get_db_tech]
set cut_count 0
foreach {layer_name clearance} $grid_cut_corner_spacing {
  set layer [$tech findLayer $layer_name]
  set grow [expr {round($clearance * $dbu)}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach cut [[$box getBlockVia] getBoxes] {
          if {[$cut getTechLayer] ne $layer} {
            continue
          }
          lassign [spare_row_span [expr {$y + [$cut yMin]}] [expr {$y + [$cut yMax]}]] first last
          for {set index $first} {$index <= $last} {incr index} {
            spare_take $index [expr {$x + [$cut xMin] - $grow}] [expr {$x + [$cut xMax] + $grow}]
          }
          incr cut_count
        }
      }
    }
  }
}
puts "spare cells: $cut_count grid cuts kept clear"

# Check that a stack of cell rows fits with its left edge at x, its first row at index
proc spare_fits {index x widths} {
  upvar 1 taken taken rows rows row_count row_count
  if {$index < 0 || $index + [llength $widths] > $row_count} {
    return 0
  }
  foreach width $widths {
    set row_box [[lindex $rows $index 1] getBBox]
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
      return 0
    }
    if {[dict exists $taken $index]} {
      foreach interval [dict get $taken $index] {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
          return 0
        }
      }
    }
    incr index
  }
  return 1
}

# Share out the cells of a group over the fewest rows of at most the row width, widest cells first
proc spare_rows {cells row_limit} {
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 1] getWidth]
  }
  set sorted [lsort -integer -decreasing -index 3 [lmap cell $cells {list {*}$cell [[lindex $cell 1] getWidth]}]]
  for {set count [expr {int(ceil($total / double($row_limit)))}]} {$count <= [llength $cells]} {incr count} {
    set widths [lrepeat $count 0]
    set stacks [lrepeat $count {}]
    set fits 1
    foreach cell $sorted {
      set narrowest 0
      for {set index 1} {$index < $count} {incr index} {
        if {[lindex $widths $index] < [lindex $widths $narrowest]} {
          set narrowest $index
        }
      }
      if {[lindex $widths $narrowest] + [lindex $cell 3] > $row_limit} {
        set fits 0
        break
      }
      lset widths $narrowest [expr {[lindex $widths $narrowest] + [lindex $cell 3]}]
      lset stacks $narrowest end+1 [lrange $cell 0 2]
    }
    if {$fits} {
      return [lmap width $widths stack $stacks {list $width $stack}]
    }
  }
  error "spare cells: a cell of the group is wider than a row"
}

# Place each group at the nearest free place to its point of the grid
set row_limit [expr {$spare_row_sites * $site_step}]
set core_left [$core xMin]
set core_bottom [$core yMin]
set groups 0
set cell_count 0
set spare_area 0.0
set flop_counts {}
set farthest 0.0
foreach region $slot_regions {
  lassign $region name left bottom right top
  lassign [dict get $layout $name] columns rows_of_groups
  set clocks [expr {[dict exists $spare_region_clocks $name] ? [dict get $spare_region_clocks $name] : [list $spare_default_clock]}]
  set group_count [expr {$columns * $rows_of_groups}]
  set base_flops [llength [lsearch -all -index 1 $spare_group_cells SDFH*]]
  set flops_each $base_flops
  if {[dict exists $spare_region_flops $name]} {
    set flops_each [expr {max($base_flops, int(ceil([dict get $spare_region_flops $name] / double($group_count))))}]
  }
  set flop_index 0
  for {set row_of_groups 0} {$row_of_groups < $rows_of_groups} {incr row_of_groups} {
    for {set column 0} {$column < $columns} {incr column} {
      set group "${name}_[expr {$row_of_groups * $columns + $column}]"
      set center_x [expr {$core_left + round(($left + ($right - $left) * ($column + 0.5) / $columns) * $core_width * $dbu)}]
      set center_y [expr {$core_bottom + round(($bottom + ($top - $bottom) * ($row_of_groups + 0.5) / $rows_of_groups) * $core_height * $dbu)}]

      # Gather the cells, with the extra flops of a strip after the group's own
      set cells {}
      foreach cell $spare_group_cells {
        lassign $cell function master_name tie
        lappend cells [list $function [$db findMaster $master_name] $tie]
      }
      set flop_cell [lindex $spare_group_cells [lsearch -index 1 $spare_group_cells SDFH*]]
      for {set extra $base_flops} {$extra < $flops_each} {incr extra} {
        lappend cells [list flop_$extra [$db findMaster [lindex $flop_cell 1]] [lindex $flop_cell 2]]
      }
      foreach {tie master_name} $spare_tie_cells {
        lappend cells [list tie_$tie [$db findMaster $master_name] {}]
      }
      foreach cell $cells {
        if {[lindex $cell 1] eq "NULL"} {
          error "spare cells: a cell of the group is not in the libraries"
        }
      }
      set stacks [spare_rows $cells $row_limit]
      set widths [lmap stack $stacks {lindex $stack 0}]
      set stack_width [tcl::mathfunc::max {*}$widths]
      set stack_height [expr {[llength $stacks] * $row_step}]

      # Search outward from the grid point, row by row, for the nearest free place on the sites
      set first_index [expr {round(($center_y - $stack_height / 2.0 - $core_bottom) / double($row_step))}]
      set first_x [expr {$core_left + round(($center_x - $stack_width / 2.0 - $core_left) / double($site_step)) * $site_step}]
      set best {}
      set best_cost 1e12
      for {set step 0} {$step <= 40} {incr step} {
        if {$step * $row_step > $best_cost} {
          break
        }
        foreach index [lsort -unique [list [expr {$first_index + $step}] [expr {$first_index - $step}]]] {
          for {set shift 0} {$shift < 1200} {incr shift} {
            set cost [expr {$step * $row_step + $shift * $site_step}]
            if {$cost >= $best_cost} {
              break
            }
            foreach x [lsort -unique [list [expr {$first_x + $shift * $site_step}] [expr {$first_x - $shift * $site_step}]]] {
              if {[spare_fits $index $x $widths]} {
                set best [list $index $x]
                set best_cost $cost
                break
              }
            }
          }
        }
      }
      if {$best eq ""} {
        error "spare cells: no free place for the group $group"
      }
      lassign $best index x
      set distance [expr {hypot($x + $stack_width / 2.0 - $center_x, [lindex $rows $index 0] + $stack_height / 2.0 - $center_y) / $dbu}]
      set farthest [expr {max($farthest, $distance)}]

      # Make the ties, then each cell, fixed in its row with its inputs on a tie
      set tie_nets {}
      foreach {tie master_name} $spare_tie_cells {
        dict set tie_nets $tie [odb::dbNet_create $block spare_${group}_$tie]
      }
      foreach stack $stacks {
        set row [lindex $rows $index 1]
        set cell_x $x
        foreach cell [lindex $stack 1] {
          lassign $cell function master tie
          set inst [odb::dbInst_create $block $master spare_${group}_$function]
          $inst setOrient [$row getOrient]
          $inst setLocation $cell_x [lindex $rows $index 0]
          $inst setPlacementStatus FIRM
          odb::dbStringProperty_create $inst spare_group $group
          odb::dbStringProperty_create $inst spare_region $name
          odb::dbStringProperty_create $inst spare_master [$master getName]
          odb::dbIntProperty_create $inst spare_x $cell_x
          odb::dbIntProperty_create $inst spare_y [lindex $rows $index 0]
          incr cell_x [$master getWidth]
          set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
          incr cell_count

          # Tie the outputs of the ties, the inputs of the gates and the data of the flops
          if {[string match tie_* $function]} {
            foreach iterm [$inst getITerms] {
              if {[$iterm isOutputSignal]} {
                $iterm connect [dict get $tie_nets [string range $function 4 end]]
              }
            }
            $inst setDoNotTouch 1
            continue
          }
          if {[string match flop_* $function]} {
            set clock [lindex $clocks [expr {$flop_index % [llength $clocks]}]]
            incr flop_index
            dict incr flop_counts "$name $clock"
            set loop [odb::dbNet_create $block spare_${group}_${function}_q]
            foreach iterm [$inst getITerms] {
              set pin [[$iterm getMTerm] getName]
              if {[$iterm getSigType] eq "CLOCK"} {
                $iterm connect [spare_clock_net $block $clock]
              } elseif {$pin eq $scan_enable_pin} {
                $iterm connect $scan_enable_net
              } elseif {[$iterm isOutputSignal] || $pin eq $scan_data_pin} {
                # Loop the scan input back from the flop's own output until the chains are stitched
                $iterm connect $loop
              } elseif {[$iterm isInputSignal]} {
                $iterm connect [dict get $tie_nets $tie]
              }
            }
            continue
          }
          # Alternate the ties over the inputs, so that no two pins of one cell share a net
          set ties [list $tie [expr {$tie eq "low" ? "high" : "low"}]]
          set input_index 0
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [dict get $tie_nets [lindex $ties [expr {$input_index % 2}]]]
              incr input_index
            }
          }
          $inst setDoNotTouch 1
        }
        spare_take $index $x [expr {$x + [lindex $stack 0]}]
        incr index
      }
      dict for {tie net} $tie_nets {
        $net setDoNotTouch 1
      }
      incr groups
    }
  }
  puts [format "spare cells: %-12s %d x %d groups, %.1f um2 of logic (%.1f %%)" $name $columns $rows_of_groups \
    [dict get $region_area $name] [expr {100 * [dict get $region_area $name] / $total_area}]]
}
global_connect

# Report the groups
dict for {key count} $flop_counts {
  puts "spare cells: $count flops in [lindex $key 0] on [lindex $key 1]"
}
puts [format "spare cells: %d groups of %d cells, %.1f um2, on a grid of %.2f um, at most %.2f um from their grid points" \
  $groups $cell_count $spare_area $pitch $farthest]
