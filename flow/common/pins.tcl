# Pin placement

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Group the ports by edge
set west_ports [get_ports {rx_valid rx_data*}]
set east_ports [get_ports res_*]
set south_ports [get_ports {chip_data* frame_start core_rst_n}]
set north_ports [get_ports {h* scan_*}]
set sided [concat $west_ports $east_ports $south_ports $north_ports [get_ports core_clk]]
foreach port [get_ports *] {
  if {$port ni $sided} {
    error "pins: port [get_full_name $port] has no edge"
  }
}

# Space the receive pins in bit order up the west edge
set receive_pins [list rx_valid]
foreach bit [lsort -integer [lmap port [get_ports rx_data*] {
  regsub {.*\[(\d+)\]$} [get_full_name $port] {\1}
}]] {
  lappend receive_pins "rx_data\[$bit\]"
}
set pitch [expr {($die_height - 2 * $pin_corner_keepout) / [llength $receive_pins]}]
set y [expr {$pin_corner_keepout + $pitch / 2}]
foreach name $receive_pins {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# Put the core clock at the middle of the south edge
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Place the other groups on their edges
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout
