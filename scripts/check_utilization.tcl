# Utilization check

# Read the final layout with the kit's views
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$::env(FLOW_KIT)/settings.tcl
set layout $::env(FLOW_INPUT_DEF)
if {![file readable $layout]} {
  puts "check_utilization: cannot read $layout"
  puts "check_utilization: FAIL"
  exit 1
}
puts "check_utilization: reading $layout"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

# Check that every component of the DEF was read
set channel [open $layout]
set components -1
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> components]} {
    break
  }
}
close $channel
if {$components != [llength [$block getInsts]]} {
  puts "check_utilization: the DEF lists $components components and [llength [$block getInsts]] were read"
  puts "check_utilization: FAIL"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Add up cells, taps and macros, leaving out fill and decap
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  switch -glob [$master getType] {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  incr counted
}

# Judge the share of the core against the target
set target 62.0
set tolerance 1.5
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$counted == 0 || $core_area <= 0} {
  puts "check_utilization: the layout holds no cells or no core"
  puts "check_utilization: FAIL"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "check_utilization: %d cells, cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $counted $cell_area $tap_area $macro_area $core_area]
puts [format "check_utilization: utilization %.2f %%, target %.1f %% +/- %.1f points" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "check_utilization: FAIL"
  exit 1
}
puts "check_utilization: PASS"
