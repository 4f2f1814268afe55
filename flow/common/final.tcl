# Final stage

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)
set final $::env(FLOW_FINAL)

# Find the feed points at the ends of the top straps
# The chip's grid continues the block's top straps, so each strap is fed where it meets the die edge.
set pin_layer [[ord::get_db_tech] findLayer [lindex $grid_pin_layers 0]]
set signoff_text [read [open $::env(FLOW_SIGNOFF)]]
set mismatches 0
foreach net_name {VDD VSS} {
  set sources $reports/${net_name}_sources.csv
  set channel [open $sources w]
  set count 0
  set feed_points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $pin_layer} {
        continue
      }
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      if {[$box getDX] > [$box getDY]} {
        set ends [list [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]] [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      } else {
        set ends [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]]
      }
      foreach end $ends {
        lassign $end x y
        set x [expr {min(max($x, [$box xMin] + $width * $dbu / 2), [$box xMax] - $width * $dbu / 2) / double($dbu)}]
        set y [expr {min(max($y, [$box yMin] + $width * $dbu / 2), [$box yMax] - $width * $dbu / 2) / double($dbu)}]
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $width [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]]
        lappend feed_points [format "%s %.3f %.3f" [$pin_layer getName] $x $y]
        incr count
      }
    }
  }
  close $channel
  puts "final: $count feed points on [$pin_layer getName] for $net_name"
  if {$count == 0} {
    puts "final: FAIL $net_name has no strap on [$pin_layer getName] to feed"
    incr mismatches
    continue
  }

  # Compare the feed points with the sources that sign-off is given
  # The points follow the outline, so they must be written anew into the sign-off configuration when the outline changes.
  if {![regexp "(?n)^sources\\.$net_name = \\\[(.*)\\\]$" $signoff_text -> list_text]} {
    puts "final: FAIL $::env(FLOW_SIGNOFF) has no sources.$net_name list on one line"
    incr mismatches
    continue
  }
  set source_pattern {\["([^"]+)", (-?[0-9]+\.?[0-9]*), (-?[0-9]+\.?[0-9]*)\]}
  set given {}
  foreach {-> layer x y} [regexp -all -inline $source_pattern $list_text] {
    lappend given [format "%s %.3f %.3f" $layer $x $y]
  }
  regsub -all $source_pattern $list_text {} rest
  if {[string trim $rest ", "] ne ""} {
    puts "final: FAIL the sources.$net_name list of $::env(FLOW_SIGNOFF) holds entries other than \[\"layer\", x, y\]: [string range [string trim $rest ", "] 0 80]"
    incr mismatches
    continue
  }
  if {[lsort $given] eq [lsort $feed_points]} {
    puts "final: PASS the $net_name sources of $::env(FLOW_SIGNOFF) are the strap ends"
    continue
  }
  set extra [lmap point $given {expr {$point ni $feed_points ? $point : [continue]}}]
  set missing [lmap point $feed_points {expr {$point ni $given ? $point : [continue]}}]
  puts "final: FAIL the $net_name sources of $::env(FLOW_SIGNOFF) differ from the strap ends in $sources"
  puts "final: $net_name sources off the strap ends [llength $extra] of [llength $given],\
    strap ends without a source [llength $missing] of $count"
  foreach point [lrange $extra 0 9] {
    puts "final: $net_name source $point is no strap end"
  }
  foreach point [lrange $missing 0 9] {
    puts "final: $net_name strap end $point is no source"
  }
  incr mismatches
}

# Stop ahead of the outputs on any difference
# Sign-off feeds the grid at the configured sources, and a drop it passes at other points says nothing of this layout.
# Stopping before the database is written leaves the stage to run again at the next make.
if {$mismatches > 0} {
  puts "final: FAIL no final layout is written while the sign-off sources differ from the strap ends"
  exit 1
}

# Write the layout before extraction, which drops the router's patches
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $final.v

# Check the routing and the placement
check_placement -verbose
detailed_route -check_only -output_drc $reports/final_drc.rpt
puts "final: [check_antennas -report_file $reports/antenna.rpt] antenna violations"

# Extract the wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Report one mode at both corners
proc report_mode {mode reports} {
  puts "final: $mode mode"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock -digits 3 > $reports/${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock -digits 3 > $reports/${mode}_${corner}_hold.rpt
  }
}

# Time the functional mode
report_mode func $reports
report_clock_skew -digits 3

# Check slew, load and fanout with the scan enable tree in view, which the case analysis of scan_en hides
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
read_sdc $::env(FLOW_SDC)
report_design_area
report_cell_usage > $reports/cells.rpt

# Time the shift mode
read_sdc $::env(FLOW_SHIFT_SDC)
report_mode shift $reports

# Go back to the functional mode, whose clocks set the power for the drop
read_sdc $::env(FLOW_SDC)

# Estimate the static drop from the feed points
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner slow -vsrc $reports/${net_name}_sources.csv \
    -voltage_file $reports/${net_name}_voltage.csv

  # Find the worst drop
  set worst 0.0
  set channel [open $reports/${net_name}_voltage.csv]
  foreach line [split [read $channel] \n] {
    set fields [split $line ,]
    if {[llength $fields] >= 3 && [string is double -strict [lindex $fields end]]} {
      set level [lindex $fields end]
      set drop [expr {$net_name eq "VDD" ? $supply_voltage - $level : $level}]
      set worst [expr {max($worst, $drop)}]
    }
  }
  close $channel
  set share [expr {100 * $worst / $supply_voltage}]

  # Report the drop without a verdict
  # The timer's default switching activity is not the workload's, so the figure only compares layouts, and sign-off
  # judges the drop at the workload's power.
  puts [format "final: %s drop %.2f mV, %.2f %% of %.2f V at the default activity, limit %.1f %% at the workload" \
    $net_name [expr {1000 * $worst}] $share $supply_voltage $ir_limit_pct]
}
