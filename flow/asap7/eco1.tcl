# ASAP7 settings of the release 1.1 ECO

# Flop pins and the polarity of the ECO logic's register inputs
# The kit's scan flops offer only QN.
set flop_data_pin D
set flop_clock_pin CLK
set eco_flop_inverted 1

# Buffers between the ports and the logic
set port_buffer_masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Farthest a new cell may land from the mean of its pins, in microns
set eco_max_displacement 20
