# ASAP7 ECO settings

# Hold repair cell
set eco_hold_buffer BUFx2_ASAP7_75t_R

# Cells that an ECO may place
set eco_dont_use $dont_use_cells

# Repair margins in ps
set eco_setup_margin 10
set eco_hold_margin 8

# Slew kept in hand on routed wires, in percent of each limit
set eco_slew_margin 10
