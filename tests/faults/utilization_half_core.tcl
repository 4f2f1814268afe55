# deliberate test bug: removes the upper half of the rows from a copy of the final layout, which shrinks the core
# Run in the router with FLOW_HOME, FLOW_KIT, FLOW_INPUT_DEF and FLOW_OUTPUT_DEF set.

source [file join [file dirname [info script]] .. .. flow $::env(FLOW_KIT) settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(FLOW_INPUT_DEF)
set block [ord::get_db_block]

# Drop every row above the middle of the core
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $middle} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "utilization fault: removed $removed rows"
write_def $::env(FLOW_OUTPUT_DEF)
