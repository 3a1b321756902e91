# Livorno-CS top level, 153.6 MHz grade: the settings that differ from the 138.24 MHz grade's top. Included by this
# folder's config.mk and route_config.mk after the released top's settings.

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The grade's constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/livorno_cs153.sdc
export TOP_SDC = $(PROJECT_DIR)/constraints/livorno_cs153.sdc

# Outline: the chip keeps the block's slot, so the die and core are release 1.1's, as its routed DEF has them
# (DIEAREA 0 0 2458.56 3296.16 um, 852 rows of 4976 sites from 35.04 37.8 um), instead of a die sized from the netlist
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 2458.56 3296.16
export CORE_AREA = 35.04 37.8 2423.52 3258.36

# Power grid: the released top's, with the ring's TopMetal2 segments 5.0 um apart (pdn.tcl)
export PDN_TCL = $(GRADE_DIR)/pdn.tcl

# Spare cells on the spine after detailed placement, as release 1.2's ECO placed them: 8 columns by 6 rows of groups
export POST_DETAIL_PLACE_TCL = $(GRADE_DIR)/place_spares.tcl
export SPARE_COLUMNS = 8
export SPARE_ROWS = 6

# Clock tree: the released repair, but each SRAM clock pin moves SRAM_CLOCK_LEVELS tree levels up instead of one
export POST_CTS_TCL = $(GRADE_DIR)/cts_repair.tcl
export SRAM_CLOCK_LEVELS = 2
