# IHP SG13G2 ECO settings

# Hold repair cell
set eco_hold_buffer sg13g2_dlygate4sd1_1

# Cells that an ECO may place
set eco_dont_use $dont_use_cells

# Repair margins in ns
# A hold margin of 30 ps has been seen to leave nothing at sign-off on this kit, so repair aims for 60.
set eco_setup_margin 0.1
set eco_hold_margin 0.06

# Setup repair options after the tree
set eco_setup_options {}

# Share of the paths with slack whose cells are sized down after setup repair on routed wires, in percent
set eco_recover_power 0

# Slew kept in hand on routed wires, in percent of each limit
set eco_slew_margin 10
