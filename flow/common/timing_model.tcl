# Timing model of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
set model $::env(FLOW_MODEL)

# Copy the stand-alone constraints of this corner without the port drivers
# The model counts an input's driving cell into every arc from that port, so it is written with ideal input edges and
# the level above adds its own drivers.
set channel [open $::env(FLOW_SDC)]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_constraints $::env(FLOW_MODEL_SDC)
set channel [open $model_constraints w]
puts -nonewline $channel $text
close $channel

# Find the one factor of each side of the on-chip variation
set derates {early 1.0 late 1.0}
foreach side {early late} {
  set factors {}
  foreach line [regexp -all -inline -line "^set_timing_derate .*-$side .*$" $text] {
    if {![regexp "^set_timing_derate -$side -(cell|net)_delay (\[0-9.\]+)$" $line -> kind factor]} {
      error "handoff: cannot carry '$line' into the model as one factor"
    }
    lappend factors $factor
  }
  if {[llength [lsort -unique -real $factors]] > 1} {
    error "handoff: the $side derates of cells and nets differ ($factors), so the model cannot carry them as one factor"
  }
  if {$factors ne {}} {
    dict set derates $side [lindex $factors 0]
  }
}

# Read the parasitics, then the constraints
read_spef $::env(FLOW_SPEF)
read_sdc $model_constraints
puts "handoff: $corner corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model, then its clock-to-output tables again from the timer
write_timing_model -library_name pmcw_top_$corner -cell_name pmcw_top $model
source [file join [file dirname [info script]] timing_model_retime.tcl]

# Scale the delay tables by the derates
# The writer applies the derates to the setup, hold and pulse checks but writes the clock to output and clock tree
# delays without them. Every cell and net delay of a path carries the same factor, so the scaled table is the derated
# path, and the model then holds the block's on-chip variation in every arc. Early arcs are the ones with an sdf_cond.
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set kind {}
set early 0
set factor {}
set scaled 0
set output {}
foreach line $lines {
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set kind {}
    set early 0
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
    if {$kind in {rising_edge falling_edge combinational combinational_rise combinational_fall}} {
      set factor [dict get $derates [expr {$early ? "early" : "late"}]]
    } elseif {$kind eq "min_clock_tree_path"} {
      set factor [dict get $derates early]
    } elseif {$kind eq "max_clock_tree_path"} {
      set factor [dict get $derates late]
    } else {
      error "handoff: no derate for a delay table of a $kind arc in $model"
    }
    incr scaled
  } elseif {$factor ne {} && [regexp {^\s*\}} $line]} {
    set factor {}
  } elseif {$factor ne {} && [regexp {^(\s*(values)?\(?)"([^"]*)"(.*)$} $line -> head - numbers tail]} {
    set values {}
    foreach value [split $numbers ,] {
      lappend values [format %.6g [expr {$value * $factor}]]
    }
    set line "$head\"[join $values ,]\"$tail"
  }
  lappend output $line
}
set channel [open $model w]
puts -nonewline $channel [join $output \n]
close $channel
puts "handoff: scaled $scaled delay tables by the derates, early [dict get $derates early], late [dict get $derates late]"
puts "handoff: wrote $model"
