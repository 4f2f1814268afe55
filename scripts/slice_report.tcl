# Slice report

read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set limit 2

# Compare each sliced flop with its slot
set expected [odb::dbIntProperty_find $block slot_count]
set checked 0
set misplaced 0
set farthest 0.0
foreach inst [$block getInsts] {
  set slot_x [odb::dbIntProperty_find $inst slot_x]
  if {$slot_x eq "NULL"} {
    continue
  }
  set slot_x [$slot_x getValue]
  set slot_y [[odb::dbIntProperty_find $inst slot_y] getValue]
  lassign [$inst getLocation] x y
  set distance [expr {max(abs($x - $slot_x), abs($y - $slot_y)) / double($row_height)}]
  set farthest [expr {max($farthest, $distance)}]
  incr checked
  if {$distance > $limit} {
    puts [format "slice report: FAIL %s lies %.1f rows from its slot" [string map {\\ {}} [$inst getName]] $distance]
    incr misplaced
  }
}

# Count the flops against the slot script
if {$expected eq "NULL"} {
  puts "slice report: FAIL the layout holds no slot count"
  exit 1
}
set expected [$expected getValue]
puts [format "slice report: %d of %d sliced flops checked, %d more than %d rows from their slots, farthest %.2f rows" \
  $checked $expected $misplaced $limit $farthest]
if {$checked != $expected || $misplaced > 0} {
  puts "slice report: FAIL"
  exit 1
}
puts "slice report: PASS"
