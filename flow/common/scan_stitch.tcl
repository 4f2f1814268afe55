# Scan stitch stage

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)
set core_chains 7
set fabric_chain 7
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {$scan_band_rows * $row_height}]

# Find the port that a clock pin hangs from
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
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
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set clock_input $candidate
        }
      }
    }
    set net [$clock_input getNet]
  }
  return ""
}

# Order cells along bands, turning at the end of each band
# Items are {name x y}. Bands run from the top down or from the bottom up.
proc snake_order {items band_height direction} {
  set banded {}
  foreach item $items {
    lassign $item name x y
    set band [expr {int($y / $band_height)}]
    if {$direction eq "down"} {
      set band [expr {-$band}]
    }
    lappend banded [list $band $x $item]
  }
  set ordered {}
  set previous_band ""
  set forward 0
  set run {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lassign $entry band x item
    if {$band ne $previous_band} {
      lappend ordered {*}[expr {$forward ? $run : [lreverse $run]}]
      set forward [expr {!$forward}]
      set run {}
      set previous_band $band
    }
    lappend run $item
  }
  lappend ordered {*}[expr {$forward ? $run : [lreverse $run]}]
  return $ordered
}

# Order a strip down its west half and back up its east half
proc strip_order {items band_height} {
  set by_x [lsort -real -index 1 $items]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  return [concat [snake_order $west $band_height down] [snake_order $east $band_height up]]
}

# Find the output net of a flop and whether it inverts
proc flop_output {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      set inverted [expr {$pin in {QN Q_N}}]
      if {$found eq "" || !$inverted} {
        set found [list [$iterm getNet] $inverted]
      }
    }
  }
  if {$found eq ""} {
    error "scan stitch: [$inst getName] drives no net"
  }
  return $found
}

# Find a flop's scan data input, on the flop or on its scan mux
proc scan_data_input {inst} {
  global scan_data_pin mux_flop_pattern scan_mux_cells
  set iterm [$inst findITerm $scan_data_pin]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  if {$mux_flop_pattern ne "" && [regexp $mux_flop_pattern [[$inst getMaster] getName]]} {
    set net [[$inst findITerm D] getNet]
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [[[$candidate getInst] getMaster] getName] eq [dict get $scan_mux_cells select]} {
        return [[$candidate getInst] findITerm A2]
      }
    }
  }
  error "scan stitch: [$inst getName] is no scan flop and has no scan mux"
}

# Free the scan muxes while the chains and the scan enable tree are joined to them
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match scan_mux_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend mux_cells $inst
  }
}

# Sort the scan flops by clock
set flops {core_clk {} hclk {}}
set second_stages {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  scan_data_input $inst
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan stitch: $name is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set item [list $name [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  if {[regexp {^(.*sync[^.]*)\.q(\$.*)?$} $name -> sync]} {
    dict set second_stages $sync $name
    continue
  }
  dict lappend flops $clock $item
}
puts "scan stitch: [llength [dict get $flops core_clk]] core flops, [llength [dict get $flops hclk]] fabric flops,\
  [dict size $second_stages] synchronizer second stages"

# Put each synchronizer's second stage right behind its first, so that no chain ends on a first stage
proc place_second_stages {order second_stages} {
  set result {}
  foreach name $order {
    lappend result $name
    if {[regexp {^(.*sync[^.]*)\.first(\$.*)?$} $name -> sync] && [dict exists $second_stages $sync]} {
      lappend result [dict get $second_stages $sync]
    }
  }
  return $result
}

# Cut the core flops into strips of equal count, west to east
set core_flops [lsort -real -index 1 [dict get $flops core_clk]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set order [lmap item [strip_order [lrange $core_flops $first $last] $band_height] {lindex $item 0}]
  lappend chains $chain core_clk [place_second_stages $order $second_stages]
}
set order [lmap item [strip_order [dict get $flops hclk] $band_height] {lindex $item 0}]
lappend chains $fabric_chain hclk [place_second_stages $order $second_stages]

# Check that every flop is in exactly one chain
set stitched [concat {*}[lmap {chain clock order} $chains {set order}]]
set register_count [llength [all_registers -cells -edge_triggered]]
if {[llength $stitched] != $register_count || [llength [lsort -unique $stitched]] != $register_count} {
  error "scan stitch: [llength $stitched] flops in the chains, $register_count registers"
}

# Find the net of a port, making one if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Connect each chain from scan_in through its flops to scan_out
set chain_file [open [file join [file dirname $::env(FLOW_OUTPUT)] scan_chains.txt] w]
set order_file [open [file join [file dirname $::env(FLOW_OUTPUT)] scan_order.txt] w]
puts $chain_file "# Scan chains, written by flow/common/scan_stitch.tcl"
puts $chain_file [format "%-5s %-8s %6s %-8s  %-60s %s" chain clock length scan_out first last]
puts $order_file "# Scan order, written by flow/common/scan_stitch.tcl. Parity 1 marks a flop that holds its scan_in bit inverted."
puts $order_file [format "%-5s %6s %6s  %s" chain place parity flop]
set old_ties {}
foreach {chain clock order} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  set parity 0
  set place 0
  foreach name $order {
    set inst [$block findInst $name]
    set data_input [scan_data_input $inst]
    $data_input disconnect
    $data_input connect $previous
    puts $order_file [format "%-5d %6d %6d  %s" $chain $place $parity [string map {\\ {}} $name]]
    lassign [flop_output $inst] previous inverted
    set parity [expr {$parity ^ $inverted}]
    incr place
  }

  # Drive scan_out from the last flop, through the buffer that held it low
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer_input NULL
  if {$driver ne "NULL" && [get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer_input $iterm
      }
    }
  }
  if {$buffer_input ne "NULL"} {
    dict set old_ties [[$buffer_input getNet] getName] 1
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    $bterm connect $previous
  }
  puts $chain_file [format "%-5d %-8s %6d %-8s  %-60s %s" $chain $clock [llength $order] [expr {$parity ? "inverted" : "true"}] \
    [string map {\\ {}} [lindex $order 0]] [string map {\\ {}} [lindex $order end]]]
  puts [format "scan stitch: chain %d on %s, %d flops, from %s to %s" $chain $clock [llength $order] [lindex $order 0] [lindex $order end]]
}
close $chain_file
close $order_file

