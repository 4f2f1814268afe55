# Threshold voltage share check

# Read the final layout with the kit's views
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$::env(FLOW_KIT)/settings.tcl
set layout $::env(FLOW_INPUT_DEF)
if {![file readable $layout]} {
  puts "check_vt_share: cannot read $layout"
  puts "check_vt_share: FAIL"
  exit 1
}
puts "check_vt_share: reading $layout"
# Read the views of all three flavors, so that no cell of the layout is dropped
read_lef $tech_lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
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
  puts "check_vt_share: the DEF lists $components components and [llength [$block getInsts]] were read"
  puts "check_vt_share: FAIL"
  exit 1
}

# Count the logic cells of each flavor by the suffix of their names
# Fill, decap and tap cells carry no function, so they are left out of the count.
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavor
}
if {[llength $unknown] > 0} {
  puts "check_vt_share: cells of no known flavor: [lrange [lsort -unique $unknown] 0 9]"
  puts "check_vt_share: FAIL"
  exit 1
}

# Judge the SLVT share against the limit
set limit 35.0
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "check_vt_share: the layout holds no logic cells"
  puts "check_vt_share: FAIL"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt_share: %d logic cells, RVT %d, LVT %d, SLVT %d" $total [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL]]
puts [format "check_vt_share: SLVT share %.2f %%, limit %.1f %%" $share $limit]
if {$share > $limit} {
  puts "check_vt_share: FAIL"
  exit 1
}
puts "check_vt_share: PASS"
