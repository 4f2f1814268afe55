# Release 1.1 ECO: logic, flops, scan and routes

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$kit/eco1.tcl
source $flow_dir/common/eco1_route.tcl
set tech [ord::get_db_tech]
set output $::env(FLOW_OUTPUT)
set reports $::env(FLOW_REPORTS)
source $::env(FLOW_ECO_CELLS)
set ::clock_tree_built 1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Start the incremental global route before any change, so that it sees which nets change
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Read the kept registers of a synthesis record: register, fate, instance, output pin, polarity
proc read_registers {path} {
  set records {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign [split $line \t] register fate instance pin polarity
    if {$fate ne "kept"} {
      continue
    }
    dict set records $register [list $instance $pin $polarity]
  }
  close $channel
  return $records
}
set release_registers [read_registers $::env(FLOW_REGISTERS)]
set patched_registers [read_registers $::env(FLOW_ECO_REGISTERS)]

# Check that every register output has the polarity that the ECO logic was built for
set expected_polarity [expr {$eco_flop_inverted ? "inverted" : "same"}]
dict for {register record} $patched_registers {
  if {[lindex $record 2] ne $expected_polarity} {
    error "eco: $register has polarity [lindex $record 2], the ECO logic takes $expected_polarity"
  }
}

# Find objects of the release layout
proc register_inst {register} {
  set instance [lindex [dict get $::release_registers $register] 0]
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: register $register ($instance) is not in the layout"
  }
  return $inst
}

proc register_output {register} {
  set pin [lindex [dict get $::release_registers $register] 1]
  set net [[[register_inst $register] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: the $pin pin of $register drives no net"
  }
  return $net
}

proc register_data {register} {
  return [[register_inst $register] findITerm $::flop_data_pin]
}

proc input_port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  if {[llength [$net getITerms]] != 1} {
    error "eco: input $port has [llength [$net getITerms]] loads, not its port buffer alone"
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $::port_buffer_masters} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  error "eco: input $port meets [[[lindex $loads 0] getInst] getName], which is no port buffer"
}

proc output_port_point {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      if {[[$buffer getMaster] getName] ni $::port_buffer_masters} {
        error "eco: output $port is driven by [$buffer getName], which is no port buffer"
      }
      foreach input [$buffer getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
  error "eco: output $port has no driver"
}

proc iterm_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
  }
  return $net
}

# Name the nets that the ECO logic reads
set inputs {}
foreach port {hresetn hsel hready hwrite} {
  dict set inputs p:$port [input_port_net $port]
}
dict set inputs p:htrans_1 [input_port_net {htrans[1]}]
foreach {port width} {haddr 8 hsize 3 hwdata 7} {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set inputs "p:$port\[$bit\]" [input_port_net "$port\[$bit\]"]
  }
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set inputs "p:data_index_q\[$bit\]" [register_output "u_ahb_regs.data_index\[$bit\]"]
  dict set inputs "p:period_index_q\[$bit\]" [register_output "u_frame_ctrl.period_index\[$bit\]"]
  dict set inputs "p:period_index_old\[$bit\]" [iterm_net [register_data "u_frame_ctrl.period_index\[$bit\]"]]
}
foreach name {write_phase read_phase hresp hreadyout cut} {
  dict set inputs p:${name}_q [register_output u_ahb_regs.$name]
}
foreach name {write_phase read_phase commit_phase hresp hreadyout refused cut} {
  dict set inputs p:${name}_old [iterm_net [register_data u_ahb_regs.$name]]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set inputs "p:hrdata_old\[$bit\]" [iterm_net [output_port_point "hrdata\[$bit\]"]]
}
dict set inputs p:reset_sync_q [register_output u_core_reset_sync.q]
dict set inputs p:frame_start_reg_q [register_output u_frame_ctrl.frame_start_reg]
dict set inputs p:pending_enable_q [register_output u_cfg_cdc.pending_enable]
for {set bit 0} {$bit < 128} {incr bit} {
  dict set inputs "p:active_outer_q\[$bit\]" [register_output "u_cfg_cdc.active_outer\[$bit\]"]
}
dict set inputs p:active_enable_q [register_output u_cfg_cdc.active_enable]
for {set bit 0} {$bit < 12} {incr bit} {
  foreach name {chip_index last_index second_last_index} {
    dict set inputs "p:${name}_q\[$bit\]" [register_output "u_frame_ctrl.$name\[$bit\]"]
  }
}
for {set t 0} {$t < 2} {incr t} {
  dict set inputs "p:active_seed_first_q\[$t\]" [register_output "u_cfg_cdc.active_seed\[[expr {16 * $t}]\]"]
  dict set inputs "p:outer_chip_old\[$t\]" [iterm_net [register_data "u_chip_history.g_tx\[$t\].outer_chips\[0\]"]]
}

