# Hand-off views

source [file join [file dirname [info script]] setup.tcl]
set handoff $::env(FLOW_HANDOFF)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $handoff.lef
puts "handoff: wrote $handoff.lef"

# Extract the wires
# The kit's extraction rules hold one process corner, so the same parasitics serve the slow and the fast timing models.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff.spef
puts "handoff: wrote $handoff.spef"
