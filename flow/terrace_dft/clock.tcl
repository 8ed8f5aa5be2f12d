# the library's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.4
