# tree builder options of the router's own, for flow/route.mk: clusters of 8 sinks (the cells' fanout
# limit), and a bound on skew, without which the builder spends skew on timing
PNR_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15

# the low-power stepping's tree (flow/lowpower.mk): each sink cluster driven by a buffer of 4, which
# meets the clock-pin slew at 8 sinks, where the builder took buffers of 8 and 16 for the leaves
PNR_CTS_ARGS_LOWPOWER ?= -sink_clustering_size 8 -max_skew 0.15 -sink_clustering_buffer sg13g2_buf_4
