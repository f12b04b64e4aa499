# Options of the layout tool that a level's config.mk takes in after its own settings

# The tree builder spends skew on timing unless -max_skew bounds it. CTS_ARGS replaces the flow's own options of
# the tree, so the leaves' fanout limit is given again here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -max_skew $(CLOCK_SKEW_LIMIT)
