# IHP SG13G2 settings

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
set slow_libraries [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libraries [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set rc_script $platform_dir/setRC.tcl
set cut_resistance {}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan
set site_name CoreSite
set target_utilization 0.62
set outline_ratio 1.2

# Freeze the outline
# The routed layout held 774,565.5 um2 of cells, so 774,565.5 / 0.62 = 1,249,299 um2 of core gives 62 %. That is
# 269 rows of 3.78 um and 2,560 sites of 0.48 um (1228.80 x 1016.82 um), and with margins of 10.08 and 11.34 um a die
# of 1248.96 x 1039.50 um (1.2015:1).
set core_rows 269
set core_sites 2560
set core_margin {10.08 11.34}
set die_size {1248.96 1039.50}

# Stop a netlist that no longer fits
# The layout added 5.3 % to the cells of the scan-swapped netlist (735,670 to 774,566 um2), so a netlist above
# 0.63 / 1.053 = 59.8 % of the core at the floorplan would end above the target.
set floorplan_utilization_limit 0.598

# Tracks and taps
set tracks_script $platform_dir/make_tracks.tcl
set tap_cell {}
set tap_distance 0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_corner_keepout 20.0

# Power grid
set rail_layer Metal1
set rail_width 0.44
set grid_pin_layers {TopMetal1}
set grid_straps {
  {TopMetal1 2.2 50.4 12.6}
}
set grid_connects {
  {Metal1 TopMetal1 {}}
}
set grid_rail_straps {}
set grid_layer_resistance {}

# Static drop at the slow corner
set supply_voltage 1.08
set ir_limit_pct 2.0

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5
set bottom_route_layer Metal1
set routing_adjustment 0.3
set antenna_cell sg13g2_antennanp
set grid_cut_corner_spacing {}

# Fill
# Decap cells break the Metal1 spacing rule of the kit, so the rows get plain fill only.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Scan
set scan_flop_pattern {^sg13g2_dfrbp(q?)_([12])$}
set scan_twin_format {sg13g2_sdfrbp%s_%s}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_reset_pin RESET_B
set mux_flop_pattern {}
set scan_tie_cell {sg13g2_tiehi L_HI}
set scan_pins_per_tie 8
set scan_band_rows 4
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set scan_enable_span 80

# Placement
# The locked slots take a quarter of each band, and the placer fills the rest of every bin up to this density. At 0.62
# the bands end near 71 % after global route, against 75 % at 0.70, and the west halves of the strips are used.
set place_density 0.62
