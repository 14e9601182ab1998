# tree builder options of the router's own, for flow/route.mk: clusters of 8 sinks (the cells' fanout
# limit), and a bound on skew, without which the builder spends skew on timing
PNR_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15

# the low-power stepping's tree (flow/lowpower.mk)
PNR_CTS_ARGS_LOWPOWER ?= -sink_clustering_size 8 -max_skew 0.15
