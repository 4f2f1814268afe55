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

# Hold margin of the ECO's repair in ps, the flow's own
# The repair reads extracted wires, so it aims at the flow's margin itself. A release end that the rerouted wires take
# below the margin that the release's routing ECO aimed at, but not below this one, keeps its wires.
set eco1_hold_margin 8

# Most new flops on one new leaf buffer, and the buffer's pins; 0 joins each new flop to an existing leaf
# The kit sets no fanout limit on the clock tree, so a new flop joins the leaf of its nearest set flop.
set eco1_clock_fanout 0
set clock_buffer_input A
set clock_buffer_output Y
