# Livorno-CS top level (livorno_cs) on IHP SG13G2

export DESIGN_NAME = livorno_cs
export DESIGN_NICKNAME = livorno_cs
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/livorno_cs.sdc

# Macros: the top's three SRAMs and the antenna partition, placed four times
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/cs_antenna/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/cs_antenna.lef
PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/cs_antenna_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/cs_antenna_fast.lib
PARTITION_GDS ?= $(PARTITION_VIEWS)/cs_antenna.gds

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(PARTITION_LEF)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds $(PARTITION_GDS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(PARTITION_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The die follows the partition's abstract and the spine's cells. die_size.tcl replaces the two areas below,
# which are the plan's first estimate. The side corridors are wider than the channel, because the south
# edge's signals need them.
export DIE_AREA = 0 0 2110 2580
export CORE_AREA = 35 37.8 2075 2542.2
export CORE_RING_MARGIN = 35
export SIDE_CORRIDOR = 40
export END_CORRIDOR = 30
export PARTITION_CHANNEL = 30
export SPINE_UTILIZATION = 55
# Growth of the top's own cells from synthesis (scan flops counted) to routing: 945,930 um2 routed for
# 866,755 um2 in run signoff-top-2, a factor of 1.091
export SPINE_GROWTH = 1.091
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die_size.tcl
# Keep-outs are drawn by the floorplan script, so the macro placer adds none
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/taps.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export GPL_TIMING_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_report.tcl

# Timing repair
# Hold into the kit's SRAMs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
