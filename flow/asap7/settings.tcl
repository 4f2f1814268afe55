# ASAP7 settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries
set threshold_flavors {R L}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libraries {}
set fast_libraries {}
# Name each library's release, because the kit ships a second release of the RVT SIMPLE library at FF whose
# delays would replace those of the first when both are read.
set library_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach flavor $threshold_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  dict for {group release} $library_releases {
    lappend slow_libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_$release.lib.gz
    lappend fast_libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_FF_nldm_$release.lib.gz
  }
  lappend slow_libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
  lappend fast_libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_FF_nldm_220123.lib
}
set rc_script $platform_dir/setRC.tcl
# Give the cuts the resistance of the kit's RC script, in ohm, because the technology LEF has none and extraction
# takes it from there.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set site_name asap7sc7p5t
set target_utilization 0.62
set outline_ratio 1.6

# Freeze the outline
# The routed layout held 4,991.6 um2 of cells and 29.6 um2 of taps on a core of 7,543.5 um2. Taps grow with the core,
# so 4,991.6 / (0.62 - 29.6 / 7,543.5) = 8,102 um2 of core gives 62 %. That is 262 rows of 0.27 um and 2,121 sites of
# 0.054 um (114.534 x 70.740 um), and with margins of 1.08 um a die of 116.694 x 72.900 um (1.6007:1).
set core_rows 262
set core_sites 2121
set core_margin {1.08 1.08}
set die_size {116.694 72.900}

# Stop a netlist that no longer fits
# The layout added 6.7 % to the cells and taps of the scan-swapped netlist (4,704.6 to 5,021.2 um2), so a netlist
# above 0.635 / 1.067 = 59.5 % of the core at the floorplan would end above the utilization check's 63.5 %.
# Synthesis draws the cells anew with each change of the RTL, and in release 1.5.1 the netlists of pmcw_asap7 and
# pmcw_asap7_eco1 take 58.33 % and 59.03 % (run K14).
set floorplan_utilization_limit 0.595

# Tracks and taps
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 2.0

# Power grid
set rail_layer M1
set rail_width 0.018
set grid_pin_layers {M9}
set grid_straps {
  {M9 1.6 10.8 2.7}
}
set grid_connects {
  {M1 M9 {-max_columns 2 -cut_pitch {0.114 0.114}}}
}
set grid_rail_straps {
  {M8 0.36 21}
}
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set grid_layer_resistance {{M8 8.4e-3} {M9 8.9e-3}}

# Static drop at the slow corner
set supply_voltage 0.63
set ir_limit_pct 3.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set bottom_route_layer M1
set routing_adjustment 0.25
set antenna_cell {}
# Least distance between grid cuts and other cuts that meet them at a corner, by the kit's deck
set grid_cut_corner_spacing {V1 0.030}

# Fill
set fill_cells {}
foreach flavor $threshold_flavors {
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${size}_ASAP7_75t_$flavor
  }
}

# Scan
set scan_flop_pattern {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_twin_format {SDFH%s_ASAP7_75t_%s}
set scan_data_pin SI
set scan_enable_pin SE
set scan_reset_pin {}
# Scan mux of the flops with an asynchronous reset
# The kit's one flop with an asynchronous reset (DFFASRHQNx1, for the fabric side's two core-reset flops) has no scan
# twin, so it takes the chain through cells in front of D: AO21 (scan_en and the chain, or the held data) behind a
# NOR2 of scan_en and the inverted data. scan_en then drives plain gate inputs alone, and no inverter joins its tree.
set mux_flop_pattern {^DFFASRHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_mux_cells {inverter INVx1_ASAP7_75t_R hold NOR2x1_ASAP7_75t_R select AO21x1_ASAP7_75t_R}
set scan_tie_cell {}
set scan_pins_per_tie 8
set scan_band_rows 4
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 16
set scan_enable_span 8

# Placement
# The locked slots take a quarter of each band, and the placer fills the rest of every bin up to this density. At 0.62
# the bands end near 71 % after global route, against 75 % at 0.70, and the west halves of the strips are used.
set place_density 0.62
