# Floorplan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$::env(FLOW_KIT)/settings.tcl
foreach library $slow_libraries {
  read_liberty $library
}
read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

# Set the utilization and outline ratio of the kit
set required_utilization 62
set required_ratio [dict get {asap7 1.6 ihp 1.2} $::env(FLOW_KIT)]

# Print and count a verdict
proc judge {name good detail} {
  global passed failed
  if {$good} {
    puts "check_floorplan: PASS $name: $detail"
    incr passed
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failed
  }
}

# Read the routing limits of the level
set limits [read [open $::env(FLOW_LIMITS)]]
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_top_layer]} {
  error "check_floorplan: $::env(FLOW_LIMITS) gives no top_layer"
}
if {![regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer]} {
  error "check_floorplan: $::env(FLOW_LIMITS) gives no top_supply_layer"
}

# Check the utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100 * $cell_area / $core_area}]
set target [expr {100 * $target_utilization}]
# The outline is frozen for the final layout, so the placed cells stay a few points below the target that the tree,
# repair and hold buffers then reach. scripts/check_utilization.tcl holds the final layout to the target itself.
judge utilization [expr {$target == $required_utilization && $utilization >= $target - 5 && $utilization <= $target}] \
  [format "%.1f %% of the core at placement, for %.0f %% in the final layout" $utilization $target]

# Check the outline ratio
set die [$block getDieArea]
set ratio [expr {[$die dx] / double([$die dy])}]
judge outline [expr {$outline_ratio == $required_ratio && abs($ratio / $required_ratio - 1) < 0.01}] \
  [format "%.2f x %.2f um, %.4f:1 against %.2f:1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio $required_ratio]

# Check the pin edges by port group
set edge_groups {
  west {rx_valid rx_data*}
  east {res_*}
  south {chip_data* frame_start core_rst_n core_clk}
  north {h* scan_*}
}
set misplaced {}
set counted 0
foreach {edge patterns} $edge_groups {
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    switch $edge {
      west {set good [expr {[$box xMin] == [$die xMin]}]}
      east {set good [expr {[$box xMax] == [$die xMax]}]}
      south {set good [expr {[$box yMin] == [$die yMin]}]}
      north {set good [expr {[$box yMax] == [$die yMax]}]}
    }
    if {!$good} {
      lappend misplaced "[$bterm getName] off the $edge edge"
    }
    incr counted
  }
}
set signal_ports [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]]
judge pin_edges [expr {[llength $misplaced] == 0 && $counted == $signal_ports}] \
  "[expr {$counted - [llength $misplaced]}] of $signal_ports signal ports on their edges [lrange $misplaced 0 4]"
set clock_box [[$block findBTerm core_clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 - [$die xMin]}]
judge clock_pin [expr {abs($clock_x / [$die dx] - 0.5) < 0.05}] \
  [format "core_clk at %.1f %% of the south edge" [expr {100 * $clock_x / [$die dx]}]]

# Check the routing and supply layers
set top_level [[$tech findLayer $limit_top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
lassign [split $signal_layers -] lowest_signal highest_signal
judge signal_layers [expr {$highest_signal eq $limit_top_layer && [[$tech findLayer $lowest_signal] getRoutingLevel] >= 1}] \
  "the flow routes signals on $signal_layers, and the limit is $limit_top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $limit_top_layer"
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
}
set high_supply [dict keys [dict filter $supply_layers script {name level} {expr {$level > $supply_level}}]]
judge supply_layers [expr {[llength $high_supply] == 0 && [dict exists $supply_layers $rail_layer]}] \
  "grid on [lsort [dict keys $supply_layers]], limit $limit_supply_layer"

# Check that every register is a scan flop, or a flop of the kit's mux pattern behind a whole scan mux
# A scan mux gives D the data while scan_en is 0 and the chain while it is 1. Its two scan_en inputs are traced below
# with the scan enables of the scan flops.
proc scan_mux_enables {inst} {
  global mux_flop_pattern scan_mux_cells
  if {$mux_flop_pattern eq "" || ![regexp $mux_flop_pattern [[$inst getMaster] getName]]} {
    return {}
  }
  set select [driver_inst [[$inst findITerm D] getNet]]
  if {$select eq "NULL" || [[$select getMaster] getName] ne [dict get $scan_mux_cells select]} {
    return {}
  }
  set hold [driver_inst [[$select findITerm B] getNet]]
  if {$hold eq "NULL" || [[$hold getMaster] getName] ne [dict get $scan_mux_cells hold]} {
    return {}
  }
  set inverter [driver_inst [[$hold findITerm B] getNet]]
  if {$inverter eq "NULL" || [[$inverter getMaster] getName] ne [dict get $scan_mux_cells inverter]} {
    return {}
  }
  return [list [$select findITerm A1] [$hold findITerm A]]
}
proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return NULL
}
proc port_behind_buffers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
      return ""
    }
    set net NULL
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
  }
  return ""
}
set async_reset_registers {^u_ahb_regs\.core_ready}
set plain {}
set muxed {}
set enable_iterms {}
set registers 0
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm $scan_enable_pin]
  if {$iterm ne "NULL"} {
    lappend enable_iterms $iterm
  } elseif {[llength [set mux_enables [scan_mux_enables $inst]]] == 2} {
    lappend muxed [$inst getName]
    lappend enable_iterms {*}$mux_enables
  } else {
    lappend plain [$inst getName]
  }
  incr registers
}
judge scan_flops [expr {[llength $plain] == 0 && $registers > 0}] \
  "[expr {$registers - [llength $plain] - [llength $muxed]}] of $registers registers are scan flops,\
  [llength $muxed] take a scan mux, plain: [lrange $plain 0 4]"

