# Livorno-CS build: synthesis, layout, checks and sign-off of the antenna partition and the top

# A layout repeats exactly only at a fixed thread count, and the signed-off layouts were built at 8
THREADS ?= 8
BUILD := build
SHELL := /bin/bash
PARTITION := cs_antenna
TOP := livorno_cs

include tools/tools.mk

PYTHON ?= python3
SIGNOFF ?= signoff

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
EQUIVALENCE_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# RTL of each level, as its design description lists it
PARTITION_JSON ?= designs/$(PARTITION).json
TOP_JSON ?= designs/$(TOP).json
rtl_of = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
PARTITION_RTL := $(call rtl_of,$(PARTITION_JSON))
TOP_RTL := $(call rtl_of,$(TOP_JSON))

.PHONY: step-cells all ci signoff-13 signoff-14 bench-newest synth place place-$(PARTITION) route-$(PARTITION) gds-$(PARTITION) image-$(PARTITION) equiv-route early early-$(PARTITION) early-$(TOP) check bench equiv signoff signoff-all clean FORCE
all: place

# Content stamps: a stamp is rewritten only when the hash of its inputs changes, so a stage reruns
# on a change of content and never on a touched file. Each writer takes a file of its own, so two makes that
# judge the same stamp at once (make -j, or a second make beside a first) do not meet.
STAMPS ?= $(BUILD)/stamps
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(sort $(HASHED_$*)) | sha256sum > $$new && \
	  { cmp -s $$new $@ && rm -f $$new || mv -f $$new $@; }

# Synthesis
# A later hardening of the partition builds in a folder, with a flow configuration and stamps, of its own
PARTITION_BUILD ?= $(BUILD)/$(PARTITION)
PARTITION_CONFIG ?= flow/$(PARTITION)/config.mk
PARTITION_FLOW_DIRS ?= flow/$(PARTITION)
PARTITION_SDC_MAIN ?= constraints/$(PARTITION).sdc
PARTITION_FLOW_SDC ?= $(PARTITION_SDC_MAIN)
PARTITION_SYNTH := $(PARTITION_BUILD)/synth
HASHED_partition_synth = $(PARTITION_RTL) $(PARTITION_SDC_MAIN) tools/synth.tcl tools/tools.mk
$(PARTITION_SYNTH)/$(PARTITION).v: $(STAMPS)/partition_synth.hash
	@test -n "$(PARTITION_RTL)" || { echo "no RTL listed in $(PARTITION_JSON)"; false; }
	rm -rf $(PARTITION_SYNTH) && mkdir -p $(PARTITION_SYNTH)
	$(call synthesize,$(PARTITION),$(PARTITION_SYNTH),$(PARTITION_SDC_MAIN),$(PARTITION_RTL))

TOP_SYNTH := $(BUILD)/$(TOP)/synth
$(TOP_SYNTH)/$(TOP).v: export SYNTH_BLACKBOXES = $(PARTITION)
$(TOP_SYNTH)/$(TOP).v: export SYNTH_BLOCK_LIBERTY = $(wildcard $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib)
$(TOP_SYNTH)/$(TOP).v: export SYNTH_BLOCK_LEF = $(wildcard $(BUILD)/$(PARTITION)/views/$(PARTITION).lef)
HASHED_top_synth = $(TOP_RTL) $(wildcard constraints/$(TOP).sdc) tools/synth.tcl tools/tools.mk \
  $(wildcard $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib $(BUILD)/$(PARTITION)/views/$(PARTITION).lef)
$(STAMPS)/top_synth.hash: $(if $(wildcard flow/$(TOP)/top.mk),$(BUILD)/$(PARTITION)/views/$(PARTITION).lef)
$(TOP_SYNTH)/$(TOP).v: $(STAMPS)/top_synth.hash
	@test -n "$(TOP_RTL)" || { echo "no RTL listed in $(TOP_JSON)"; false; }
	@test -f constraints/$(TOP).sdc || { echo "constraints/$(TOP).sdc is missing"; false; }
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	$(call synthesize,$(TOP),$(TOP_SYNTH),constraints/$(TOP).sdc,$(TOP_RTL))

