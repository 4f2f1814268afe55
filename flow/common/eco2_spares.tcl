# Release 1.4 ECO: patch logic on spare cells

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/eco2_settings.tcl
set output_path $::env(FLOW_OUTPUT)
set reports $::env(FLOW_REPORTS)
set tech [ord::get_db_tech]
set ::clock_tree_built 1
set limit [expr {round($eco2_max_distance * $dbu)}]

proc stop {message} {
  puts "eco2: FAIL $message"
  exit 1
}

proc read_table {path} {
  set rows {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend rows [split $line \t]
    }
  }
  close $channel
  return $rows
}

# Read the derived patch and the register record of the base synthesis
set points [read_table $::env(FLOW_ECO_POINTS)]
set gates [read_table $::env(FLOW_ECO_GATES)]
set registers {}
foreach row [read_table $::env(FLOW_REGISTERS)] {
  lassign $row register fate instance pin polarity
  if {$fate eq "kept"} {
    dict set registers $register [list $instance $pin]
  }
}
puts "eco2: [llength $gates] patch gates, [llength $points] cut points"

# Start the incremental global route before any change, so that it sees which nets change
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && [llength [input_iterms $inst]] == 1 && [output_iterm $inst] ne "NULL"
    && [regexp {^BUFx} [$master getName]]}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a net through buffers and delay cells to its loads
# A spare flop stays on its scan chain, and hold repair may have put buffers between it and the next scan input, so a
# net counts as a chain link when every load that it reaches that way is a scan data input or a scan output port.
proc chain_link {net {depth 0}} {
  if {$depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![regexp $::eco2_scan_outputs [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
      continue
    }
    if {![regexp $::eco2_chain_buffers [[$inst getMaster] getName]] || [string match $::eco2_spare_pattern [$inst getName]]
        || [llength [input_iterms $inst]] != 1} {
      return 0
    }
    set next [[output_iterm $inst] getNet]
    if {$next ne "NULL" && ![chain_link $next [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

# Trace a clock net back through the tree's buffers to its root net, at a port or a gate's output
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$net getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp $::eco2_clock_buffers [[$inst getMaster] getName]] || [llength [input_iterms $inst]] != 1} {
      return [$net getName]
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return "deep [$net getName]"
}

# Find the spare cells, free ones only, and the tie cells
# A gate is free while its output drives nothing, a flop while its output is open or only a chain link.
set spares {}
set spare_classes {}
set spare_count {}
set spare_busy {}
set ties {LO {} HI {}}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $eco2_tie_low $master_name]} {
    dict lappend ties LO $inst
  } elseif {[regexp $eco2_tie_high $master_name]} {
    dict lappend ties HI $inst
  }
  if {![string match $eco2_spare_pattern [$inst getName]]} {
    continue
  }
  set function ""
  foreach {name pattern} $eco2_spare_functions {
    if {[regexp $pattern $master_name]} {
      set function $name
      break
    }
  }
  if {$function eq ""} {
    continue
  }
  set region [odb::dbStringProperty_find $inst spare_region]
  set region [expr {$region eq "NULL" ? "-" : [$region getValue]}]
  set clock -
  if {$function eq "flop"} {
    set clock_net [[$inst findITerm $eco2_flop_clock] getNet]
    set clock [expr {$clock_net eq "NULL" ? "none" : [clock_root $clock_net]}]
  }
  set class [list $region $function $clock]
  dict set spare_classes [$inst getName] $class
  dict incr spare_count $class
  set net [[output_iterm $inst] getNet]
  if {$net ne "NULL" && ($function eq "flop" ? ![chain_link $net] : [llength [$net getBTerms]] + [llength [net_loads $net]] > 0)} {
    dict incr spare_busy $class
    continue
  }
  dict lappend spares $function $inst
}
foreach {function pattern} $eco2_spare_functions {
  puts "eco2: [expr {[dict exists $spares $function] ? [llength [dict get $spares $function]] : 0}] free spare ${function}s"
}
puts "eco2: [llength [dict get $ties LO]] low and [llength [dict get $ties HI]] high tie cells"

# Record the nets whose pins change, for the router
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
# The spare cells and their tie nets are kept from repair by dont_touch, which is lifted for the edit and set again
proc attach {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set kept [lmap object [list $old $net $inst] {expr {$object ne "NULL" && [$object isDoNotTouch]}}]
  foreach object [list $old $net $inst] flag $kept {
    if {$flag} {
      $object setDoNotTouch 0
    }
  }
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object [list $old $net $inst] flag $kept {
    if {$flag} {
      $object setDoNotTouch 1
    }
  }
}

# Find the base objects of the cut points
proc register_iterm {register pin} {
  if {![dict exists $::registers $register]} {
    stop "register $register is not in the synthesis record"
  }
  set instance [lindex [dict get $::registers $register] 0]
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    stop "register $register ($instance) is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "register $register has no pin $pin"
  }
  return $iterm
}

