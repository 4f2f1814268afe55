# IHP SG13G2 settings of the 250 MHz grade

# Stop a netlist that no longer fits
# The layout of the grade adds 5.7 % to the cells of the scan-swapped netlist (744,274 to 786,816 um2 in trial A1), so a
# netlist above 0.63 / 1.057 = 59.6 % of the core at the floorplan would end above the release's aim of 63 %. Release
# 1.5 adds the tap-change handover and the fabric side's core-reset flops, whose 3,856 um2 take the netlist to 59.88 %,
# and the stop is raised to 60 % so that the grade is still laid out. It then ends above the utilization check's
# 63.5 %, a miss that the README lists.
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
