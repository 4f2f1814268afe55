#!/usr/bin/env tclsh
# Scan shift simulation

if {[llength $argv] != 4} {
  puts stderr "usage: scan_shift.tcl KIT NETLIST PLACE_DIR WORK_DIR"
  exit 2
}
lassign $argv kit netlist place_dir work_dir
set script_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $script_dir]]
set seed [expr {[info exists ::env(SCAN_SEED)] ? $::env(SCAN_SEED) : 1}]

# Stop with a failure that names the cause
proc fail {message} {
  puts "scan shift: $message"
  puts "SCAN SHIFT FAIL"
  exit 1
}

# Read a file that must exist
proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Set the shift period and the clock-gate pins of the kit
set shift_period_ns [dict get {asap7 10.0 ihp 40.0} $kit]
set gate_pins [dict get {asap7 {ENA SE} ihp {GATE SCE}} $kit]
set gate_pattern [dict get {asap7 {^ICGx[0-9]+[a-z]*_ASAP7_75t_[RLS]+$} ihp {^sg13g2_s?lgcp_[0-9]+$}} $kit]

# Read the chain list
set chains {}
foreach line [split [read_file $place_dir/scan_chains.txt] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line] || [string match "chain *" $line]} {
    continue
  }
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(true|inverted)\s+(\S+)\s+(\S+)\s*$} $line -> chain clock length polarity first last]} {
    fail "unparsed line in scan_chains.txt: $line"
  }
  dict set chains $chain [dict create clock $clock length $length inverted [expr {$polarity eq "inverted"}] last $last]
}
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
  fail "the chain list holds chains [dict keys $chains], not 0 to 7"
}
dict for {chain fields} $chains {
  if {[dict get $fields clock] ne [expr {$chain == 7 ? "hclk" : "core_clk"}]} {
    fail "chain $chain is on [dict get $fields clock], but the testbench shifts it on the other clock"
  }
}

# Read the scan order
set order {}
foreach line [split [read_file $place_dir/scan_order.txt] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line] || [string match "chain *" $line]} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+([01])\s+(\S+)\s*$} $line -> chain place parity flop]} {
    fail "unparsed line in scan_order.txt: $line"
  }
  dict lappend order $chain [list $place $parity $flop]
}

# Find the output pin that a flop drives in the netlist, taking Q where both are connected as the stitch does
set netlist_text [read_file $netlist]
proc output_pin {flop} {
  global netlist_text
  set name [string map {\\ {}} $flop]
  set start [string first "\\$name " $netlist_text]
  # A name of plain characters, such as a spare flop's, stands without the escape
  if {$start < 0} {
    set start [string first " $name (" $netlist_text]
  }
  if {$start < 0} {
    fail "flop $flop is not in the netlist"
  }
  set end [string first ";" $netlist_text $start]
  set instance [string range $netlist_text $start $end]
  if {[regexp {\.Q\(\s*[^\s)]} $instance]} {
    return true
  }
  if {[regexp {\.(QN|Q_N)\(\s*[^\s)]} $instance]} {
    return inverting
  }
  fail "flop $flop drives neither Q nor QN"
}