# Remove the tie cells that held scan_out low
foreach net_name [dict keys $old_ties] {
  set net [$block findNet $net_name]
  set tie_loads 0
  foreach iterm [$net getITerms] {
    incr tie_loads [$iterm isInputSignal]
  }
  if {$tie_loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    puts "scan stitch: removed the tie on $net_name"
  }
}

# Gather the scan enable loads behind the buffers and inverter pairs that placement put on scan_en
set scan_enable_net [port_net $block scan_en]
set loads {}
set nets [list $scan_enable_net 0]
set old_buffers {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net parity]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set library_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    set inverter [get_property $library_cell is_inverter]
    if {$inverter || [get_property $library_cell is_buffer]} {
      lappend old_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet] [expr {$parity ^ $inverter}]
        }
      }
    } elseif {$parity} {
      error "scan stitch: [$inst getName] takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $loads {
  $iterm disconnect
}

# Build the scan enable tree level by level from clusters of neighbours
# A cluster closes at the fanout or where the next load lies farther than the span from its first, so that no net gets long.
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set span [expr {$scan_enable_span * $dbu}]
set level_items [lmap iterm $loads {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  list $iterm [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}]
set level 0
set buffer_count 0
# Each level widens the bands fourfold, since its buffers stand about four times as far apart as their loads.
while {$level == 0 || [llength $level_items] > 1} {
  set ordered [strip_order $level_items [expr {$band_height * (1 << (2 * $level))}]]
  set next_items {}
  set groups {}
  set group {}
  foreach item $ordered {
    lassign [lindex $group 0] -> first_x first_y
    if {[llength $group] == $scan_enable_fanout || ([llength $group] > 0
        && abs([lindex $item 1] - $first_x) + abs([lindex $item 2] - $first_y) > $span * (1 << $level))} {
      lappend groups $group
      set group {}
    }
    lappend group $item
  }
  lappend groups $group
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$buffer_count]
    set net [odb::dbNet_create $block scan_enable_$buffer_count]
    incr buffer_count
    $buffer setLocation [expr {int($x) - [$buffer_master getWidth] / 2}] [expr {int($y) - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        set buffer_input $iterm
      }
    }
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend next_items [list $buffer_input $x $y]
  }
  puts "scan stitch: scan enable level $level has [llength $next_items] buffers"
  set level_items $next_items
  incr level
}
[lindex $level_items 0 0] connect $scan_enable_net
puts "scan stitch: $buffer_count $scan_enable_buffer cells drive [llength $loads] scan enables, [llength $old_buffers] old buffers removed"

foreach inst $mux_cells {
  $inst setDoNotTouch 1
}

# Buffer the ports
buffer_ports -inputs -outputs
global_connect

# Place again around the chains
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
report_wns
report_tns

# Buffer the inputs that the placement left bare
# The timing-driven placement can leave one of its own buffers on an input, which the port buffering skips and the
# incremental placement then takes out, so that the input meets its register directly.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set bare_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_sources} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set cell [get_lib_cells -quiet */[[[[lindex $loads 0] getInst] getMaster] getName]]
  if {[llength $loads] > 1 || [llength $cell] == 0 || ![get_property [lindex $cell 0] is_buffer]} {
    lappend bare_inputs [$bterm getName]
  }
}
if {[llength $bare_inputs] > 0} {
  puts "scan stitch: buffering the bare inputs $bare_inputs"
  buffer_ports -inputs
}

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
