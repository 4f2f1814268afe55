# Abstract

source [file join [file dirname [info script]] setup.tcl]
set handoff $::env(FLOW_HANDOFF)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $handoff.lef
puts "handoff: wrote $handoff.lef"
