# CLOCK TREE
# Leaves of at most eight sinks, because the library's fanout limit is 8 and binds the tree too.
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# The skew bound is half the target, so that the SRAMs are clocked with the registers and not ahead.
set clock_max_skew 0.3
set clock_max_latency 5.1
# pclk gets a small tree of its own in the south strip.
set clock_ports {clk pclk}

# Trunks take the long-life rule on Metal4 and Metal5.
set clock_trunk_layers {Metal4 Metal5}
set clock_trunk_rule trf_clock_trunk
