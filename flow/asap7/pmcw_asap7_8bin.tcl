# ASAP7 settings of the eight-bin derivative

# Freeze the outline
# The first routed pass at a trial outline of 295 rows and 2,384 sites (trial N1) held 6,295.5 um2 of cells and 38.8 um2
# of taps. Taps grow with the core, so 6,295.5 / (0.62 - 38.8 / 10,253.8) = 10,217 um2 of core gives 62 %. At 1.6:1 with
# margins of 1.08 um the nearest outline is 294 rows of 0.27 um and 2,376 sites of 0.054 um (128.304 x 79.380 um), and a
# die of 130.464 x 81.540 um (1.6000:1).
set core_rows 294
set core_sites 2376
set die_size {130.464 81.540}

# Stop a netlist that no longer fits
# The layout added 6.3 % to the cells and taps of the scan-swapped netlist (5,958.5 to 6,334.3 um2 in trial N1), so a
# netlist above 0.63 / 1.063 = 59.2 % of the core at the floorplan would end above the target.
set floorplan_utilization_limit 0.592

# Power grid
# The M9 straps run 79 um between their feed points at both ends, and in trial N1 the drop rose from 12 mV at the ends
# to 30 mV in the middle of the core. Straps of 2.4 um instead of 1.6 um carry the same current with two thirds of the
# drop along them. Four cuts a row at the rails keep a stack joined to its rail where cells crowd two of them, since two
# stacks lost both of their cuts in trial N1 and their rails drew the worst drop of the core.
set grid_straps {
  {M9 2.4 10.8 2.7}
}
set grid_connects {
  {M1 M9 {-max_columns 4 -cut_pitch {0.114 0.114}}}
}
