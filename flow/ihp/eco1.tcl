# IHP SG13G2 settings of the release 1.1 ECO

# Flop pins and the polarity of the ECO logic's register inputs
set flop_data_pin D
set flop_clock_pin CLK
set eco_flop_inverted 0

# Buffers between the ports and the logic
set port_buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd2_1}

# Farthest a new cell may land from the mean of its pins, in microns
set eco_max_displacement 200

# Hold margin of the ECO's repair in ns, the flow's own
# The repair reads extracted wires, so it aims at the flow's margin itself. A release end that the rerouted wires take
# below the margin that the release's routing ECO aimed at, but not below this one, keeps its wires.
set eco1_hold_margin 0.06

# Most new flops on one new leaf buffer, and the buffer's pins; 0 joins each new flop to an existing leaf
# The kit limits fanout to 8, and every leaf of the sets already drives 7 or 8 flops.
set eco1_clock_fanout 8
set clock_buffer_input A
set clock_buffer_output X
