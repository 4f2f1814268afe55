# IHP SG13G2 settings of the release 1.1 ECO

# Flop pins and the polarity of the ECO logic's register inputs
set flop_data_pin D
set flop_clock_pin CLK
set eco_flop_inverted 0

# Buffers between the ports and the logic
set port_buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd2_1}

# Farthest a new cell may land from the mean of its pins, in microns
set eco_max_displacement 200

# Hold margin of the repair on the routed wires in ns, as in the release's repair
set eco_routed_hold_margin 0.06
