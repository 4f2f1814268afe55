# ASAP7 ECO settings

# Hold repair cell
set eco_hold_buffer BUFx2_ASAP7_75t_R

# Cells that an ECO may place
set eco_dont_use $dont_use_cells

# Repair margins in ps
set eco_setup_margin 10
set eco_hold_margin 8

# Setup repair options after the tree
set eco_setup_options {}

# Share of the paths with slack whose cells are sized down after setup repair on routed wires, in percent
set eco_recover_power 0

# Hold margin of the repair on the routed wires in ps
# The new buffers' wires are only estimated until they are routed, so the repair aims 2 ps above the margin that the
# routed layout must keep.
set eco_routed_hold_margin 10

# Slew kept in hand on routed wires, in percent of each limit
set eco_slew_margin 10

# Pin stubs kept free of V1 in a routing ECO
# The deck wants the M1 around a cell's V0 to be a plain wire. On a short M1 stub beside a pin's bar (the input B of
# OR2x2 and A2 of AOI21x1 were seen), the router can join V1 cuts above and below the stub by an M1 patch that crosses
# the cell's V0. Such nets are routed again with V1 blocked beside the pin's bar, to one V1 spacing past the stub's end.
set eco_stub_layer M1
set eco_stub_cut_layer V1
set eco_stub_grow 0.018
