# Placement density by region

read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cw [expr {double([$core dx])}]
set ch [expr {double([$core dy])}]

# Read the strip and column shares, the slot generator's defaults unless given
proc env_or {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set south [env_or REGION_SOUTH 0.18]
set north [env_or REGION_NORTH 0.08]
set west [env_or REGION_WEST 0.05]
set east [env_or REGION_EAST 0.06]
set band_h [expr {(1.0 - $south - $north) / 4}]

# Regions as shares of the core: name x0 y0 x1 y1
set regions {}
lappend regions [list south_strip 0 0 1 $south]
lappend regions [list south_west_half 0 0 0.5 $south]
lappend regions [list south_east_half 0.5 0 1 $south]
lappend regions [list north_strip 0 [expr {1 - $north}] 1 1]
lappend regions [list north_west_half 0 [expr {1 - $north}] 0.5 1]
lappend regions [list north_east_half 0.5 [expr {1 - $north}] 1 1]
lappend regions [list west_column 0 $south $west [expr {1 - $north}]]
lappend regions [list east_column [expr {1 - $east}] $south 1 [expr {1 - $north}]]
for {set r 0} {$r < 4} {incr r} {
  set y0 [expr {$south + $r * $band_h}]
  lappend regions [list band_$r $west $y0 [expr {1 - $east}] [expr {$y0 + $band_h}]]
}
set array_mid [expr {($west + 1 - $east) / 2}]
lappend regions [list bands_west_half $west $south $array_mid [expr {1 - $north}]]
lappend regions [list bands_east_half $array_mid $south [expr {1 - $east}] [expr {1 - $north}]]
lappend regions [list core 0 0 1 1]

# Classify an instance by its name and master
proc unit_of {name master_name inst} {
  set n [string map {\\ {}} $name]
  if {[string match TAP* $n] || [string match PHY_* $n] || [string match *FILL* $master_name] || [string match *DECAP* $master_name]
      || [string match *fill_* $master_name] || [string match *TAPCELL* $master_name]} { return physical }
  if {[regexp {^g_band\[(\d)\]\.u_band} $n -> r]} { return band$r }
  if {[regexp {^u_chip_history\.g_band\[(\d)\]} $n -> r]} { return history_copy }
  if {[string match u_chip_history.* $n]} { return history }
  if {[string match u_sample_pipe.* $n]} { return sample_pipe }
  if {[string match u_ahb_regs.* $n]} { return ahb }
  if {[string match u_cfg_cdc.* $n]} { return cdc }
  if {[string match u_frame_ctrl.* $n]} { return frame }
  if {[regexp {^g_tx\[\d\]\.u_codegen} $n]} { return codegen }
  if {[string match u_readout.* $n]} { return readout }
  if {[regexp {^hold} $n]} { return hold_buffers }
  if {[regexp {^scan_enable} $n]} { return scan_enable }
  if {[regexp {^(clkbuf|clkload|clk_)} $n]} { return clock }
  if {[regexp {^(rebuffer|split|net|input|output|wire|place|buffer|gain|repair|max_)} $n]} { return buffers }
  if {[regexp {^clk} $n] || [string match CTS* $n] || [string match cts* $n]} { return clock }
  return {}
}

# Name the units of the registers, and spread them to the logic by its nets
set insts [$block getInsts]
set label [dict create]
set unlabeled {}
foreach inst $insts {
  set u [unit_of [$inst getName] [[$inst getMaster] getName] $inst]
  if {$u ne ""} {
    dict set label $inst $u
  } else {
    lappend unlabeled $inst
  }
}
set seeds [dict size $label]
for {set pass 0} {$pass < 12 && [llength $unlabeled] > 0} {incr pass} {
  set next {}
  set found {}
  foreach inst $unlabeled {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      if {[llength [$net getITerms]] > 64} { continue }
      foreach other [$net getITerms] {
        set o [$other getInst]
        if {$o eq $inst} { continue }
        if {[dict exists $label $o]} {
          set u [dict get $label $o]
          if {$u in {buffers hold_buffers scan_enable clock physical}} { continue }
          dict incr votes $u
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend next $inst
    } else {
      set best {}
      set best_count -1
      dict for {u c} $votes {
        if {$c > $best_count} { set best $u; set best_count $c }
      }
      lappend found $inst $best
    }
  }
  foreach {inst u} $found { dict set label $inst $u }
  set unlabeled $next
}
foreach inst $unlabeled { dict set label $inst other }

# Sum the cell area of each region, clipped to its box
set out [open $::env(REGION_OUT) w]
puts $out "database $::env(FLOW_INPUT_DB)"
puts $out [format "core %.3f x %.3f um, shares south %.3f north %.3f west %.3f east %.3f" [expr {$cw / $dbu}] [expr {$ch / $dbu}] $south $north $west $east]
puts $out [format "%-16s %10s %10s %10s %10s %7s %7s  %s" region area_um2 fixed_um2 movable_um2 total_um2 density free_den units]
set unit_total [dict create]
foreach region $regions {
  lassign $region name fx0 fy0 fx1 fy1
  set rx0 [expr {$cx0 + $fx0 * $cw}]
  set ry0 [expr {$cy0 + $fy0 * $ch}]
  set rx1 [expr {$cx0 + $fx1 * $cw}]
  set ry1 [expr {$cy0 + $fy1 * $ch}]
  set fixed 0.0
  set movable 0.0
  set units [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set ox [expr {min([$box xMax], $rx1) - max([$box xMin], $rx0)}]
    if {$ox <= 0} { continue }
    set oy [expr {min([$box yMax], $ry1) - max([$box yMin], $ry0)}]
    if {$oy <= 0} { continue }
    set a [expr {$ox * double($oy)}]
    set u [dict get $label $inst]
    if {$u eq "physical" && [string match *FILL* [[$inst getMaster] getName]]} { continue }
    if {$u eq "physical" && [string match *fill_* [[$inst getMaster] getName]]} { continue }
    if {$u eq "physical" && [string match *DECAP* [[$inst getMaster] getName]]} { continue }
    if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
      set fixed [expr {$fixed + $a}]
    } else {
      set movable [expr {$movable + $a}]
    }
    dict set units $u [expr {([dict exists $units $u] ? [dict get $units $u] : 0.0) + $a}]
  }
  set area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
  set scale [expr {double($dbu) * $dbu}]
  set total [expr {$fixed + $movable}]
  set unit_text {}
  foreach {u a} [lsort -stride 2 -index 1 -real -decreasing [dict get [dict create {*}$units]]] {
    if {$a / $scale >= 0.005 * $area / $scale} {
      lappend unit_text [format "%s=%.1f" $u [expr {$a / $scale}]]
    }
  }
  puts $out [format "%-16s %10.1f %10.1f %10.1f %10.1f %6.1f%% %6.1f%%  %s" $name [expr {$area / $scale}] [expr {$fixed / $scale}] \
    [expr {$movable / $scale}] [expr {$total / $scale}] [expr {100 * $total / $area}] \
    [expr {$area > $fixed ? 100 * $movable / ($area - $fixed) : 0}] [join $unit_text " "]]
}

# Map the density on a grid of bins, with each cell clipped to the bins
set nx 24
set ny 16
set bw [expr {$cw / $nx}]
set bh [expr {$ch / $ny}]
set bins [dict create]
foreach inst $insts {
  set m [[$inst getMaster] getName]
  if {[string match *FILL* $m] || [string match *fill_* $m] || [string match *DECAP* $m]} { continue }
  set box [$inst getBBox]
  set bx0 [expr {max(0, int(([$box xMin] - $cx0) / $bw))}]
  set bx1 [expr {min($nx - 1, int(([$box xMax] - 1 - $cx0) / $bw))}]
  set by0 [expr {max(0, int(([$box yMin] - $cy0) / $bh))}]
  set by1 [expr {min($ny - 1, int(([$box yMax] - 1 - $cy0) / $bh))}]
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    for {set by $by0} {$by <= $by1} {incr by} {
      set ox [expr {min([$box xMax], $cx0 + ($bx + 1) * $bw) - max([$box xMin], $cx0 + $bx * $bw)}]
      set oy [expr {min([$box yMax], $cy0 + ($by + 1) * $bh) - max([$box yMin], $cy0 + $by * $bh)}]
      if {$ox > 0 && $oy > 0} {
        dict set bins $bx,$by [expr {([dict exists $bins $bx,$by] ? [dict get $bins $bx,$by] : 0.0) + $ox * $oy}]
      }
    }
  }
}
set bin_area [expr {$bw * $bh}]
puts $out "density map, percent, $nx x $ny bins, north at the top"
for {set by [expr {$ny - 1}]} {$by >= 0} {incr by -1} {
  set line [format "%5.2f |" [expr {($by + 0.5) / $ny}]]
  for {set bx 0} {$bx < $nx} {incr bx} {
    set a [expr {[dict exists $bins $bx,$by] ? [dict get $bins $bx,$by] : 0.0}]
    append line [format "%4.0f" [expr {100 * $a / $bin_area}]]
  }
  puts $out $line
}

