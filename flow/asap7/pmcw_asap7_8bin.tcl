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

# Spare cells
# A group holds the cells that small changes of this block take, with the drive strengths that synthesis and repair
# use most in this layout, since synthesis keeps off the xp cells. XOR2x2 is one site narrower than XOR2x1. The
# AOI22 and OAI22 are the xp5 cells (6 sites against 10), because a band row leaves at most 53 free sites between
# the slot columns and the grid's via stacks, and a group must fit two such rows. Every hold-delay cell of the kit is
# an xp cell, so the group takes the smallest, HB1xp67. The first input of each cell takes the tie named here and
# its other inputs alternate, because two inputs of one cell on one tie let the router join them by an M1 patch across
# a pin stub, which the routing ECO could not clear (NOR2x1 A and XOR2x2 B were seen). The flops take their data
# from the high tie: a spare flop that holds 0 resembles the configuration bits that stay at 0 through random runs,
# and the equivalence proof left two such pairs on snapshot_clk undecided.
set spare_group_cells {
  {flop_0 SDFHx1_ASAP7_75t_R high}
  {flop_1 SDFHx1_ASAP7_75t_R high}
  {inv_0 INVx1_ASAP7_75t_R low}
  {inv_1 INVx1_ASAP7_75t_R high}
  {buffer BUFx2_ASAP7_75t_R low}
  {delay HB1xp67_ASAP7_75t_R low}
  {nand2 NAND2x1_ASAP7_75t_R high}
  {nor2 NOR2x1_ASAP7_75t_R low}
  {aoi22 AOI22xp5_ASAP7_75t_R low}
  {oai22 OAI22xp5_ASAP7_75t_R high}
  {xor2 XOR2x2_ASAP7_75t_R low}
}
set spare_tie_cells {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}

# Group grid
# The groups stand on a grid of the core's area over the group count (15.6 um), one row of groups to each band and
# strip, so that every cell has a group within about 15 um. Each region first takes the groups that the reach needs,
# and the rest go where the logic outweighs its groups, which is the bands.
set spare_group_count 42
set spare_reach 15.0
# A row of a group stays within the 92 sites between two via stacks of the grid.
set spare_row_sites 92
set spare_region_units {
  north_strip {u_ahb_regs.*}
  south_strip {u_frame_ctrl.* u_cfg_cdc.* u_chip_history.* g_tx*}
  west_column {u_sample_pipe.input_*}
  east_column {u_readout.*}
}

# Spare flop clocks
# The strips hold the configuration registers, where changes of this block have landed, so they carry at least the
# flops that release 1.1's change took, shared out over their groups and their gated clocks in turn.
set spare_default_clock core_clk
set spare_region_clocks {
  north_strip {hclk u_ahb_regs.u_snapshot_gate}
  south_strip {core_clk u_cfg_cdc.u_pending_gate u_cfg_cdc.u_active_gate}
}
set spare_region_flops {north_strip 16 south_strip 24}
