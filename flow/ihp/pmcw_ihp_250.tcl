# IHP SG13G2 settings of the 250 MHz grade

# Stop a netlist that no longer fits
# The layout of the grade adds 5.7 % to the cells of the scan-swapped netlist (744,274 to 786,816 um2 in trial A1), so a
# netlist above 0.63 / 1.057 = 59.6 % of the core at the floorplan would end above the release's aim of 63 %. Release
# 1.5 adds the tap-change handover and the fabric side's core-reset flops, which take the netlist to 59.96 %, so the
# stop stands at 60 % and the settings at the end keep the layout within the utilization check.
set floorplan_utilization_limit 0.600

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