# Name the pins that take the new next states
set points {}
foreach name {write_phase read_phase commit_phase hresp hreadyout refused cut} {
  dict set points p:${name}_new [register_data u_ahb_regs.$name]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set points "p:hrdata_new\[$bit\]" [output_port_point "hrdata\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set points "p:period_index_new\[$bit\]" [register_data "u_frame_ctrl.period_index\[$bit\]"]
}
for {set t 0} {$t < 2} {incr t} {
  dict set points "p:outer_chip_new\[$t\]" [register_data "u_chip_history.g_tx\[$t\].outer_chips\[0\]"]
}

# Create the new registers as scan flops, each beside the flops of its own register set
# Each set's flops share its clock net: the staged registers hclk, the snapshot snapshot_clk, the pending and active sets
# pending_clk and active_clk, and the next period index the net of period_index. active_enable is left out of the active
# set, since it is clocked by core_clk.
set register_sets {
  u_ahb_regs.outer_length         outer_length_q         outer_length_next         {u_ahb_regs.code_length*}
  u_ahb_regs.snapshot_outer_last  snapshot_outer_last_q  snapshot_outer_last_next  {u_ahb_regs.snapshot_*}
  u_cfg_cdc.pending_outer_last    pending_outer_last_q   pending_outer_last_next   {u_cfg_cdc.pending_*}
  u_cfg_cdc.active_outer_last     active_outer_last_q    active_outer_last_next    {u_cfg_cdc.active_gate* u_cfg_cdc.active_poly* u_cfg_cdc.active_seed* u_cfg_cdc.active_delay* u_cfg_cdc.active_offset* u_cfg_cdc.active_outer*}
  u_frame_ctrl.period_next        period_next_q          period_next_next          {u_frame_ctrl.period_index*}
}
set new_flops {}
set new_ties {}
foreach {prefix input next_state patterns} $register_sets {
  set references {}
  set set_flops {}
  dict for {register record} $release_registers {
    foreach pattern $patterns {
      if {[string match $pattern $register]} {
        lappend references [register_inst $register]
        break
      }
    }
  }
  if {[llength $references] == 0} {
    error "eco: no flop of the release matches $patterns"
  }
  dict for {register record} $patched_registers {
    if {![string match "$prefix\\\[*" $register] || [dict exists $release_registers $register]} {
      continue
    }
    regexp {\[(\d+)\]$} $register -> bit
    lassign $record instance pin
    set master [[lindex $references 0] getMaster]
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $instance]]
    set net [odb::dbNet_create $block "eco1_${input}_$bit"]
    [$inst findITerm $pin] connect $net
    dict set inputs "p:$input\[$bit\]" $net
    dict set points "p:$next_state\[$bit\]" [$inst findITerm $flop_data_pin]
    dict set new_flops [$inst getName] [list $references $pin]
    lappend set_flops $inst
  }

  # Tie the set's reset pins, a tie cell for every group of flops up to its fanout
  if {$scan_reset_pin ne ""} {
    lassign $scan_tie_cell tie_master_name tie_pin
    for {set index 0} {$index < [llength $set_flops]} {incr index $scan_pins_per_tie} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master_name] eco1_tie_[llength $new_ties]]
      set tie_net [odb::dbNet_create $block eco1_tie_high_[llength $new_ties]]
      [$tie findITerm $tie_pin] connect $tie_net
      foreach inst [lrange $set_flops $index [expr {$index + $scan_pins_per_tie - 1}]] {
        [$inst findITerm $scan_reset_pin] connect $tie_net
      }
      lappend new_ties $tie
    }
  }
}
puts "eco: [dict size $new_flops] new flops, [llength $new_ties] new tie cells"
if {[dict size $new_flops] != 31} {
  error "eco: the patched synthesis has [dict size $new_flops] new registers in the ECO's sets, not 31"
}

