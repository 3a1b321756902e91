# Livorno-CS top level (livorno_cs), 153.6 MHz grade, through detailed placement: the released top's settings, then
# the grade's (grade.mk)

GRADE_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(GRADE_CONFIG_DIR)../livorno_cs/config.mk
include $(GRADE_CONFIG_DIR)grade.mk
