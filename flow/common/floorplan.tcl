# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]

# Swap in the scan flops
source $flow_dir/common/scan_swap.tcl
read_sdc $::env(FLOW_SDC)

# Size the core for the swapped cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $core_margin margin_x margin_y
set core_area [expr {$cell_area / $target_utilization}]
set best {}
for {set rows 10} {$rows * $row_height < 2 * sqrt($core_area)} {incr rows} {
  set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
  set die_width [expr {$sites * $site_width + 2 * $margin_x}]
  set die_height [expr {$rows * $row_height + 2 * $margin_y}]
  set ratio_gap [expr {abs($die_width / $die_height - $outline_ratio)}]
  if {$best eq "" || $ratio_gap < [lindex $best 0]} {
    set best [list $ratio_gap $rows $sites $die_width $die_height]
  }
}
lassign $best ratio_gap rows sites die_width die_height
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells after the scan swap %.2f um2 / %.2f = core %.2f um2" $cell_area $target_utilization $core_area]
puts [format "floorplan: %d rows of %.3f um and %d sites of %.3f um give a core of %.3f x %.3f um (%.2f %% used)" \
  $rows $row_height $sites $site_width $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]
puts [format "floorplan: margins of %.3f and %.3f um give a die of %.3f x %.3f um, %.4f:1 against %.2f:1" \
  $margin_x $margin_y $die_width $die_height [expr {$die_width / $die_height}] $outline_ratio]

# Make the outline and the rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_dir/$kit/floorplan.tcl

# Place the pins
source $flow_dir/common/pins.tcl

# Build the power grid
source $flow_dir/common/grid.tcl

# Lock the sliced flops at their slots
source $::env(FLOW_SLOTS)

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
