# Livorno-CS top level (livorno_cs), 153.6 MHz grade, from the clock tree to GDS: the released top's settings, then
# the grade's (grade.mk)

GRADE_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(GRADE_CONFIG_DIR)../livorno_cs/route_config.mk
include $(GRADE_CONFIG_DIR)grade.mk