# Sum up the bins that lie wholly inside the bands
set values {}
for {set bx 0} {$bx < $nx} {incr bx} {
  for {set by 0} {$by < $ny} {incr by} {
    if {$bx * 1.0 / $nx >= $west && ($bx + 1) * 1.0 / $nx <= 1 - $east && $by * 1.0 / $ny >= $south && ($by + 1) * 1.0 / $ny <= 1 - $north} {
      lappend values [expr {100 * ([dict exists $bins $bx,$by] ? [dict get $bins $bx,$by] : 0.0) / $bin_area}]
    }
  }
}
set values [lsort -real $values]
set count [llength $values]
set over80 0
set over85 0
foreach v $values { if {$v >= 80} { incr over80 }; if {$v >= 85} { incr over85 } }
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
puts $out [format "band bins: %d, mean %.1f %%, 90th percentile %.1f %%, max %.1f %%, %d at 80 %% or more, %d at 85 %% or more" \
  $count $mean [lindex $values [expr {int(0.9 * ($count - 1))}]] [lindex $values end] $over80 $over85]

# Count the buffers that repair added, with the density of the bin each stands in
foreach kind {hold_buffers buffers} {
  set n 0
  set in_bands 0
  set crowded 0
  foreach inst $insts {
    if {[dict get $label $inst] ne $kind} { continue }
    set box [$inst getBBox]
    set fx [expr {(([$box xMin] + [$box xMax]) / 2.0 - $cx0) / $cw}]
    set fy [expr {(([$box yMin] + [$box yMax]) / 2.0 - $cy0) / $ch}]
    set bx [expr {min($nx - 1, int($fx * $nx))}]
    set by [expr {min($ny - 1, int($fy * $ny))}]
    set d [expr {100 * ([dict exists $bins $bx,$by] ? [dict get $bins $bx,$by] : 0.0) / $bin_area}]
    incr n
    if {$fx >= $west && $fx <= 1 - $east && $fy >= $south && $fy <= 1 - $north} { incr in_bands }
    if {$d >= 80} { incr crowded }
  }
  puts $out [format "%s: %d, %d in the bands, %d in bins at 80 %% or more" $kind $n $in_bands $crowded]
}

# Count the units by the whole core
puts $out "unit areas in the core"
set totals [dict create]
set counts [dict create]
foreach inst $insts {
  set u [dict get $label $inst]
  set box [$inst getBBox]
  dict set totals $u [expr {([dict exists $totals $u] ? [dict get $totals $u] : 0.0) + [$box dx] * double([$box dy])}]
  dict incr counts $u
}
foreach {u a} [lsort -stride 2 -index 1 -real -decreasing $totals] {
  puts $out [format "  %-14s %6d cells %10.1f um2" $u [dict get $counts $u] [expr {$a / double($dbu) / $dbu}]]
}
puts $out "seeded $seeds instances by name, [llength $unlabeled] left unlabeled"
close $out
puts "region density: wrote $::env(REGION_OUT)"
