# Clock gating check of one clock gate's enable on a routed partition, at the slow and the fast corner

ifeq ($(origin CHECK_LAYOUT_RUN),undefined)
include tools/checks.mk
endif

BUILD ?= build

# Layout, constraints and corner libraries, release 1.4's partition unless given
CLOCK_GATE_RESULTS ?= $(BUILD)/cs_antenna14/flow/results/ihp-sg13g2/cs_antenna/base
CLOCK_GATE_DATABASE ?= $(CLOCK_GATE_RESULTS)/6_final.odb
CLOCK_GATE_SPEF ?= $(CLOCK_GATE_RESULTS)/6_final.spef
CLOCK_GATE_SDC ?= constraints/cs_antenna.sdc
CLOCK_GATE_SLOW_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_GATE_FAST_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# The gate, the March engine's by default, and its cell's pins
CLOCK_GATE_INSTANCE ?= u_mbist_gate.u_cell
CLOCK_GATE_ENABLE_PIN ?= GATE
CLOCK_GATE_CLOCK_PIN ?= CLK
CLOCK_GATE_WORK ?= $(BUILD)/clock_gate

.PHONY: check-clock-gate check-clock-gate-self-test

# One corner in one session: $(call clock_gate_corner,CORNER,LIBS). The report must hold both checks' slack lines
# and the closing line, so a run that stopped early or timed nothing fails.
define clock_gate_corner
REPORT_CORNER=$(1) REPORT_LIBS="$(2)" DATABASE=$(CLOCK_GATE_DATABASE) SPEF=$(CLOCK_GATE_SPEF) SDC="$(CLOCK_GATE_SDC)" \
  GATE_INSTANCE=$(CLOCK_GATE_INSTANCE) GATE_ENABLE_PIN=$(CLOCK_GATE_ENABLE_PIN) GATE_CLOCK_PIN=$(CLOCK_GATE_CLOCK_PIN) \
  $(CHECK_LAYOUT_RUN) scripts/clock_gate_check.tcl > $(CLOCK_GATE_WORK)/$(1).rpt 2>&1 \
  || { grep -E '^$(1): ' $(CLOCK_GATE_WORK)/$(1).rpt || tail -5 $(CLOCK_GATE_WORK)/$(1).rpt; false; }
@test $$(grep -c -E '^$(1): clock gating (setup|hold) of .*: slack -?[0-9.]+ ns$$' $(CLOCK_GATE_WORK)/$(1).rpt) -eq 2 \
  -a $$(grep -c '^$(1): clock gate check PASS$$' $(CLOCK_GATE_WORK)/$(1).rpt) -eq 1 \
  || { echo "clock gate: $(CLOCK_GATE_WORK)/$(1).rpt lacks a check"; false; }
@grep -E '^$(1): ' $(CLOCK_GATE_WORK)/$(1).rpt
endef

check-clock-gate:
	@test -s $(CLOCK_GATE_DATABASE) -a -s $(CLOCK_GATE_SPEF) || { echo "clock gate: no routed layout at $(CLOCK_GATE_RESULTS)"; false; }
	rm -rf $(CLOCK_GATE_WORK) && mkdir -p $(CLOCK_GATE_WORK)
	$(call clock_gate_corner,slow,$(CLOCK_GATE_SLOW_LIBS))
	$(call clock_gate_corner,fast,$(CLOCK_GATE_FAST_LIBS))

# Both bad inputs must fail: a gate name that matches nothing, and a setup uncertainty of 7 ns, which leaves the
# enable less time than its path from the start register takes
CLOCK_GATE_SELF_TEST := $(CLOCK_GATE_WORK)_self_test
check-clock-gate-self-test:
	rm -rf $(CLOCK_GATE_SELF_TEST) && mkdir -p $(CLOCK_GATE_SELF_TEST)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-gate CLOCK_GATE_INSTANCE=u_missing_gate.u_cell \
	  CLOCK_GATE_WORK=$(CLOCK_GATE_SELF_TEST)/missing
	grep -q 'matches 0 pins' $(CLOCK_GATE_SELF_TEST)/missing/slow.rpt
	echo 'set_clock_uncertainty -setup 7.0 [get_clocks clk]' > $(CLOCK_GATE_SELF_TEST)/tight.sdc
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-gate CLOCK_GATE_SDC="$(CLOCK_GATE_SDC) $(CLOCK_GATE_SELF_TEST)/tight.sdc" \
	  CLOCK_GATE_WORK=$(CLOCK_GATE_SELF_TEST)/tight
	grep -q 'clock gating setup slack is negative' $(CLOCK_GATE_SELF_TEST)/tight/slow.rpt
	@echo "clock gate: self-test PASS, a missing gate and a tightened setup both failed"
