# Antenna partition (cs_antenna), 153.6 MHz grade: hardened again from release 1.4's RTL at 6.510 ns, in release 1.1's
# outline. The settings are release 1.4's (outline, pins, spare cells, leaf buffers), but for the constraints, which
# are the grade's own, and the output loads of release 1.3's top, which the grade's new top does not have.

GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(GRADE_DIR)/../cs_antenna14/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/cs_antenna153.sdc
