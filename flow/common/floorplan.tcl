# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]

# Swap in the scan flops
source $flow_dir/common/scan_swap.tcl
read_sdc $::env(FLOW_SDC)

# Make the frozen outline and the rows
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $core_margin margin_x margin_y
lassign $die_size die_width die_height
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: %d rows of %.3f um and %d sites of %.3f um give a core of %.3f x %.3f um" \
  $core_rows $row_height $core_sites $site_width $core_width $core_height]
puts [format "floorplan: die of %.3f x %.3f um, %.4f:1 against %.2f:1" \
  $die_width $die_height [expr {$die_width / $die_height}] $outline_ratio]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_dir/$kit/floorplan.tcl

# Check that the swapped cells and the taps still fit
# The outline never grows, so a netlist that would end above the target utilization stops here.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set start_utilization [expr {$cell_area / $core_area}]
puts [format "floorplan: cells and taps %.2f um2 on a core of %.2f um2, %.2f %% against a limit of %.1f %%" \
  $cell_area $core_area [expr {100 * $start_utilization}] [expr {100 * $floorplan_utilization_limit}]]
if {$start_utilization > $floorplan_utilization_limit} {
  puts "floorplan: FAIL the cells no longer fit the frozen outline"
  exit 1
}

# Place the pins, keep those of the layout that the level drops in for, or spread them in that layout's order
if {[info exists ::env(FLOW_PIN_DEF)]} {
  source $flow_dir/common/pins_kept.tcl
} elseif {[info exists ::env(FLOW_PIN_ORDER_DEF)]} {
  source $flow_dir/common/pins_spread.tcl
} else {
  source $flow_dir/common/pins.tcl
}

# Build the power grid
source $flow_dir/common/grid.tcl

# Lock the sliced flops at their slots
source $::env(FLOW_SLOTS)

# Place the spare cell groups where the level carries them
if {[info exists spare_group_cells]} {
  source $flow_dir/common/spare_cells.tcl
}

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
