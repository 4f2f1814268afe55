# IHP SG13G2 clock tree

# Tree cells
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16

# Leaf clusters
# The library limits every output to a fanout of 8, the clock tree included.
set clock_sink_cluster_size 8

# Wire values
set clock_wire_layer Metal4

# Limits in ns
set clock_max_slew 0.12
set clock_max_skew 0.15
