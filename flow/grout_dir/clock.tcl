# ============================================================================
# clock.tcl : top clock tree settings
# ============================================================================

# One tree per clock. The partition clock pins are sinks whose timing views
# give their own insertion delay, so the tree drives each one early by that
# delay and the partitions' flops meet the top's at one mean arrival. The
# skew bound keeps the tree from trading skew for slack at the boundaries.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 \
    -max_skew 20 \
    -apply_ndr none