# A top input reaches the logic through its port buffer, whose output the patch reads, so the port keeps one load.
proc port_buffer_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    stop "the layout has no port $port"
  }
  set loads [net_loads [$bterm getNet]]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    stop "input $port does not reach the logic through one port buffer"
  }
  return [[output_iterm [[lindex $loads 0] getInst]] getNet]
}

proc port_buffer_input {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    stop "the layout has no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      return [lindex [input_iterms [$iterm getInst]] 0]
    }
  }
  stop "output $port is not driven by a port buffer"
}

set patch_nets {}
set sinks {}
set new_registers {}
foreach row $points {
  lassign $row key direction kind object pin
  switch -- $direction/$kind {
    input/register_output {
      dict set patch_nets $key [[register_iterm $object $pin] getNet]
    }
    input/port_input {
      dict set patch_nets $key [port_buffer_net $object]
    }
    input/register_data {
      dict set patch_nets $key [[register_iterm $object $eco2_flop_data] getNet]
    }
    input/port_output {
      dict set patch_nets $key [[port_buffer_input $object] getNet]
    }
    input/base_net {
      set net [$block findNet $object]
      if {$net eq "NULL"} {
        stop "the base net $object that the patch reads is not in the layout"
      }
      dict set patch_nets $key $net
      puts "eco2: the patch reads the base net $object"
    }
    output/register_data {
      dict set sinks $key [register_iterm $object $eco2_flop_data]
    }
    output/port_output {
      dict set sinks $key [port_buffer_input $object]
    }
    input/new_register_output {
      dict set new_registers $object output $key
    }
    output/new_register_data {
      dict set new_registers $object data $key
    }
    clock/reference_register {
      dict set new_registers $object reference $pin
    }
    default {
      stop "cut point $key has the unknown kind $direction/$kind"
    }
  }
}
dict for {key net} $patch_nets {
  if {$net eq "NULL"} {
    stop "cut point $key has no net in the layout"
  }
}

# Anchor each patch net: the driver of a base net, or the pin that takes a patch output
proc pin_point {iterm} {
  return [center [$iterm getInst]]
}
proc net_anchor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}
set anchors {}
dict for {key net} $patch_nets {
  dict set anchors $key [net_anchor $net]
}
dict for {key iterm} $sinks {
  dict set anchors $key [pin_point $iterm]
}

# Take the complement of a base net from an inverter that the base already has on it, in place of a spare
# Such an inverter's output carries the same function, so the patch reads it and the spares go further.
set reused {}
set remaining {}
foreach row $gates {
  lassign $row name function output inputs
  if {$function eq "NOT" && [dict exists $patch_nets $inputs] && ![dict exists $sinks $output]} {
    set found NULL
    foreach iterm [net_loads [dict get $patch_nets $inputs]] {
      set inst [$iterm getInst]
      if {[regexp $eco2_base_inverters [[$inst getMaster] getName]] && ![string match $eco2_spare_pattern [$inst getName]]
          && [[output_iterm $inst] getNet] ne "NULL"} {
        set found [[output_iterm $inst] getNet]
        break
      }
    }
    if {$found ne "NULL"} {
      dict set patch_nets $output $found
      dict set anchors $output [net_anchor $found]
      dict set reused $name [list [$inst getName] [$found getName]]
      puts "eco2: $name takes the complement of [[dict get $patch_nets $inputs] getName] from [$inst getName]"
      continue
    }
  }
  lappend remaining $row
}
set gates $remaining
puts "eco2: [dict size $reused] inverters of the base reused, [llength $gates] gates left for the spares"

