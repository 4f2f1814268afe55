# Scan flop swap

set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swap_counts [dict create]
set reset_pins {}

# Check every register for a scan twin
# A flop of the kit's mux pattern has an asynchronous reset and no twin, so it takes a scan mux instead.
set registers {}
set mux_flops {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {$mux_flop_pattern ne "" && [regexp $mux_flop_pattern [[$inst getMaster] getName]]} {
    lappend mux_flops [$inst getName]
    continue
  }
  lappend registers [$inst getName]
}
set registers [lsort -dictionary $registers]
foreach name $registers {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> first second]} {
    error "scan swap: $name is a $master_name, which has no scan twin"
  }
  set twin_name [format $scan_twin_format $first $second]
  if {[$db findMaster $twin_name] eq "NULL"} {
    error "scan swap: the scan twin $twin_name of $name is not in the libraries"
  }
}

# Replace each register by its twin
foreach name $registers {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  regexp $scan_flop_pattern $master_name -> first second
  set twin [$db findMaster [format $scan_twin_format $first $second]]

  set connections {}
  set output_net NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend connections $pin $net
    if {[$iterm isOutputSignal] && $output_net eq "NULL"} {
      set output_net $net
    }
  }
  if {$output_net eq "NULL"} {
    error "scan swap: $name drives no net"
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # Loop the scan input back from the flop's own output until the chains are stitched
  [$scan_inst findITerm $scan_data_pin] connect $output_net
  [$scan_inst findITerm $scan_enable_pin] connect $scan_enable_net
  if {$scan_reset_pin ne ""} {
    lappend reset_pins [$scan_inst findITerm $scan_reset_pin]
  }
  dict incr swap_counts "$master_name -> [$twin getName]"
}

# Put a scan mux in front of each flop of the mux pattern
# The mux is select = scan_en & chain | hold, with hold = ~(scan_en | ~data), so that D takes the data while scan_en
# is 0 and the chain while it is 1. Its chain input loops back from the flop's own output until the chains are stitched.
# Repair keeps its cells as they are, so that the floorplan check finds the mux whole.
set mux_index 0
foreach name [lsort -dictionary $mux_flops] {
  set inst [$block findInst $name]
  set data_iterm [$inst findITerm D]
  set data_net [$data_iterm getNet]
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  if {$data_net eq "NULL" || $output_net eq "NULL"} {
    error "scan swap: $name has an open data input or output"
  }
  set cells {}
  dict for {role master_name} $scan_mux_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "scan swap: the scan mux cell $master_name is not in the libraries"
    }
    dict set cells $role [odb::dbInst_create $block $master scan_mux_${mux_index}_$role]
  }
  set inverted_net [odb::dbNet_create $block scan_mux_${mux_index}_data_n]
  set hold_net [odb::dbNet_create $block scan_mux_${mux_index}_data_gated]
  set select_net [odb::dbNet_create $block scan_mux_${mux_index}_data_scan]
  [[dict get $cells inverter] findITerm A] connect $data_net
  [[dict get $cells inverter] findITerm Y] connect $inverted_net
  [[dict get $cells hold] findITerm A] connect $scan_enable_net
  [[dict get $cells hold] findITerm B] connect $inverted_net
  [[dict get $cells hold] findITerm Y] connect $hold_net
  [[dict get $cells select] findITerm A1] connect $scan_enable_net
  [[dict get $cells select] findITerm A2] connect $output_net
  [[dict get $cells select] findITerm B] connect $hold_net
  [[dict get $cells select] findITerm Y] connect $select_net
  $data_iterm disconnect
  $data_iterm connect $select_net
  dict for {role cell} $cells {
    $cell setDoNotTouch 1
  }
  incr mux_index
}

# Tie the reset pins in groups
# A reset pin that logic drives is the flop's asynchronous reset and keeps its net.
if {$scan_reset_pin ne ""} {
  lassign $scan_tie_cell tie_master_name tie_pin
  set tie_master [$db findMaster $tie_master_name]
  set old_ties {}
  set tied_pins {}
  set reset_flops {}
  foreach iterm $reset_pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan swap: [[$iterm getInst] getName] has an open reset pin"
    }
    set tied [expr {[llength [$net getBTerms]] == 0}]
    set driven 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set driven 1
        if {[[$driver getInst] getMaster] ne $tie_master} {
          set tied 0
        }
      }
    }
    set tied [expr {$tied && $driven}]
    if {!$tied} {
      lappend reset_flops [[$iterm getInst] getName]
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set old_ties [[$driver getInst] getName] $net
      }
    }
    $iterm disconnect
    lappend tied_pins $iterm
  }
  set reset_pins $tied_pins
  puts "scan swap: [llength $reset_flops] scan flops keep their asynchronous reset: $reset_flops"
  dict for {tie_name net} $old_ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$block findInst $tie_name]
      odb::dbNet_destroy $net
    }
  }
  set tie_count 0
  for {set index 0} {$index < [llength $reset_pins]} {incr index $scan_pins_per_tie} {
    set tie_inst [odb::dbInst_create $block $tie_master scan_tie_$tie_count]
    set tie_net [odb::dbNet_create $block scan_tie_high_$tie_count]
    [$tie_inst findITerm $tie_pin] connect $tie_net
    foreach iterm [lrange $reset_pins $index [expr {$index + $scan_pins_per_tie - 1}]] {
      $iterm connect $tie_net
    }
    incr tie_count
  }
  puts "scan swap: $tie_count [$tie_master getName] cells tie [llength $reset_pins] reset pins"
}

# Report the swap
dict for {swap count} $swap_counts {
  puts "scan swap: $count $swap"
}
puts "scan swap: [llength $registers] registers are scan flops"
puts "scan swap: [llength $mux_flops] flops with an asynchronous reset take a scan mux: $mux_flops"
