# Global placement stage

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)

# Stop on endpoints that the constraints leave untimed
# The constraint check also lists endpoints that only a set_max_delay times, so each listed pin is searched for a timed path.
set gaps_report $::env(FLOW_OUTPUT)_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $gaps_report
set untimed {}
foreach line [split [read [open $gaps_report]] \n] {
  if {[regexp {^Warning:} $line]} {
    set section $line
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    set endpoint [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {![string match "*unconstrained endpoint*" $section] || $endpoint eq ""
        || [catch {find_timing_paths -to $endpoint -path_delay max} paths] || [llength $paths] == 0} {
      lappend untimed $name
    }
  }
}
if {[llength $untimed] > 0} {
  puts "global placement: untimed [lrange $untimed 0 19]"
  error "global placement: the constraints leave [llength $untimed] endpoints untimed"
}

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Place for timing around the locked slots
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_wns
report_tns

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