# Each unit of the secondary step and the candidate list synthesized by itself, with the same script and the
# core clock alone, and the table of their logic cells beside the top's (STEP_RTL_DIR takes another RTL folder)
STEP_UNITS := cs_readback cs_fft128 cs_chan_est cs_sss_gen cs_sss_match cs_peak
STEP_RTL_DIR ?= rtl
STEP_CELLS ?= $(BUILD)/step_cells
STEP_TOP_SYNTH ?= $(BUILD)/$(TOP)/synth
step_unit_rtl := $(addprefix $(STEP_RTL_DIR)/,cs_pkg.sv cs_clock_gate.sv cs_sram_256x32.sv cs_fft128.sv cs_chan_est.sv \
  cs_sss_gen.sv cs_sss_match.sv cs_readback.sv cs_fine_timing.sv cs_peak.sv)
$(STEP_CELLS)/%/results.txt: $(step_unit_rtl) constraints/unit_clock.sdc tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize_unit,$*,$(@D),constraints/unit_clock.sdc,$(step_unit_rtl))
step-cells: $(foreach unit,$(STEP_UNITS),$(STEP_CELLS)/$(unit)/results.txt) $(STEP_TOP_SYNTH)/$(TOP).v
	$(PYTHON) scripts/step_cells.py $(STEP_CELLS) $(STEP_TOP_SYNTH) > $(STEP_CELLS)/step_cells.rst
	@cat $(STEP_CELLS)/step_cells.rst

synth: $(PARTITION_SYNTH)/$(PARTITION).v $(if $(wildcard constraints/$(TOP).sdc),$(TOP_SYNTH)/$(TOP).v)

# Partition layout through detailed placement, on the OpenROAD flow's stages
PARTITION_FLOW := $(PARTITION_BUILD)/flow
PARTITION_RESULTS := $(PARTITION_FLOW)/results/ihp-sg13g2/$(PARTITION)/base
PARTITION_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
# The flow's stages write some files as side effects, so they run one after the other
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PARTITION_CONFIG)) WORK_HOME=$(abspath $(PARTITION_FLOW)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) $(LAYOUT_FLOW_VARS) \
  -o $(abspath $(PARTITION_RESULTS))/1_2_yosys.v -o $(abspath $(PARTITION_RESULTS))/1_2_yosys.sdc
