# Livorno-CS top level from the clock tree to GDS, on top of the floorplan and placement settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so no leaf cluster may be larger. The builder balances the
# partitions' clock pins by the insertion delay in their Liberty views, so the spine's registers end up about
# that much later than the partition pins. The skew bound (ns) keeps the registers on port paths together,
# and the tool layer turns it into LAYOUT_CTS_ARGS, because not every tree builder takes one.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export CTS_MAX_SKEW = 0.25
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) $(LAYOUT_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_SDC = $(PROJECT_DIR)/constraints/livorno_cs.sdc
export PROJECT_SCRIPTS = $(PROJECT_DIR)/flow/scripts
# Hold at the SRAMs' inputs is repaired against this uncertainty at their clock pins, the clock's own 0.05 ns and
# 0.10 ns for the loss from the placement estimate to sign-off's extraction (flow/scripts/sram_hold.tcl)
export SRAM_HOLD_UNCERTAINTY = 0.15

# Timing and electrical repair after the tree and at global route
# Sign-off extracts the slow corner with its largest wire values, which read up to 0.4 ns and 10% of
# load worse on long spine nets than the flow's own extraction, and the global route's estimate reads lower
# still. The margins make the flow repair that far.
export SETUP_SLACK_MARGIN = 0.3
export CAP_MARGIN = 30
export SLEW_MARGIN = 20

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Decap cells break rule M1.b next to some neighbours, so the rows get plain fill alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
