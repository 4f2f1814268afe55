# deliberate test bug: cuts chain 5 in the middle by tying the scan input of one flop low in a copy of the netlist
# Usage: tclsh scan_cut_chain.tcl KIT NETLIST PLACE_DIR OUT_NETLIST

lassign $argv kit netlist place_dir out_netlist
set data_pin [dict get {asap7 SI ihp SCD} $kit]

# Find the flop in the middle of chain 5
set channel [open $place_dir/scan_order.txt]
set flops {}
while {[gets $channel line] >= 0} {
  if {[regexp {^5\s+(\d+)\s+[01]\s+(\S+)\s*$} $line -> place flop]} {
    lappend flops $flop
  }
}
close $channel
set place [expr {[llength $flops] / 2}]
set flop [lindex $flops $place]

# Tie its scan input low
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "\\$flop " $text]
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
  puts "scan cut: $flop is not in the netlist"
  exit 1
}
set instance [string range $text $start $end]
set cut [regsub "\\.$data_pin\\(\[^)\]*\\)" $instance ".$data_pin\(1'b0\)"]
if {$cut eq $instance} {
  puts "scan cut: $flop has no $data_pin connection"
  exit 1
}
set channel [open $out_netlist w]
puts -nonewline $channel [string replace $text $start $end $cut]
close $channel
puts "scan cut: chain 5 cut at place $place, $flop"
