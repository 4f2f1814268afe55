# deliberate test bug: takes the scan mux off the first core-reset flop of a placed layout, so that its D takes the data alone

read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]

# Find the mux cells and the data net in front of them
set cells {}
foreach role {inverter hold select} {
  set inst [$block findInst scan_mux_0_$role]
  if {$inst eq "NULL"} {
    puts "scan mux removed: the layout has no scan_mux_0_$role"
    exit 1
  }
  $inst setDoNotTouch 0
  dict set cells $role $inst
}
set data_net [[[dict get $cells inverter] findITerm A] getNet]
set select_net [[[dict get $cells select] findITerm Y] getNet]

# Join the flop's D to the data net and remove the mux
set flops {}
foreach iterm [$select_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend flops [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect $data_net
  }
}
dict for {role inst} $cells {
  odb::dbInst_destroy $inst
}
puts "scan mux removed: $flops takes its data directly"
write_db $::env(FLOW_OUTPUT_DB)