# List the nodes to place: the patch gates, then the new flops
set nodes {}
foreach row $gates {
  lassign $row name function output inputs
  if {![dict exists $eco2_gate_forms $function]} {
    stop "gate $name is a $function, which no spare form takes"
  }
  dict set nodes $name [list function $function nets [concat [list $output] [split $inputs " "]] output $output \
    inputs [split $inputs " "]]
}
dict for {register record} $new_registers {
  foreach field {output data reference} {
    if {![dict exists $record $field]} {
      stop "the new register $register has no $field"
    }
  }
  dict set nodes flop:$register [list function flop nets [list [dict get $record output] [dict get $record data]] \
    register $register]
}

# Place the nodes at the mean of the anchors and nodes that they share nets with
set members {}
dict for {name node} $nodes {
  foreach net [dict get $node nets] {
    dict lappend members $net $name
  }
}
set die [$block getDieArea]
set positions {}
dict for {name node} $nodes {
  dict set positions $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
set fixed {}
proc relax {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name node} $::nodes {
      if {[dict exists $::fixed $name]} {
        continue
      }
      set points {}
      foreach net [dict get $node nets] {
        if {[dict exists $::anchors $net] && [dict get $::anchors $net] ne {}} {
          lappend points [dict get $::anchors $net]
        }
        foreach other [dict get $::members $net] {
          if {$other ne $name} {
            lappend points [dict get $::positions $other]
          }
        }
      }
      if {[llength $points] > 0} {
        set x 0
        set y 0
        foreach point $points {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
        }
        dict set ::positions $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      }
    }
  }
}
relax 40

# Order the nodes: flops first, then gates with the fewest spare forms, each group by the most anchored first
proc node_rank {name} {
  set node [dict get $::nodes $name]
  set function [dict get $node function]
  set forms [expr {$function eq "flop" ? 0 : [llength [dict get $::eco2_gate_forms $function]]}]
  set anchored 0
  foreach net [dict get $node nets] {
    if {[dict exists $::anchors $net]} {
      incr anchored
    }
  }
  return [list $forms [expr {-$anchored}] $name]
}
set order [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lmap name [dict keys $nodes] {node_rank $name}]]] \
  {lindex $entry 2}]

# Take the nearest free spare of each node's function within the limit
set used {}
set choices {}
foreach name $order {
  set node [dict get $nodes $name]
  set function [dict get $node function]
  set target [dict get $positions $name]
  set best ""
  set best_distance 1e30
  set best_form {}
  if {$function eq "flop"} {
    set reference [register_iterm [dict get $new_registers [dict get $node register] reference] $eco2_flop_clock]
    set root [clock_root [$reference getNet]]
    set forms [list [list flop {}]]
  } else {
    set forms [dict get $eco2_gate_forms $function]
  }
  foreach form $forms {
    lassign $form spare_function pins
    if {![dict exists $spares $spare_function]} {
      continue
    }
    foreach inst [dict get $spares $spare_function] {
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      if {$function eq "flop"} {
        if {[lindex [dict get $spare_classes [$inst getName]] 2] ne $root} {
          continue
        }
      }
      set gap [distance [center $inst] $target]
      if {$gap < $best_distance} {
        set best $inst
        set best_distance $gap
        set best_form $form
      }
    }
  }
  if {$best eq "" || $best_distance > $limit} {
    set what [expr {$function eq "flop" ? "spare flop on the clock of [dict get $node register] ($root)" : "spare for the $function gate $name"}]
    set seen [expr {$best eq "" ? "none is free" : "the nearest free one, [$best getName], is [microns $best_distance] um away"}]
    stop "no $what within $eco2_max_distance um of ([microns [lindex $target 0]], [microns [lindex $target 1]]): $seen"
  }
  dict set used [$best getName] 1
  dict set choices $name [list $best $best_form $best_distance]
  dict set positions $name [center $best]
  dict set fixed $name 1
  relax 10
}

