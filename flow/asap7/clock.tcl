# ASAP7 clock tree

# Tree cells
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# Wire values
# The platform prices clock wires at 51 ohm per um, but the tree runs on M5 with 19, so its wires are estimated on M5.
set clock_wire_layer M5

# Leaf clusters and limits in ps
# Sign-off allows 60 ps of clock slew at the typical corner, and the tree is built for 45 ps at the slow one.
set clock_sink_cluster_size 20
set clock_max_slew 45
set clock_max_skew 25
