#!/usr/bin/env tclsh
# Kit cell models for the four-state runs

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: kit_models.tcl KIT OUT_DIR ?NETLIST?"
  exit 2
}
lassign $argv kit out_dir netlist

# Stop with a failure that names the cause
proc fail {message} {
  puts "kit models: $message"
  puts "kit models: FAIL"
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

# List the kit's own Verilog models
# ASAP7 ships RVT models only, so the other flavors are copied from them under their own names.
switch $kit {
  asap7 {
    set model_files [lsort [glob $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]]
  }
  ihp {
    set model_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    set model_files [list $model_dir/sg13g2_udp.v $model_dir/sg13g2_stdcell.v]
  }
  default {
    fail "unknown kit $kit"
  }
}
set modules [dict create]
foreach path $model_files {
  set text [read_file $path]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+([A-Za-z0-9_]+)} $text] {
    dict set modules $name $path
  }
}
puts "kit models: [dict size $modules] cells in [llength $model_files] files"

# Write the models that the kit lacks
file mkdir $out_dir
set channel [open $out_dir/extra_cells.v w]
puts $channel "// Cell models for flavors that the kit's Verilog lacks, written by scripts/reset_xcheck/kit_models.tcl"

# Copy the RVT model of each other flavor that the netlist uses, under the flavor's name
set missing {}
if {$netlist ne ""} {
  set netlist_text [read_file $netlist]
  set used [lsort -unique [lmap {match cell} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $netlist_text] {set cell}]]
  foreach cell $used {
    if {$cell in {module input output wire} || [dict exists $modules $cell]} {
      continue
    }
    if {$kit eq "asap7" && [regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell -> stem flavor] && [dict exists $modules ${stem}R]} {
      set text [read_file [dict get $modules ${stem}R]]
      if {![regexp -indices -line "^\\s*module\\s+${stem}R\\M" $text start]} {
        fail "cannot find the model of ${stem}R"
      }
      set start [lindex $start 0]
      set end [string first endmodule $text $start]
      if {$end < 0} {
        fail "the model of ${stem}R has no end"
      }
      set body [string range $text $start [expr {$end + [string length endmodule] - 1}]]
      puts $channel [regsub "module\\s+${stem}R" $body "module $cell"]
      dict set modules $cell $out_dir/extra_cells.v
      continue
    }
    lappend missing $cell
  }
}
close $channel
if {[llength $missing] > 0} {
  fail "no model for [join $missing {, }]"
}

# List the model files for the simulator
set channel [open $out_dir/models.f w]
foreach path [concat $model_files [list $out_dir/extra_cells.v]] {
  puts $channel [file normalize $path]
}
close $channel
puts "kit models: wrote $out_dir/models.f"