# Report the spares by region, function and clock: free before the ECO, taken by it and free after
set spare_taken {}
foreach name [dict keys $used] {
  dict incr spare_taken [dict get $spare_classes $name]
}
set table [open $reports/eco2_spare_use.tsv w]
puts $table "# region\tfunction\tclock\tclock_source\tspares\tin_use\tfree\ttaken\tleft"
puts [format "eco2 spares: %-12s %-8s %-8s %-36s %6s %6s %4s %5s %4s" region function clock source spares in_use free taken \
  left]
set totals {0 0 0 0}
foreach class [lsort -dictionary [dict keys $spare_count]] {
  set row {}
  foreach figures [list $spare_count $spare_busy $spare_taken] {
    lappend row [expr {[dict exists $figures $class] ? [dict get $figures $class] : 0}]
  }
  lassign $row count busy taken
  set free [expr {$count - $busy}]
  set left [expr {$free - $taken}]

  # Name the port or gate that drives a clock root
  set source -
  set clock_net [$block findNet [lindex $class 2]]
  if {$clock_net ne "NULL"} {
    set source [expr {[llength [$clock_net getBTerms]] > 0 ? "port" : "?"}]
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getName]
      }
    }
  }
  puts $table [join [concat $class [list $source] $count $busy $free $taken $left] \t]
  puts [format "eco2 spares: %-12s %-8s %-8s %-36s %6d %6d %4d %5d %4d" {*}$class $source $count $busy $free $taken $left]
  set totals [lmap total $totals value [list $count $busy $free $taken] {expr {$total + $value}}]
}
close $table
lassign $totals count busy free taken
puts "eco2: $count spares, $busy in use before the ECO, $free free, $taken taken, [expr {$free - $taken}] left"
set flops 0
set free_flops 0
dict for {class figure} $spare_count {
  if {[lindex $class 1] eq "flop"} {
    incr flops $figure
    incr free_flops [expr {$figure - ([dict exists $spare_busy $class] ? [dict get $spare_busy $class] : 0)}]
  }
}
puts "eco2: $free_flops of $flops spare flops free before the ECO"

# Find a tie net of a value, the nearest tie cell's
proc tie_net {value point} {
  set best ""
  set best_distance 1e30
  foreach inst [dict get $::ties $value] {
    set gap [distance [center $inst] $point]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    stop "the layout has no tie cell of value $value"
  }
  set iterm [output_iterm $best]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "eco2_tie_[$best getName]"]
  }
  return [$iterm getNet]
}

# Create the nets of the patch outputs and inner wires
proc patch_net {key} {
  if {![dict exists $::patch_nets $key]} {
    set name "eco2_[string map {s_ {} __ _} $key]"
    dict set ::patch_nets $key [odb::dbNet_create $::block $name]
  }
  return [dict get $::patch_nets $key]
}

# Join the new flops: data from the patch, output to the patch; the clock and scan pins stay as they are
set report [open $reports/eco2_spares.tsv w]
puts $report "# node\tfunction\tspare\tcell\tx\ty\tdistance_um"
dict for {name record} $reused {
  lassign $record instance net_name
  set inst [$block findInst $instance]
  lassign [center $inst] x y
  puts $report "$name\tNOT\t$instance\t[[$inst getMaster] getName]\t[microns $x]\t[microns $y]\tbase inverter"
}
dict for {register record} $new_registers {
  lassign [dict get $choices flop:$register] inst form gap
  attach [$inst findITerm $eco2_flop_data] [patch_net [dict get $record data]]
  # Keep the scan chain on the flop's output net, whose loads the patch joins
  set flop_output [$inst findITerm $eco2_flop_output]
  if {[$flop_output getNet] eq "NULL"} {
    attach $flop_output [patch_net [dict get $record output]]
  } else {
    set chain_net [$flop_output getNet]
    dict set patch_nets [dict get $record output] $chain_net
    touch $chain_net
    puts "eco2: $register reads [$chain_net getName], which keeps its [llength [net_loads $chain_net]] chain loads\
      ([join [lmap iterm [net_loads $chain_net] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }])"
  }
  lassign [center $inst] x y
  puts "eco2: $register on [$inst getName] ([[$inst getMaster] getName]), [microns $gap] um from its pins, clock\
    [[[$inst findITerm $eco2_flop_clock] getNet] getName]"
  puts $report "flop:$register\tflop\t[$inst getName]\t[[$inst getMaster] getName]\t[microns $x]\t[microns $y]\t[microns $gap]"
}