# Check each chain against the order and take its inversion from the order
set total 0
set longest 0
foreach chain [lsort -integer [dict keys $chains]] {
  set length [dict get $chains $chain length]
  if {![dict exists $order $chain]} {
    fail "chain $chain has no flops in scan_order.txt"
  }
  set flops [dict get $order $chain]
  if {[llength $flops] != $length} {
    fail "chain $chain has $length flops in the chain list and [llength $flops] in the order"
  }
  set expected 0
  foreach entry $flops {
    if {[lindex $entry 0] != $expected} {
      fail "chain $chain has place [lindex $entry 0] where the order needs $expected"
    }
    incr expected
  }
  lassign [lindex $flops end] place parity last_flop
  if {$last_flop ne [dict get $chains $chain last]} {
    fail "chain $chain ends on [dict get $chains $chain last] in the chain list and on $last_flop in the order"
  }
  set inverted [expr {$parity ^ ([output_pin $last_flop] eq "inverting")}]
  if {$inverted != [dict get $chains $chain inverted]} {
    fail "chain $chain ends [expr {$inverted ? "inverted" : "true"}] by the order, but the chain list says otherwise"
  }
  puts [format "scan shift: chain %d on %s, %d flops, scan_out %s" $chain [dict get $chains $chain clock] $length \
    [expr {$inverted ? "inverted" : "true"}]]
  incr total $length
  set longest [expr {max($longest, $length)}]
}
set balanced [expr {($total + 7) / 8}]
puts [format "scan shift: %d flops, longest chain %d, balanced chains %d, so a load takes %d shifts (%.1f %%) more" \
  $total $longest $balanced [expr {$longest - $balanced}] [expr {100.0 * ($longest - $balanced) / $balanced}]]

# Write functional models of the kit's cells from the slow corner
file mkdir $work_dir
set ::env(FLOW_KIT) $kit
source $root/flow/$kit/settings.tcl
set commands ""
foreach library $slow_libraries {
  append commands "read_liberty -ignore_miss_func -ignore_miss_data_latch $library; "
}
append commands "write_verilog -noattr $work_dir/cells.v"
puts "scan shift: writing cell models from [llength $slow_libraries] libraries"
if {[catch {exec yosys -q -p $commands >& $work_dir/cells.log} message]} {
  fail "the cell models were not written: $message"
}

# Model the clock gates, which the libraries give as state tables
set modelled [dict create]
foreach {match name} [regexp -all -inline -line {^module (\S+)\(} [read_file $work_dir/cells.v]] {
  dict set modelled $name 1
}
set used [lsort -unique [lmap {match cell} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $netlist_text] {set cell}]]
set channel [open $work_dir/clock_gates.v w]
puts $channel "// Clock-gate models, written by scripts/scan_shift/scan_shift.tcl"
set gates 0
foreach cell $used {
  if {$cell in {module input output wire} || [dict exists $modelled $cell]} {
    continue
  }
  if {![regexp $gate_pattern $cell]} {
    close $channel
    fail "the netlist uses $cell, which has no model"
  }
  lassign $gate_pins enable test
  puts $channel "module $cell (input CLK, input $enable, input $test, output GCLK);"
  puts $channel "  reg enable_latched;"
  puts $channel "  always @* if (!CLK) enable_latched = $enable | $test;"
  puts $channel "  assign GCLK = CLK & enable_latched;"
  puts $channel "endmodule"
  incr gates
}
close $channel
puts "scan shift: $gates clock-gate models"

# Build the simulation
# Icarus runs from all X, so a flop that the flush does not reach shows as a mismatch.
puts "scan shift: building the netlist simulation"
if {[catch {exec iverilog -g2012 -s scan_shift_tb -o $work_dir/scan_shift.vvp \
    $work_dir/cells.v $work_dir/clock_gates.v $netlist $script_dir/scan_shift_tb.sv >& $work_dir/build.log} message]} {
  fail "the simulation did not build, see $work_dir/build.log"
}

# Shift every chain
set arguments [list +seed=$seed +period_ns=$shift_period_ns]
foreach chain [lsort -integer [dict keys $chains]] {
  lappend arguments +length$chain=[dict get $chains $chain length] +inverted$chain=[dict get $chains $chain inverted]
}
puts "scan shift: shifting at $shift_period_ns ns"
set status [catch {exec vvp -n $work_dir/scan_shift.vvp {*}$arguments >& $work_dir/run.log} message]
set run_log [read_file $work_dir/run.log]
foreach line [split $run_log \n] {
  if {[string match "scan shift:*" $line]} {
    puts $line
  }
}
if {$status != 0 || ![regexp -line {^SCAN SHIFT PASS} $run_log]} {
  fail "the shift simulation failed, see $work_dir/run.log"
}
puts "SCAN SHIFT PASS"
