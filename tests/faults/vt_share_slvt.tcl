# deliberate test bug: swaps three of every five RVT cells for their SLVT twins in a copy of the final ASAP7 layout
# Run in the router with FLOW_HOME, FLOW_INPUT_DEF and FLOW_OUTPUT_DEF set.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_def $::env(FLOW_INPUT_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap the masters in place, since twins share their size and pins
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    continue
  }
  incr index
  set twin [$db findMaster ${stem}SL]
  if {$index % 5 < 3 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "vt share fault: swapped $swapped cells to SLVT"
write_def $::env(FLOW_OUTPUT_DEF)
