# ASAP7 floorplan

# Make the tracks
source $tracks_script

# Place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
