# Antenna partition (cs_antenna) layout settings

PARTITION_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(PARTITION_DIR)/../..)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist

# Design
export DESIGN_NAME = cs_antenna
export DESIGN_NICKNAME = cs_antenna
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/cs_antenna.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# Corners: slow for setup, fast for hold, each with the SRAM's own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan: core from the netlist's area, SRAMs on the outer edge, pins on the spine edge
# The core holds the synthesized cells times their growth through scan, the tree, repair and diodes, and both
# SRAMs, at the specification's 52%. The growth is the routed partition's own, and repair moves it by about 1%
# from run to run: 518,946 um2 synthesized (scan flops counted) gave 566,341 um2 of routed cells at a 47.85% core
# (run signoff-partition-4), then 571,873, 567,786 and 564,933 um2 on cores sized with 1.091, 1.102 and 1.098
# (52.42%, 51.53% and 51.57%, runs route-3 to route-5). 1.095 is the factor for their mean, and gave 51.80%.
export CORE_UTILIZATION_TARGET = 52
export CORE_AREA_FACTOR = 1.095
export CORE_ASPECT = 1.025
export CORE_EDGE_MARGIN = 10.08
export PRE_FLOORPLAN_TCL = $(PARTITION_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export MACRO_PLACE_HALO = 40 40
export POST_MACRO_PLACE_TCL = $(PARTITION_DIR)/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(PARTITION_DIR)/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export MAKE_TRACKS = $(PARTITION_DIR)/tracks.tcl
export TAPCELL_TCL = $(PARTITION_DIR)/tapcell.tcl
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 6
export SCAN_MAX_LENGTH = 1500
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_timing.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/place_timing.tcl
export HOLD_SLACK_MARGIN = 0.1
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_checks.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so no leaf cluster may be larger. The buffer distance
# is far above the usual 100 um because short distances made the trunk deep here: 24 levels at 100 um,
# 7 at 450 um, which gave the least latency of the distances tried. The skew bound keeps the port
# registers together, since the builder otherwise spends up to 0.6 ns of skew on internal paths.
# The tool layer turns CTS_MAX_SKEW (ns) into LAYOUT_CTS_ARGS, because not every tree builder takes one.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 450
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) $(LAYOUT_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_DIR)/cts_repair.tcl
export PARTITION_SDC = $(PROJECT_DIR)/constraints/cs_antenna.sdc
export PROJECT_SCRIPTS = $(PROJECT_DIR)/flow/scripts
# Hold at the SRAMs' inputs is repaired against this uncertainty at their clock pins, the clock's own 0.05 ns and
# 0.10 ns for the loss from the placement estimate to sign-off's extraction (flow/scripts/sram_hold.tcl)
export SRAM_HOLD_UNCERTAINTY = 0.15

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PARTITION_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break rule M1.b next to some neighbours, so the rows get plain fill alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