# Trace the scan enables to scan_en through buffers and inverter pairs
set scan_net [[$block findBTerm scan_en] getNet]
set inversions_from_port [dict create [$scan_net getName] 0]
set open_enables 0
set inverted_enables 0
foreach iterm $enable_iterms {
  set net [$iterm getNet]
  set path {}
  set inversions 0
  while {$net ne "NULL" && ![dict exists $inversions_from_port [$net getName]]} {
    lappend path [$net getName] $inversions
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set net NULL
    if {$driver eq "NULL"} {
      break
    }
    set library_cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
    if {[get_property $library_cell is_inverter]} {
      incr inversions
    } elseif {![get_property $library_cell is_buffer]} {
      break
    }
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    incr open_enables
    continue
  }
  set total [expr {$inversions + [dict get $inversions_from_port [$net getName]]}]
  if {$total % 2} {
    incr inverted_enables
  }
  foreach {name count} $path {
    dict set inversions_from_port $name [expr {$total - $count}]
  }
}
judge scan_enables [expr {$open_enables == 0 && $inverted_enables == 0}] \
  "$open_enables scan enables not driven from scan_en, $inverted_enables inverted"

# Check the shared reset ties
if {$scan_reset_pin ne ""} {
  lassign $scan_tie_cell tie_master_name tie_pin
  set untied 0
  set reset_kept {}
  set tie_loads [dict create]
  foreach cell [all_registers -cells -edge_triggered] {
    set net [[[sta::sta_to_db_inst $cell] findITerm $scan_reset_pin] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [[[$candidate getInst] getMaster] getName] eq $tie_master_name} {
          set tied 1
          dict incr tie_loads [$net getName]
        }
      }
    }
    if {!$tied && $net ne "NULL" && [regexp $async_reset_registers [[sta::sta_to_db_inst $cell] getName]]} {
      lappend reset_kept [[sta::sta_to_db_inst $cell] getName]
    } elseif {!$tied} {
      incr untied
    }
  }
  set largest [tcl::mathfunc::max 0 {*}[dict values $tie_loads]]
  judge reset_ties [expr {$untied == 0 && $largest <= $scan_pins_per_tie}] \
    "$untied reset pins untied, [dict size $tie_loads] ties with up to $largest pins each,\
    [llength $reset_kept] core-reset flops keep their asynchronous reset"
}

# Check that the core-reset flops keep their asynchronous reset, plain or as scan flops
set core_reset_flops 0
foreach cell [all_registers -cells -edge_triggered] {
  if {[regexp $async_reset_registers [[sta::sta_to_db_inst $cell] getName]]} {
    incr core_reset_flops
  }
}
if {$scan_reset_pin ne ""} {
  judge core_reset_flops [expr {$core_reset_flops == 2 && [llength $reset_kept] == 2}] \
    "[llength $reset_kept] of $core_reset_flops core-reset flops keep their asynchronous reset, 2 expected"
} else {
  set reset_kept {}
  foreach name $muxed {
    if {[regexp $async_reset_registers $name] && [port_behind_buffers [[[$block findInst $name] findITerm RESETN] getNet]] eq "core_rst_n"} {
      lappend reset_kept $name
    }
  }
  judge core_reset_flops [expr {$core_reset_flops == 2 && [llength $reset_kept] == 2}] \
    "[llength $reset_kept] of $core_reset_flops core-reset flops take a scan mux and keep core_rst_n on their reset, 2 expected"
}

# Check the supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
judge supply_pins [expr {$open_supplies == 0}] "$open_supplies supply pins open"

# Close with the count
puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