# Join each gate's spare, every input to a signal or a tie
foreach row $gates {
  lassign $row name function output inputs
  lassign [dict get $choices $name] inst form gap
  lassign $form spare_function pins
  set signals [split $inputs " "]
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stop "[$inst getName] has no pin $pin"
    }
    if {$source eq "LO" || $source eq "HI"} {
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getMaster]
          }
        }
      }
      set pattern [expr {$source eq "LO" ? $eco2_tie_low : $eco2_tie_high}]
      if {$driver eq "" || ![regexp $pattern [$driver getName]]} {
        attach $iterm [tie_net $source [center $inst]]
      }
    } else {
      attach $iterm [patch_net [lindex $signals $source]]
    }
  }
  attach [$inst findITerm $eco2_gate_output] [patch_net $output]
  lassign [center $inst] x y
  puts "eco2: $name ($function) on [$inst getName] ([[$inst getMaster] getName]) as $spare_function, [microns $gap] um from its pins"
  puts $report "$name\t$function\t[$inst getName]\t[[$inst getMaster] getName]\t[microns $x]\t[microns $y]\t[microns $gap]"
}
close $report

# Move each changed pin onto its patch output
dict for {key iterm} $sinks {
  attach $iterm [patch_net $key]
}
puts "eco2: [dict size $sinks] pins moved to patch outputs, [dict size $touched] nets changed"

# Remove the wires of the changed nets, and keep every other net's
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Keep signal vias off the cuts of the grid's via stacks
# The kit's deck asks more room between cuts that meet at a corner than the technology LEF does, as in the detailed
# route stage, so each grid cut on these layers is blocked while the nets are routed.
set grid_blockages {}
foreach {layer_name corner_spacing} $grid_cut_corner_spacing {
  set layer [$tech findLayer $layer_name]
  set corner_grow [expr {round($corner_spacing * $dbu) - [$layer getSpacing]}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach cut [[$box getBlockVia] getBoxes] {
          if {[$cut getTechLayer] eq $layer} {
            lappend grid_blockages [odb::dbObstruction_create $block $layer [expr {$x + [$cut xMin] - $corner_grow}] \
              [expr {$y + [$cut yMin] - $corner_grow}] [expr {$x + [$cut xMax] + $corner_grow}] \
              [expr {$y + [$cut yMax] + $corner_grow}]]
          }
        }
      }
    }
  }
}

# Route the changed nets in detail
# The router can stop with DRT-1231 on nets that were not touched, when a pin beside them has no access point left, so
# the wires of each net that it names are removed and the route runs again, three times at most.
for {set round 1} {[catch {detailed_route -output_drc $reports/eco2_route_drc.rpt -bottom_routing_layer $bottom_route_layer \
  -top_routing_layer $top_signal_layer} message]} {incr round} {
  if {![string match *DRT-1231* $message] || $round > 3} {
    stop "detailed route stopped: $message"
  }
  global_route -start_incremental
  foreach word [split $message " \t\n"] {
    set net [$block findNet [string trim $word {.,:;'"()}]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco2: removing the wires of [$net getName] after DRT-1231"
      touch $net
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
foreach blockage $grid_blockages {
  odb::dbObstruction_destroy $blockage
}

# List the routed nets and the layers of their wires
set layer_use {}
set routed [open $reports/eco2_nets.tsv w]
puts $routed "# net\tlayers"
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL" || [$net getWire] eq "NULL"} {
    puts $routed "$name\t-"
    continue
  }
  set layers {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    dict incr layer_use $layer
  }
  puts $routed "$name\t[join [lsort [dict keys $layers]] { }]"
}
close $routed
puts "eco2: [dict size $touched] nets routed again, on layers [join [lsort [dict keys $layer_use]] { }]"

# Save the layout
write_db $output_path.odb
write_def $output_path.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $output_path.v

# Check the placement and the routing
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco2_check_drc.rpt
puts "eco2: PASS"