HASHED_partition_place = $(PARTITION_SYNTH)/$(PARTITION).v $(PARTITION_SDC_MAIN) $(wildcard $(addsuffix /*,$(PARTITION_FLOW_DIRS)) flow/scripts/*) \
  $(PARTITION_PLACE_INPUTS)
$(STAMPS)/partition_place.hash: $(PARTITION_SYNTH)/$(PARTITION).v
$(PARTITION_RESULTS)/3_place.def: $(STAMPS)/partition_place.hash
	rm -rf $(PARTITION_FLOW) && mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION_SYNTH)/$(PARTITION).v $(PARTITION_RESULTS)/1_2_yosys.v
	cat $(PARTITION_FLOW_SDC) > $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(abspath $(PARTITION_RESULTS))/3_place.odb
	@! grep -h -E 'not found|matches nothing|does nothing|no objects' $(PARTITION_FLOW)/logs/ihp-sg13g2/$(PARTITION)/base/*.log \
	  || { echo "layout: a constraint matched nothing"; false; }
	for stage in $(PARTITION_STAGES); do \
	  DATABASE=$(PARTITION_RESULTS)/$$stage.odb DEF=$(PARTITION_RESULTS)/$$stage.def \
	    $(call layout_run,flow/scripts/write_views.tcl) > $(PARTITION_RESULTS)/$$stage.views.log 2>&1 || exit 1; \
	done
	DATABASE=$(PARTITION_RESULTS)/3_place.odb DEF=$(PARTITION_RESULTS)/3_place.def NETLIST=$(PARTITION_RESULTS)/3_place.v \
	  $(call layout_run,flow/scripts/write_views.tcl) > $(PARTITION_RESULTS)/3_place.views.log 2>&1 || (tail $(PARTITION_RESULTS)/3_place.views.log; false)

place-$(PARTITION): $(PARTITION_RESULTS)/3_place.def

# Partition layout from placement to GDS: clock tree, routing, fill, final netlist, DEF and SPEF.
# The placement rule clears the whole layout folder, so the routed stages follow its DEF alone.
PARTITION_LOGS := $(PARTITION_FLOW)/logs/ihp-sg13g2/$(PARTITION)/base
PARTITION_REPORTS := $(PARTITION_FLOW)/reports/ihp-sg13g2/$(PARTITION)/base
route_libs_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
route_libs_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
$(PARTITION_RESULTS)/6_final.def: $(PARTITION_RESULTS)/3_place.def
	rm -f $(PARTITION_RESULTS)/[456]_* $(PARTITION_LOGS)/[456]_* $(PARTITION_REPORTS)/[456]_*
	$(FLOW_MAKE) $(abspath $(PARTITION_RESULTS))/6_final.def
	@! grep -h -E 'not found|matches nothing|does nothing|no objects' $(PARTITION_LOGS)/[456]_*.log \
	  || { echo "layout: a constraint matched nothing"; false; }
	@test -s $(PARTITION_RESULTS)/6_final.v -a -s $(PARTITION_RESULTS)/6_final.spef
	$(foreach corner,slow fast,REPORT_CORNER=$(corner) REPORT_LIBS="$(route_libs_$(corner))" \
	  DATABASE=$(PARTITION_RESULTS)/6_final.odb SPEF=$(PARTITION_RESULTS)/6_final.spef SDC=$(PARTITION_SDC_MAIN) \
	  $(call layout_run,flow/scripts/route_report.tcl) > $(PARTITION_REPORTS)/6_timing_$(corner).rpt 2>&1 \
	  || (tail $(PARTITION_REPORTS)/6_timing_$(corner).rpt; false);)
	@grep -h -E '^(slow|fast): setup' $(PARTITION_REPORTS)/6_timing_*.rpt | tee $(PARTITION_REPORTS)/6_summary.rpt
	@grep -h -A12 'Final congestion report' $(PARTITION_LOGS)/5_1_grt.log | grep '^Total' | tail -1 | tee -a $(PARTITION_REPORTS)/6_summary.rpt
	@grep -h -E 'Number of violations' $(PARTITION_LOGS)/5_2_route.log | tail -1 | tee -a $(PARTITION_REPORTS)/6_summary.rpt

# The merge stamps the file with the time, so each rerun would give the same layout a new hash
$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/6_final.def
	$(FLOW_MAKE) $(abspath $@)
	$(PYTHON) flow/scripts/gds_untimed.py $@

route-$(PARTITION): $(PARTITION_RESULTS)/6_final.def
gds-$(PARTITION): $(PARTITION_RESULTS)/6_final.gds

# Picture of the routed partition
$(PARTITION_BUILD)/$(PARTITION)_routed.png: $(PARTITION_RESULTS)/6_final.def flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_PIXELS=$(or $(LAYOUT_PIXELS),360) \
	  LAYOUT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
	  openroad -no_init -exit flow/scripts/layout_image.tcl > $(@:.png=.log) 2>&1 || (tail $(@:.png=.log); false)

image-$(PARTITION): $(PARTITION_BUILD)/$(PARTITION)_routed.png

# Partition views and the top's layout
-include flow/$(TOP)/top.mk
-include flow/$(TOP)/route.mk
-include flow/$(TOP)_eco/eco.mk
-include flow/$(TOP)_eco13/eco13.mk
-include flow/release14.mk
-include flow/release15.mk

place: place-$(PARTITION) $(if $(wildcard flow/$(TOP)/top.mk),place-top)

# Equivalence of the placed partition's netlist with its RTL
$(PARTITION_BUILD)/equivalence/passed: $(PARTITION_RESULTS)/3_place.def
	$(call prove_equal,$(PARTITION),$(PARTITION_BUILD)/equivalence,$(PARTITION_RESULTS)/3_place.v,$(PARTITION_RTL),$(PARTITION_SYNTH)/stages)
	touch $@

equiv: $(PARTITION_BUILD)/equivalence/passed

# The same proof on the routed netlist
$(PARTITION_BUILD)/equivalence_routed/passed: $(PARTITION_RESULTS)/6_final.def
	$(call prove_equal,$(PARTITION),$(PARTITION_BUILD)/equivalence_routed,$(PARTITION_RESULTS)/6_final.v,$(PARTITION_RTL),$(PARTITION_SYNTH)/stages)
	touch $@

equiv-route: $(PARTITION_BUILD)/equivalence_routed/passed

# Floorplan and scan targets on the placed partition, then the check's own self-test on damaged copies
CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py --def $(PARTITION_RESULTS)/3_place.def \
  --config $(PARTITION_CONFIG) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
check: $(PARTITION_RESULTS)/3_place.def
	$(CHECK_FLOORPLAN) 2>&1 | grep -v -E '^\[INFO|^\[WARNING ORD-0039|^OpenROAD|^Features|licen' ; test $${PIPESTATUS[0]} -eq 0
	$(CHECK_FLOORPLAN) --self-test 2>&1 | grep -v -E '^\[INFO|^\[WARNING ORD-0039|^OpenROAD|^Features|licen' ; test $${PIPESTATUS[0]} -eq 0

# Sign-off: the bench at both levels, and the constraints before routing, each level on its own
bench: bench-$(PARTITION) bench-$(TOP) bench-$(TOP)_eco bench-$(TOP)_eco13 bench-$(PARTITION)14 bench-$(TOP)14 \
  bench-$(PARTITION)153 bench-$(TOP)153
bench-$(TOP)_eco: eco-src
bench-$(TOP)_eco13: eco13-src
bench-$(PARTITION)14 bench-$(TOP)14: rel14-src
bench-$(PARTITION)153 bench-$(TOP)153: rel15-src

# The newest RTL at each level: the 153.6 MHz grade's (release 1.4's with the grade's patch of mends), whose bench runs
# at 40 cycles a sample, and whose top counts release 1.3's locked bench at 6.510 ns in its coverage and mutants
bench-newest: bench-$(PARTITION)153 bench-$(TOP)153
bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.bench

early: early-$(PARTITION) early-$(TOP)
early-$(PARTITION): $(PARTITION_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(THREADS) --early $< --out $(BUILD)/signoff/$(PARTITION).early
early-$(TOP): $(TOP_SYNTH)/$(TOP).v
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --early $< --out $(BUILD)/signoff/$(TOP).early

# The whole sign-off of release 1.5, the 153.6 MHz grade (make signoff-15 in flow/release15.mk)
signoff: signoff-15

# The whole sign-off of release 1.4: the new partition's run first (the top's levels check reads it), then release
# 1.3's top with it, the own checks on both and the proofs of the partition's changes. Releases 1.1, 1.2 and 1.3 are rebuilt on the way, and their GDS must
# keep the checksums of their release runs. A failing run does not stop the next, so one pass lists every miss, and
# the target still fails if any of them failed.
signoff-14: p14-gds p14-views rel14-gds eco13-synth
	status=0; \
	$(SIGNOFF) run signoff/$(PARTITION)14.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP)14.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks-rel14 || status=1; \
	$(MAKE) check-formal-rel14 || status=1; \
	$(MAKE) check-release-gds14 || status=1; \
	exit $$status

# The sign-off of release 1.3 as it was released: the partition's run first (the top's levels check reads it), then the
# metal-only ECO's and the own checks on it. Releases 1.1 and 1.2 are rebuilt on the way, and their GDS must keep the
# checksums of their release run. A failing run does not stop the next, so one pass lists every miss, and the target
# still fails if any of them failed.
signoff-13: gds-$(PARTITION) eco13-gds eco13-src eco13-synth
	status=0; \
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP)_eco13.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks-eco13 || status=1; \
	$(MAKE) check-release-gds || status=1; \
	exit $$status

# Release 1.3's with the sign-off of releases 1.1 and 1.2 and their own checks, about four hours
signoff-all: gds-$(PARTITION) gds-top eco-gds eco-src eco13-gds eco13-src eco13-synth
	status=0; \
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP)_eco13.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) own-checks-eco13 || status=1; \
	exit $$status

# Everything that CI runs on a landing: the bench, coverage and mutants of the newest RTL at each level, with the
# 153.6 MHz grade's bench at 40 cycles a sample and the locked bench at 6.510 ns, the grade's partition through
# placement with its equivalence, early sign-off and floorplan check, and the early sign-off of the grade's top on
# its synthesized netlist against the partition's views, which routes the partition on the way, and the APB
# crossing checker with its self-test. The older releases' bench figures stand as their runs recorded them, and make
# bench runs them all.
ci: bench-newest p153-place p153-equiv p153-early p153-check t153-early check-crossing-153-self-test

FORCE:

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(STAMPS) $(BUILD)/signoff

# Checks of our own beside sign-off
include flow/checks.mk
include flow/formal.mk
include flow/clock_gate.mk
