# Flow setup

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_KIT)
source $flow_dir/$kit/settings.tcl
# Take the settings by which the level differs from its kit
# A stage that reads more of the kit's settings takes them again after those.
proc source_level_settings {} {
  if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
    uplevel #0 [list source $::env(FLOW_LEVEL_SETTINGS)]
  }
}
source_level_settings
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, the fast one as well for the stages that repair hold, or one named corner alone
if {[info exists ::env(FLOW_CORNER)]} {
  foreach library [set $::env(FLOW_CORNER)_libraries] {
    read_liberty $library
  }
} elseif {[info exists ::env(FLOW_CORNERS)]} {
  define_corners slow fast
  foreach library $slow_libraries {
    read_liberty -corner slow $library
  }
  foreach library $fast_libraries {
    read_liberty -corner fast $library
  }
} else {
  foreach library $slow_libraries {
    read_liberty $library
  }
}

# Read the netlist or the last stage
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design pmcw_top
}

# Set the wire values
source $rc_script
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach layer_resistance $grid_layer_resistance {
  lassign $layer_resistance layer resistance
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