# Create the ECO logic cells and their inner nets
set new_cells {}
set inner_nets {}
set output_nets {}
set db [ord::get_db]
foreach cell $eco_logic_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master eco1_[string trim $name _]]
  lappend new_cells $inst
  foreach {pin key} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $inputs $key]} {
      set net [dict get $inputs $key]
    } elseif {[dict exists $points $key]} {
      if {![dict exists $output_nets $key]} {
        dict set output_nets $key [odb::dbNet_create $block "eco1_[string map {[ _ ] {}} [string range $key 2 end]]"]
      }
      set net [dict get $output_nets $key]
    } elseif {[string match w:* $key]} {
      if {![dict exists $inner_nets $key]} {
        dict set inner_nets $key [odb::dbNet_create $block "eco1_net_[string trim [string range $key 2 end] _]"]
      }
      set net [dict get $inner_nets $key]
    } else {
      error "eco: $name connects $pin to $key, which the ECO does not know"
    }
    $iterm connect $net
  }
}
puts "eco: [llength $new_cells] logic cells, [dict size $inner_nets] inner nets"

# Move each changed pin onto its new net
dict for {key iterm} $points {
  if {![dict exists $output_nets $key]} {
    error "eco: no ECO cell drives $key"
  }
  $iterm disconnect
  $iterm connect [dict get $output_nets $key]
}
puts "eco: [dict size $points] pins moved to new nets"

