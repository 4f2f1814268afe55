# Power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
foreach strap $grid_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach connect $grid_connects {
  lassign $connect lower upper options
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}
pdngen

# Lay straps over every few rails of each net
# The via stacks from the rails to the top straps leave no room for straps that run along the rails, so these are drawn over rails of their own net, where they join the stacks.
set tech [ord::get_db_tech]
set rail_layer_object [$tech findLayer $rail_layer]
set core [$block getCoreArea]
foreach strap $grid_rail_straps {
  lassign $strap layer_name width every
  set layer [$tech findLayer $layer_name]
  set half_width [expr {round($width * $dbu / 2)}]
  foreach net_name {VSS VDD} phase [list 0 [expr {$every / 2}]] {
    set net [$block findNet $net_name]
    set rails {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $rail_layer_object && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach center [lrange [lsort -integer -unique $rails] $phase end] {
      if {$count % $every == 0} {
        odb::dbSBox_create $swire $layer [$core xMin] [expr {$center - $half_width}] [$core xMax] [expr {$center + $half_width}] STRIPE
      }
      incr count
    }
    puts "grid: [expr {($count + $every - 1) / $every}] $layer_name straps over the $net_name rails"
  }
}

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
