# Release 1.1 ECO: timing repair of the new logic on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$kit/eco.tcl
source $flow_dir/$kit/eco1.tcl
source $flow_dir/common/eco1_route.tcl
set reports $::env(FLOW_REPORTS)
set output $::env(FLOW_OUTPUT)
set tech [ord::get_db_tech]
set ::clock_tree_built 1

# Read the parasitics of the wires, extracted from the DEF as in sign-off
read_spef $::env(FLOW_SPEF)

# Read a mode's constraints after the wires
proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Report setup and hold of both modes, the worst of both corners
proc report_modes {label} {
  foreach mode {func shift} sdc [list $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)] {
    read_mode $sdc
    puts "eco: $label, $mode mode"
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    report_checks -path_delay max -group_path_count 3 -format end -digits 4
    report_checks -path_delay min -group_path_count 3 -format end -digits 4
  }
}

report_modes "before repair"

# Keep every release cell as it is
# Repair may size and buffer only the ECO's own cells, so that no start cell changes size or place.
set start {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start $name [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[string match eco1_* $name] || [$inst isFixed] || [[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  set_dont_touch [sta::db_inst_to_sta $inst]
  incr kept
}
puts "eco: $kept release cells kept as they are"

# Take out the fill so that repair has room, keeping a record to put it back
set fill_records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    lappend fill_records [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

# Repair slew and capacitance of the ECO's nets, then hold in both modes and setup in the functional mode, at the ends
# that miss
set_dont_use $eco_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
read_mode $::env(FLOW_SDC)
repair_design -slew_margin $eco_slew_margin
foreach sdc [list $::env(FLOW_SHIFT_SDC) $::env(FLOW_SDC)] {
  read_mode $sdc
  repair_timing -hold -hold_margin $eco1_hold_margin -setup_margin $eco_setup_margin -hold_missed_only \
    -skip_cell_moves -skip_placing_again
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again

# Name the new cells as the ECO's own, and list the start cells that were resized
set changed {}
set resized {}
set repair_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    $inst rename eco1_repair_$repair_count
    incr repair_count
    lappend changed $inst
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {![string match eco1_* $name] && ![string match u_*outer_last* $name] && ![string match u_*outer_length* $name] \
      && ![string match u_frame_ctrl.period_next* $name]} {
      lappend resized "$name [lindex [dict get $start $name] 0] [[$inst getMaster] getName]"
    }
  }
}
puts "eco: repair added $repair_count cells and resized [llength $resized] start cells"

# Legalize the new and resized cells with every other cell locked
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 1]
  }
}

# Put back the fill that still fits, and list the start fill that gave way
set changed_boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fill {}
foreach record $fill_records {
  lassign $record name master x y orient status
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlaps 0
  foreach box $changed_boxes {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$box_x_min < $x_max && $box_x_max > $x && $box_y_min < $y_max && $box_y_max > $y} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    lappend removed_fill $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix eco1_fill_repair_ $fill_cells
puts "eco: [llength $removed_fill] fill cells gave way to [llength $changed] new or resized cells"

# Route the nets of the new and resized cells again
set repair_nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set repair_nets [$net getName] $net
    }
  }
}
dict for {name net} $repair_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $repair_nets] nets to route again after repair"
set grid_blockages [add_grid_blockages]
if {[dict size $repair_nets] > 0} {
  route_changes $reports/eco1_repair_drc.rpt
}

# Route again the nets whose patches cross a pin stub, where the kit has such stubs
# These are the rounds of the release's routing ECO, run on the whole layout after the ECO's routes.
set stub_blockages {}
if {[info exists eco_stub_layer]} {
  set stub_layer [$tech findLayer $eco_stub_layer]
  set cut_layer [$tech findLayer $eco_stub_cut_layer]
  set grow [expr {round($eco_stub_grow * $dbu)}]
  set stub_blockages [route_stub_rounds]
}
remove_blockages [concat $stub_blockages $grid_blockages]
global_connect

# Write the lists of the ECO
set channel [open $reports/repair_removed_cells.txt w]
foreach name $removed_fill {
  puts $channel $name
}
close $channel
set channel [open $reports/resized_cells.txt w]
foreach line $resized {
  puts $channel $line
}
close $channel

# List every start cell that the ECO removed or resized, by class
set channel [open $reports/removed_cells.txt]
set inserted_fill [split [string trim [read $channel]] \n]
close $channel
set channel [open $reports/start_cells.txt w]
puts $channel "# Start cells that the release 1.1 ECO removed or resized: class, cell, and for a resized cell its old and new master"
foreach name [concat $inserted_fill $removed_fill] {
  if {$name ne ""} {
    puts $channel "removed_fill $name"
  }
}
foreach line $resized {
  puts $channel "resized $line"
}
close $channel
puts "eco: [llength [concat $inserted_fill $removed_fill]] start fill cells removed, [llength $resized] start cells resized"
set channel [open $reports/repair_nets.txt w]
foreach name [lsort [dict keys $repair_nets]] {
  puts $channel $name
}
close $channel

# Save the layout and its netlist
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $output.v
check_placement -verbose