# Place each new cell at the mean of the pins around it, several times over, then in free sites there
# Fixed pins are those of the release cells and the ports. Each new flop also leans to the flops of its own set.
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set placed_cells [concat $new_cells $new_ties [lmap name [dict keys $new_flops] {$block findInst $name}]]
set new_names {}
foreach inst $placed_cells {
  dict set new_names [$inst getName] 1
}
set positions {}
set die [$block getDieArea]
foreach inst $placed_cells {
  dict set positions [$inst getName] [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $placed_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_names [$other_inst getName]]} {
          lassign [dict get $positions [$other_inst getName]] x y
        } else {
          lassign [pin_xy $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {[dict exists $new_flops [$inst getName]]} {
      set references [lindex [dict get $new_flops [$inst getName]] 0]
      foreach reference $references {
        lassign [pin_xy [lindex [$reference getITerms] 0]] x y
        set sum_x [expr {$sum_x + $x / [llength $references]}]
        set sum_y [expr {$sum_y + $y / [llength $references]}]
      }
      incr count
    }
    if {$count > 0} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Take out the fill, legalize the new cells with every release cell locked, and put back the fill that still fits
set fill_records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    lappend fill_records [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach inst $placed_cells {
  lassign [dict get $positions [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $eco_max_displacement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# Join each new flop to the clock net of its own register set, and stitch it into the chain of the nearest flop of
# the set, just before that flop
# The new flop takes over the flop's scan input, so it joins the chain of its own clock. The scan enable follows the same
# flop. Where the kit bounds the fanout of the tree's leaves, the set's new flops get leaf buffers of their own, each a
# copy of a leaf buffer of the set on the same parent net, up to the bound of flops each.
proc nearest_inst {insts x y} {
  set nearest ""
  set best 1e30
  foreach inst $insts {
    lassign [pin_xy [lindex [$inst getITerms] 0]] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  return $nearest
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set chain_inserts {}
set clock_buffers {}
set set_members {}
dict for {name record} $new_flops {
  lassign $record references output_pin
  dict lappend set_members [lindex $references 0] $name
}
dict for {first names} $set_members {
  set references [lindex [dict get $new_flops [lindex $names 0]] 0]
  set groups [list $names]
  if {$eco1_clock_fanout > 0} {
    set groups {}
    for {set index 0} {$index < [llength $names]} {incr index $eco1_clock_fanout} {
      lappend groups [lrange $names $index [expr {$index + $eco1_clock_fanout - 1}]]
    }
  }
  foreach group $groups {
    set leaf_net ""
    if {$eco1_clock_fanout > 0} {

      # Find the leaf buffer of the set nearest to the group whose parent net has room for one more
      set sum_x 0.0
      set sum_y 0.0
      foreach name $group {
        lassign [pin_xy [lindex [[$block findInst $name] getITerms] 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set leaves {}
      foreach reference $references {
        foreach iterm [[iterm_net [$reference findITerm $flop_clock_pin]] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set parent [iterm_net [$driver findITerm $clock_buffer_input]]
            if {[input_count $parent] < $eco1_clock_fanout} {
              dict set leaves [$driver getName] $driver
            }
          }
        }
      }
      if {[dict size $leaves] == 0} {
        error "eco: no leaf buffer of the set of $first has room on its parent net"
      }
      set leaf [nearest_inst [dict values $leaves] $x $y]
      set index [llength $clock_buffers]
      set buffer [odb::dbInst_create $block [$leaf getMaster] eco1_clock_$index]
      set leaf_net [odb::dbNet_create $block eco1_clock_net_$index]
      $leaf_net setSigType CLOCK
      [$buffer findITerm $clock_buffer_input] connect [iterm_net [$leaf findITerm $clock_buffer_input]]
      [$buffer findITerm $clock_buffer_output] connect $leaf_net
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      lappend clock_buffers $buffer
      puts "eco: [$buffer getName] copies [$leaf getName] for [llength $group] flops beside [lindex $group 0]"
    }
    foreach name $group {
      set inst [$block findInst $name]
      lassign [dict get $new_flops $name] references output_pin
      lassign [pin_xy [lindex [$inst getITerms] 0]] x y
      set nearest [nearest_inst $references $x $y]
      if {$leaf_net eq ""} {
        [$inst findITerm $flop_clock_pin] connect [iterm_net [$nearest findITerm $flop_clock_pin]]
      } else {
        [$inst findITerm $flop_clock_pin] connect $leaf_net
      }
      [$inst findITerm $scan_enable_pin] connect [iterm_net [$nearest findITerm $scan_enable_pin]]
      set scan_input [$nearest findITerm $scan_data_pin]
      set scan_net [iterm_net $scan_input]
      $scan_input disconnect
      [$inst findITerm $scan_data_pin] connect $scan_net
      $scan_input connect [iterm_net [$inst findITerm $output_pin]]
      lappend chain_inserts [list $name [$nearest getName]]
    }
  }
}
puts "eco: [llength $chain_inserts] flops stitched into their chains, [llength $clock_buffers] new leaf buffers"

# Legalize the new leaf buffers with every other cell locked
if {[llength $clock_buffers] > 0} {
  set buffer_names {}
  foreach buffer $clock_buffers {
    dict set buffer_names [$buffer getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $buffer_names [$inst getName]] && [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $eco_max_displacement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  set placed_cells [concat $placed_cells $clock_buffers]
}

# Restore the fill that no new cell overlaps, and list the fill that gave way
set new_boxes {}
foreach inst $placed_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fill {}
foreach record $fill_records {
  lassign $record name master x y orient status
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlaps 0
  foreach box $new_boxes {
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
puts "eco: [llength $removed_fill] fill cells gave way to [llength $placed_cells] new cells"
filler_placement -prefix eco1_fill_ $fill_cells

# Write the chain insertions for the scan files
set channel [open $reports/chain_inserts.tsv w]
puts $channel "# new flop\tinserted before"
foreach insert $chain_inserts {
  puts $channel [join $insert \t]
}
close $channel

# List the start cells that the ECO removed
set channel [open $reports/removed_cells.txt w]
foreach name $removed_fill {
  puts $channel $name
}
close $channel

# Route the nets that changed
set touched {}
foreach inst $placed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {key iterm} $points {
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}
foreach insert $chain_inserts {
  set net [[[$block findInst [lindex $insert 1]] findITerm $scan_data_pin] getNet]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets to route"
set grid_blockages [add_grid_blockages]
route_changes $reports/eco1_route_drc.rpt
remove_blockages $grid_blockages
global_connect

# Save the layout
write_db $output.odb
write_def $output.def
set channel [open $reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
check_placement -verbose
