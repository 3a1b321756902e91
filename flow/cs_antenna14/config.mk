# Antenna partition (cs_antenna), release 1.4: the partition hardened again for power inside release 1.1's abstract.
# The settings are release 1.1's, but for the outline, the pins and the spare cells, which are set here.

HARDENING_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(HARDENING_DIR)/../cs_antenna/config.mk

# Outline: release 1.1's die and core, as its routed DEF has them (DIEAREA 0 0 1139.04 1171.8 um, rows from
# 10.08 11.34 um, 2331 sites of 0.48 um by 303 rows of 3.78 um), instead of a core sized from the netlist
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 1139.04 1171.8
export CORE_AREA = 10.08 11.34 1128.96 1160.46

# Layout constraints: the partition's own with the top's output loads, as the placement stage wrote them
export PARTITION_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# Pins: every pin where release 1.1's placement put it, read from that run's pin placement
export PRE_IO_PLACEMENT_TCL = $(HARDENING_DIR)/pins.tcl
export RELEASED_PINS

# Spare cells, added after detailed placement beside the partition's control registers
export POST_DETAIL_PLACE_TCL = $(HARDENING_DIR)/place_checks.tcl
export HARDENING_SCRIPTS = $(HARDENING_DIR)
export SPARE_GROUPS ?= 24

# Clock tree: each leaf drives at most eight registers, which a buf_4 does within the slew limit. Left to itself the
# builder put a buf_8 on a third of the leaves, for more area and clock power than the load needs.
export CTS_ARGS += -sink_clustering_buffer sg13g2_buf_4
