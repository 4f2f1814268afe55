# IHP SG13G2 settings of the 250 MHz grade

# Stop a netlist that no longer fits
# The layout adds 5.1 % to the cells of the floorplan (753,419 to 792,022 um2 in trial G10), so the check's 63.5 %
# holds a netlist of up to 0.635 / 1.051 = 60.4 % of the core. The scan-swapped netlist takes 60.30 %.
set floorplan_utilization_limit 0.604

# Repair setup at placement as well
# At 4 ns single small cells of the outer select and of the replica flags drive wires across the core, and the placed
# layout missed by 0.32 ns before the tree (trial A2). Repair to zero slack is enough there, since the tree stage
# repairs again with its margin, and any margin here stays in the layout as area.
set place_setup_margin 0.0

# Repair margins in ns
# Sign-off read the addend stage 47 ps below the flow's figure after extraction (trial A1), so setup repair aims 0.15 ns
# above the period instead of the kit's 0.1. Margins of 0.2 and 0.25 ended above 63.5 % of the core (trials A6, A4).
set eco_setup_margin 0.15

# Keep the tree, the flops and the repair small
# The core is frozen, and on the mended netlist the settings above alone ended at 64.24 % (run K13). Leaves of
# sg13g2_buf_2 in the tree, setup repair after the tree that keeps every cone of logic as synthesized, and scan twins
# at drive 1 (synthesis picks drive 2 for 197 flops, which repair may size up again) ended at 63.39 % at global route,
# with +0.21 ns of setup in the flow (trials X1 to X8 and Y1 to Y7).
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco_setup_options {-skip_pin_swap}
set scan_twin_format {sg13g2_sdfrbp%s_1}

# Let the leaves of the tree reach 180 ps
# At the kit's 120 ps the tree sizes 674 of its 972 leaves to sg13g2_buf_4 or larger, and takes 19,485 um2. A leaf of
# sg13g2_buf_2 drives its eight registers within 180 ps at the slow corner, which a 4 ns period affords, and the tree
# then takes 16,143 um2 with 1,125 of its 1,384 cells at drive 2 (trial G10).
set clock_max_slew 0.18

# Size cells down again on paths with slack
# After setup repair on the routed wires, the cells of paths with slack beyond the margin are sized down, which takes
# about 3,700 um2 off at global route and leaves the worst slack at +0.10 ns after detailed routing (trials G1 and G7).
set eco_recover_power 100
