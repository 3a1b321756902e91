# Release 1.5: the 153.6 MHz grade (6.510 ns, 40 core cycles a sample). The grade carries release 1.4's RTL with the
# mends of its own patch (eco/rtl15.patch), and both levels are implemented by flows of their own beside the released
# ones, whose flows and databases stay as they are.
# Included by the Makefile after release14.mk, whose variables it uses.

REL15 := $(BUILD)/rel15
REL15_JSON := designs/$(TOP)153.json
REL15_PARTITION_JSON := designs/$(PARTITION)153.json
REL15_RTL := $(call rtl_of,$(REL15_JSON))
P153_SDC := constraints/$(PARTITION)153.sdc
T153_SDC := constraints/$(TOP)153.sdc

# RTL: release 1.4's, with the grade's own patch where there is one
REL15_RTL_PATCH := $(wildcard eco/rtl15.patch)
HASHED_rel15_rtl = $(HASHED_rel14_rtl) $(REL15_RTL_PATCH)
$(REL15)/src/rtl/applied: $(STAMPS)/rel15_rtl.hash $(REL14)/src/rtl/applied
	rm -rf $(REL15)/src/rtl && mkdir -p $(REL15)/src
	cp -r $(REL14)/src/rtl $(REL15)/src/rtl
	rm -f $(REL15)/src/rtl/applied
	$(if $(REL15_RTL_PATCH),cd $(REL15)/src && patch -p0 --quiet --no-backup-if-mismatch < $(abspath $(REL15_RTL_PATCH)))
	touch $@

# Bench: release 1.3's, which stays locked, with the grade's setting of cycles a sample in a patch after it, and the
# tests of the corrected RTL in a patch after that
REL15_TB_PATCH := $(wildcard eco/tb16.patch)
HASHED_rel15_tb = $(HASHED_eco13_tb) eco/tb15.patch $(REL15_TB_PATCH)
$(REL15)/src/tb/applied: $(STAMPS)/rel15_tb.hash $(ECO13)/src/tb/applied
	rm -rf $(REL15)/src/tb && mkdir -p $(REL15)/src
	cp -r $(ECO13)/src/tb $(REL15)/src/tb
	rm -f $(REL15)/src/tb/applied
	cd $(REL15)/src && patch -p0 --quiet --no-backup-if-mismatch < $(abspath eco/tb15.patch)
	$(if $(REL15_TB_PATCH),cd $(REL15)/src && patch -p0 --quiet --no-backup-if-mismatch < $(abspath $(REL15_TB_PATCH)))
	touch $@

rel15-src: $(REL15)/src/rtl/applied $(REL15)/src/tb/applied eco13-src

.PHONY: rel15-src

# The grade's partition, through the partition's own rules with its own build folder, flow settings and stamps. Its
# pins start at the places of release 1.1's pin placement, and its outline is 1.1's (flow/$(PARTITION)153/config.mk).
P153_BUILD := $(BUILD)/$(PARTITION)153
P153_RESULTS := $(P153_BUILD)/flow/results/ihp-sg13g2/$(PARTITION)/base
P153_VIEWS := $(P153_BUILD)/views
P153_PINS ?= $(RELEASED_PINS)
P153_MAKE = $(MAKE) --no-print-directory PARTITION_BUILD=$(P153_BUILD) PARTITION_JSON=$(REL15_PARTITION_JSON) \
  PARTITION_CONFIG=flow/$(PARTITION)153/config.mk \
  PARTITION_FLOW_DIRS="flow/$(PARTITION) flow/$(PARTITION)14 flow/$(PARTITION)153" \
  STAMPS=$(BUILD)/stamps/$(PARTITION)153 RELEASED_PINS=$(abspath $(P153_PINS)) PARTITION_SDC_MAIN=$(P153_SDC) \
  PARTITION_PLACE_INPUTS="$(P153_PINS)"

ifneq ($(PARTITION_BUILD),$(P153_BUILD))
ifneq ($(PARTITION_BUILD),$(P14_BUILD))
$(P153_BUILD)/synth/$(PARTITION).v: $(REL15)/src/rtl/applied FORCE
	$(P153_MAKE) $@
$(P153_RESULTS)/3_place.def: $(P153_BUILD)/synth/$(PARTITION).v $(PARTITION_RESULTS)/3_place.def FORCE
	$(P153_MAKE) place-$(PARTITION)
$(P153_RESULTS)/6_final.def: $(P153_RESULTS)/3_place.def FORCE
	$(P153_MAKE) route-$(PARTITION)
$(P153_RESULTS)/6_final.gds: $(P153_RESULTS)/6_final.def FORCE
	$(P153_MAKE) gds-$(PARTITION)
endif
endif

p153-synth: $(P153_BUILD)/synth/$(PARTITION).v
p153-place: $(P153_RESULTS)/3_place.def
p153-route: $(P153_RESULTS)/6_final.def
p153-gds: $(P153_RESULTS)/6_final.gds
p153-equiv: $(P153_RESULTS)/3_place.def
	$(P153_MAKE) equiv
p153-equiv-route: $(P153_RESULTS)/6_final.def
	$(P153_MAKE) equiv-route
p153-check: $(P153_RESULTS)/3_place.def
	$(P153_MAKE) check
p153-early: $(P153_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/$(PARTITION)153.toml -j $(THREADS) --early $(P153_RESULTS)/3_place.def \
	  --out $(BUILD)/signoff/$(PARTITION)153.early

.PHONY: p153-synth p153-place p153-route p153-gds p153-equiv p153-equiv-route p153-check p153-early

# The grade's partition views, one session for each corner, from the grade's constraints without set_driving_cell
HASHED_p153_views = $(P153_RESULTS)/6_final.def $(P153_SDC) flow/$(TOP)/partition_views.tcl
$(STAMPS)/p153_views.hash: $(P153_RESULTS)/6_final.def
$(P153_VIEWS)/$(PARTITION).lef: $(STAMPS)/p153_views.hash
	rm -rf $(P153_VIEWS) && mkdir -p $(P153_VIEWS)
	grep -v set_driving_cell $(P153_SDC) > $(P153_VIEWS)/$(PARTITION).sdc
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(view_libs_$(corner))" \
	  DATABASE=$(P153_RESULTS)/6_final.odb VIEW_SPEF=$(P153_RESULTS)/6_final.spef \
	  VIEW_SDC=$(P153_VIEWS)/$(PARTITION).sdc \
	  VIEW_LIBERTY=$(P153_VIEWS)/$(PARTITION)_$(corner).lib $(if $(filter slow,$(corner)),VIEW_LEF=$@) \
	  $(call layout_run,flow/$(TOP)/partition_views.tcl) > $(P153_VIEWS)/$(corner).log 2>&1 \
	  || (tail $(P153_VIEWS)/$(corner).log; false);)

p153-views: $(P153_VIEWS)/$(PARTITION).lef

.PHONY: p153-views

# The grade's top: synthesis of the grade's RTL at 6.510 ns against the grade's partition views
T153 := $(BUILD)/$(TOP)153
T153_SYNTH := $(T153)/synth
$(T153_SYNTH)/$(TOP).v: export SYNTH_BLACKBOXES = $(PARTITION)
$(T153_SYNTH)/$(TOP).v: export SYNTH_BLOCK_LIBERTY = $(P153_VIEWS)/$(PARTITION)_slow.lib
$(T153_SYNTH)/$(TOP).v: export SYNTH_BLOCK_LEF = $(P153_VIEWS)/$(PARTITION).lef
HASHED_t153_synth = $(REL15_RTL) $(T153_SDC) tools/synth.tcl tools/tools.mk \
  $(wildcard $(P153_VIEWS)/$(PARTITION)_slow.lib $(P153_VIEWS)/$(PARTITION).lef)
$(STAMPS)/t153_synth.hash: $(REL15)/src/rtl/applied $(P153_VIEWS)/$(PARTITION).lef
$(T153_SYNTH)/$(TOP).v: $(STAMPS)/t153_synth.hash
	rm -rf $(T153_SYNTH) && mkdir -p $(T153_SYNTH)
	$(call synthesize,$(TOP),$(T153_SYNTH),$(T153_SDC),$(REL15_RTL))

t153-synth: $(T153_SYNTH)/$(TOP).v

# The grade's top through detailed placement, in release 1.1's die, on the OpenROAD flow's stages
T153_FLOW := $(T153)/flow
T153_RESULTS := $(T153_FLOW)/results/ihp-sg13g2/$(TOP)/base
T153_LOGS := $(T153_FLOW)/logs/ihp-sg13g2/$(TOP)/base
T153_REPORTS := $(T153_FLOW)/reports/ihp-sg13g2/$(TOP)/base
T153_FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(abspath $(T153_FLOW)) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) $(LAYOUT_FLOW_VARS) \
  PARTITION_VIEWS=$(abspath $(P153_VIEWS)) PARTITION_GDS=$(abspath $(P153_RESULTS)/6_final.gds)
HASHED_t153_place = $(T153_SYNTH)/$(TOP).v $(T153_SDC) \
  $(wildcard flow/$(TOP)/* flow/$(TOP)153/* flow/scripts/* $(P153_VIEWS)/*.lef $(P153_VIEWS)/*.lib)
$(STAMPS)/t153_place.hash: $(T153_SYNTH)/$(TOP).v $(P153_VIEWS)/$(PARTITION).lef
$(T153_RESULTS)/3_place.def: $(STAMPS)/t153_place.hash
	rm -rf $(T153_FLOW) && mkdir -p $(T153_RESULTS)
	cp $(T153_SYNTH)/$(TOP).v $(T153_RESULTS)/1_2_yosys.v
	cp $(T153_SDC) $(T153_RESULTS)/1_2_yosys.sdc
	$(T153_FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/$(TOP)153/config.mk) \
	  -o $(abspath $(T153_RESULTS))/1_2_yosys.v -o $(abspath $(T153_RESULTS))/1_2_yosys.sdc \
	  $(abspath $(T153_RESULTS))/3_place.odb
	@! grep -h -E 'not found|matches nothing|no objects' $(T153_LOGS)/*.log \
	  || { echo "layout: a constraint matched nothing"; false; }
	$(foreach stage,$(TOP_STAGES),DATABASE=$(T153_RESULTS)/$(stage).odb DEF=$(T153_RESULTS)/$(stage).def \
	  $(call layout_run,flow/scripts/write_views.tcl) > $(T153_RESULTS)/$(stage).views.log 2>&1 \
	  || (tail $(T153_RESULTS)/$(stage).views.log; false);)
	DATABASE=$(T153_RESULTS)/3_place.odb DEF=$(T153_RESULTS)/3_place.def NETLIST=$(T153_RESULTS)/3_place.v \
	  $(call layout_run,flow/scripts/write_views.tcl) > $(T153_RESULTS)/3_place.views.log 2>&1 \
	  || (tail $(T153_RESULTS)/3_place.views.log; false)

t153-place: $(T153_RESULTS)/3_place.def

# Supply sources for sign-off, as the grade's floorplan placed the taps, committed with their generator
t153-power-sources: $(T153_RESULTS)/3_place.def
	sed "s/copied here by 'make power-sources'/copied here by 'make t153-power-sources'/" $(T153_RESULTS)/power_sources.toml \
	  > signoff/$(TOP)153.power.toml

# Clock tree, routing, fill, final netlist and parasitics, then a DEF and netlist of every stage, and the routed
# timing at each corner with the partition's view of that corner
t153_libs_slow := $(view_libs_slow) $(P153_VIEWS)/$(PARTITION)_slow.lib
t153_libs_fast := $(view_libs_fast) $(P153_VIEWS)/$(PARTITION)_fast.lib
HASHED_t153_route = $(T153_SDC) $(wildcard flow/$(TOP)153/*)
$(T153_RESULTS)/6_final.def: $(T153_RESULTS)/3_place.def $(STAMPS)/t153_route.hash
	rm -f $(T153_RESULTS)/[456]_* $(T153_LOGS)/[456]_* $(T153_REPORTS)/[456]_*
	$(T153_FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/$(TOP)153/route_config.mk) \
	  -o $(abspath $(T153_RESULTS))/3_place.odb -o $(abspath $(T153_RESULTS))/2_floorplan.sdc \
	  $(abspath $(T153_RESULTS))/6_final.def
	@! grep -h -E 'not found|matches nothing|no objects' $(T153_LOGS)/[456]_*.log \
	  || { echo "layout: a constraint matched nothing"; false; }
	@test -s $(T153_RESULTS)/6_final.v -a -s $(T153_RESULTS)/6_final.spef
	$(foreach stage,$(TOP_ROUTE_STAGES),DATABASE=$(T153_RESULTS)/$(stage).odb DEF=$(T153_RESULTS)/$(stage).def \
	  NETLIST=$(T153_RESULTS)/$(stage).v $(call layout_run,flow/scripts/write_views.tcl) \
	  > $(T153_RESULTS)/$(stage).views.log 2>&1 || (tail $(T153_RESULTS)/$(stage).views.log; false);)
	$(foreach corner,slow fast,REPORT_CORNER=$(corner) REPORT_LIBS="$(t153_libs_$(corner))" \
	  DATABASE=$(T153_RESULTS)/6_final.odb SPEF=$(T153_RESULTS)/6_final.spef SDC=$(T153_SDC) \
	  $(call layout_run,flow/$(TOP)/routed_timing.tcl) > $(T153_REPORTS)/6_timing_$(corner).rpt 2>&1 \
	  || (tail $(T153_REPORTS)/6_timing_$(corner).rpt; false);)
	@grep -h -E '^(slow|fast): setup' $(T153_REPORTS)/6_timing_*.rpt | tee $(T153_REPORTS)/6_summary.rpt
	@grep -h -A12 'Final congestion report' $(T153_LOGS)/5_1_grt.log | grep '^Total' | tail -1 | tee -a $(T153_REPORTS)/6_summary.rpt
	@grep -h -E 'Number of violations' $(T153_LOGS)/5_2_route.log | tail -1 | tee -a $(T153_REPORTS)/6_summary.rpt

# GDS, merged with the SRAM's and the grade's routed partition, written again without time stamps
$(T153_RESULTS)/6_final.gds: $(T153_RESULTS)/6_final.def $(P153_RESULTS)/6_final.gds
	$(T153_FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/$(TOP)153/route_config.mk) \
	  -o $(abspath $(T153_RESULTS))/3_place.odb -o $(abspath $(T153_RESULTS))/2_floorplan.sdc $(abspath $@)
	$(PYTHON) flow/scripts/gds_untimed.py $@

t153-route: $(T153_RESULTS)/6_final.def
t153-gds: $(T153_RESULTS)/6_final.gds
t153-early: $(T153_SYNTH)/$(TOP).v $(P153_VIEWS)/$(PARTITION).lef
	$(SIGNOFF) run signoff/$(TOP)153.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/$(TOP)153.early

.PHONY: t153-synth t153-place t153-power-sources t153-route t153-gds t153-early

# Pictures of the grade's routed levels, reduced to 64 colours for the repository's copies in doc/images
T153_IMAGE := $(T153)/$(TOP)153_routed.png
$(T153_IMAGE): $(T153_RESULTS)/6_final.def flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_PIXELS=$(or $(LAYOUT_PIXELS),520) \
	  LAYOUT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(P153_VIEWS)/$(PARTITION).lef" \
	  openroad -no_init -exit flow/scripts/layout_image.tcl > $(@:.png=.log) 2>&1 || (tail $(@:.png=.log); false)
	convert $@ -strip -colors 64 PNG8:$(REL15)/$(TOP)153_routed.png

image-t153: $(T153_IMAGE)

.PHONY: image-t153

# The own checks on the grade's layouts: scan shift, reset values, MBIST and TAP on the netlists, grid, utilization,
# channels, flat timing, taps, the stricter antenna deck and the top's full equivalence proof
own-checks-153: t153-gds t153-synth
	$(MAKE) --no-print-directory own-checks CHECK_TOP_DIR=$(T153_RESULTS) CHECK_PARTITION_DIR=$(P153_RESULTS) \
	  CHECK_PARTITION_VIEWS=$(P153_VIEWS) OWN_CHECKS=$(BUILD)/own_checks_153 CHECK_TOP_RTL="$(REL15_RTL)" \
	  TOP_EQUIV_SYNTH=$(T153_SYNTH)/$(TOP).v TOP_EQUIV_STAGES=$(T153_SYNTH)/stages \
	  GRID_TOP_FILES=$(BUILD)/signoff/$(TOP)153/ir GRID_PARTITION_FILES=$(BUILD)/signoff/$(PARTITION)153/ir \
	  CHECK_TOP_SDC=$(T153_SDC) CHECK_PARTITION_SDC=$(P153_SDC) CHECK_POWER_SOURCES=signoff/$(TOP)153.power.toml \
	  CHECK_ON_CHAIN='search_flush$$$$_DFF_PP0_'

.PHONY: own-checks-153

# The locked bench of release 1.3, unchanged at 6.510 ns, on the RTL and on both netlists of each level: sign-off's
# bench and gatesim checks, run from configurations whose bench is the locked one
locked-bench-153: rel15-src t153-gds p153-gds
	status=0; \
	$(SIGNOFF) run signoff/$(PARTITION)153_locked.toml -j $(THREADS) --only lock,design,bench,gatesim \
	  --out $(BUILD)/signoff/$(PARTITION)153_locked || status=1; \
	$(SIGNOFF) run signoff/$(TOP)153_locked.toml -j $(THREADS) --only lock,design,bench,gatesim \
	  --out $(BUILD)/signoff/$(TOP)153_locked || status=1; \
	exit $$status

.PHONY: locked-bench-153

# The March engine's clock gate enable check on the grade's routed partition, at the slow and the fast corner
check-clock-gate-153: p153-route
	$(MAKE) --no-print-directory check-clock-gate CLOCK_GATE_RESULTS=$(P153_RESULTS) CLOCK_GATE_SDC=$(P153_SDC) \
	  CLOCK_GATE_WORK=$(BUILD)/clock_gate_153

.PHONY: check-clock-gate-153

# The GDS of releases 1.1 to 1.4, rebuilt on the way, against the checksums of their release runs
check-release-gds15: $(TOP_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(ECO13_RESULTS)/6_final.gds \
  $(REL14_RESULTS)/6_final.gds $(P14_RESULTS)/6_final.gds
	mkdir -p $(REL15)
	cd $(TOP_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.1 top)/' > $(abspath $(REL15))/release_gds.sha256
	cd $(ECO_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.2 top)/' >> $(abspath $(REL15))/release_gds.sha256
	cd $(ECO13_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.3 top)/' >> $(abspath $(REL15))/release_gds.sha256
	cd $(REL14_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.4 top)/' >> $(abspath $(REL15))/release_gds.sha256
	cd $(P14_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.4 partition)/' >> $(abspath $(REL15))/release_gds.sha256
	grep -v '^#' signoff/release15_gds.sha256 | diff - $(REL15)/release_gds.sha256
	@echo "release GDS: releases 1.1 to 1.4 rebuilt with their released checksums"

# Self-test: a list with one digit changed must be refused
check-release-gds15-self-test: check-release-gds15
	grep -v '^#' signoff/release15_gds.sha256 | sed '4s/^./x/' > $(REL15)/release_gds_damaged.sha256
	! diff $(REL15)/release_gds_damaged.sha256 $(REL15)/release_gds.sha256 > /dev/null
	@echo "release GDS: self-test PASS, a damaged checksum was refused"

.PHONY: check-release-gds15 check-release-gds15-self-test

# The whole sign-off of release 1.5: the grade's partition first (the top's levels check reads it), then the grade's
# top (whose coverage and mutant checks also run the locked bench at 6.510 ns), the own checks, the locked bench as
# the bench of both levels on the RTL and both netlists, the APB crossing checker, the clock gate check, and the GDS of releases 1.1 to 1.4 against their
# checksums. A failing run does not stop the next, so one pass lists every miss, and the target still fails if any
# failed. The routed DEF of release 1.4's partition and of release 1.1's top are the frozen checks' starting points.
signoff-15: p153-gds p153-views t153-gds t153-synth rel15-src $(P14_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	status=0; \
	$(SIGNOFF) run signoff/$(PARTITION)153.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP)153.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks-153 || status=1; \
	$(MAKE) locked-bench-153 || status=1; \
	$(MAKE) check-crossing-153-self-test || status=1; \
	$(MAKE) check-clock-gate-153 || status=1; \
	$(MAKE) check-release-gds15 || status=1; \
	exit $$status

.PHONY: signoff-15

# Hand-off of release 1.5, the grade's views of both levels from the signed-off layouts as they lie, with the
# constraints also written out flat for each mode
HANDOFF153 := $(BUILD)/handoff153
HANDOFF153_VIEW_LOGS := $(T153)/handoff_views
HANDOFF153_SIGNOFF ?= $(BUILD)/signoff
HANDOFF153_MODES := func shift mbist
HANDOFF153_GRID_AFTER = $(foreach net,VDD VSS,$(HANDOFF153_SIGNOFF)/$(TOP)153/ir/$(net).current.csv \
  $(HANDOFF153_SIGNOFF)/$(PARTITION)153/ir/$(net).current.csv) $(T153_RESULTS)/6_final.def $(P153_RESULTS)/6_final.def
HANDOFF153_TEST_AFTER = $(T153_RESULTS)/6_final.v $(P153_RESULTS)/6_final.v
OWN_CHECKS153 := $(BUILD)/own_checks_153
HANDOFF153_ITEMS = --out $(HANDOFF153) --run '$(HANDOFF_RUN)' \
  --signoff $(TOP)=$(HANDOFF153_SIGNOFF)/$(TOP)153/report.json \
  --signoff $(PARTITION)=$(HANDOFF153_SIGNOFF)/$(PARTITION)153/report.json \
  --view $(TOP)/$(TOP).gds=$(T153_RESULTS)/6_final.gds --view $(TOP)/$(TOP).v=$(T153_RESULTS)/6_final.v \
  --view $(TOP)/$(TOP).spef=$(T153_RESULTS)/6_final.spef --view $(TOP)/$(TOP).sdc=$(T153_SDC) \
  --basis $(T153_RESULTS)/6_final.def --made $(TOP)/$(TOP).lef=$(T153_RESULTS)/6_final.odb \
  $(foreach corner,$(VIEW_CORNERS),--made $(TOP)/$(TOP)_$(corner).lib=$(T153_RESULTS)/6_final.odb) \
  $(foreach mode,$(HANDOFF153_MODES),--made $(TOP)/$(TOP)_$(mode).sdc=$(T153_RESULTS)/6_final.odb) \
  --macro signoff/$(TOP)153.toml:$(PARTITION):$(PARTITION) \
  --view $(PARTITION)/$(PARTITION).v=$(P153_RESULTS)/6_final.v \
  --view $(PARTITION)/$(PARTITION).spef=$(P153_RESULTS)/6_final.spef \
  --view $(PARTITION)/$(PARTITION).sdc=$(P153_SDC) \
  $(foreach mode,$(HANDOFF153_MODES),--made $(PARTITION)/$(PARTITION)_$(mode).sdc=$(P153_RESULTS)/6_final.odb) \
  --log 'reports/grid_drop.rpt|$(OWN_CHECKS153)/grid/grid_drop.rpt|grid: PASS|$(subst $() ,$(comma),$(strip $(HANDOFF153_GRID_AFTER)))' \
  --log 'reports/grid_current.rpt|$(OWN_CHECKS153)/grid/grid_current.rpt|grid: PASS|$(subst $() ,$(comma),$(strip $(HANDOFF153_GRID_AFTER)))' \
  --log 'reports/mbist.log|$(OWN_CHECKS153)/mbist/own/intact/run0/simulation.log|MBIST CHECK PASS|$(subst $() ,$(comma),$(HANDOFF153_TEST_AFTER))' \
  --log 'reports/tap.log|$(OWN_CHECKS153)/mbist/tap/intact/run0/simulation.log|BENCH PASS|$(subst $() ,$(comma),$(HANDOFF153_TEST_AFTER))' \
  --layout "Layout: one folder for each level ($(PARTITION)/ and $(TOP)/) of the 153.6 MHz grade, the grid reports and the MBIST and TAP logs in reports/." \
  $(if $(filter allow,$(HANDOFF_UNSIGNED)),--allow-unsigned)

# The sources are judged before the view sessions, and the copies and manifest come last
handoff-153:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: give HANDOFF_RUN, the name of this hand-off run"; false; }
	$(PYTHON) scripts/handoff.py $(HANDOFF153_ITEMS) --check
	rm -rf $(HANDOFF153) $(HANDOFF153_VIEW_LOGS) && mkdir -p $(HANDOFF153)/$(TOP) $(HANDOFF153)/$(PARTITION) $(HANDOFF153_VIEW_LOGS)

	# The top's timing models and LEF, one session for each corner
	grep -v set_driving_cell $(T153_SDC) > $(HANDOFF153_VIEW_LOGS)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) \
	  VIEW_LIBS="$(view_libs_$(corner)) $(P153_VIEWS)/$(PARTITION)_$(corner).lib" \
	  DATABASE=$(T153_RESULTS)/6_final.odb VIEW_SPEF=$(T153_RESULTS)/6_final.spef VIEW_SDC=$(HANDOFF153_VIEW_LOGS)/views.sdc \
	  VIEW_LIBERTY=$(HANDOFF153)/$(TOP)/$(TOP)_$(corner).lib $(if $(filter slow,$(corner)),VIEW_LEF=$(HANDOFF153)/$(TOP)/$(TOP).lef) \
	  $(call layout_run,flow/$(TOP)/handoff_views.tcl) > $(HANDOFF153_VIEW_LOGS)/$(corner).log 2>&1 \
	  || (tail $(HANDOFF153_VIEW_LOGS)/$(corner).log; false);)

	# Each level's constraints written out flat for each mode, at the slow corner
	$(foreach mode,$(HANDOFF153_MODES),VIEW_MODE=$(mode) VIEW_LIBS="$(view_libs_slow) $(P153_VIEWS)/$(PARTITION)_slow.lib" \
	  DATABASE=$(T153_RESULTS)/6_final.odb VIEW_SPEF=$(T153_RESULTS)/6_final.spef VIEW_SDC=$(T153_SDC) \
	  VIEW_MODE_SDC=$(HANDOFF153_VIEW_LOGS)/$(TOP)_$(mode).sdc $(call layout_run,scripts/mode_sdc.tcl) \
	  > $(HANDOFF153_VIEW_LOGS)/$(TOP)_$(mode).log 2>&1 || (tail $(HANDOFF153_VIEW_LOGS)/$(TOP)_$(mode).log; false); \
	  { echo "# Generated by make handoff-153 from $(T153_SDC), mode $(mode), written out at the slow corner"; \
	    cat $(HANDOFF153_VIEW_LOGS)/$(TOP)_$(mode).sdc; } > $(HANDOFF153)/$(TOP)/$(TOP)_$(mode).sdc;)
	$(foreach mode,$(HANDOFF153_MODES),VIEW_MODE=$(mode) VIEW_LIBS="$(view_libs_slow)" \
	  DATABASE=$(P153_RESULTS)/6_final.odb VIEW_SPEF=$(P153_RESULTS)/6_final.spef VIEW_SDC=$(P153_SDC) \
	  VIEW_MODE_SDC=$(HANDOFF153_VIEW_LOGS)/$(PARTITION)_$(mode).sdc $(call layout_run,scripts/mode_sdc.tcl) \
	  > $(HANDOFF153_VIEW_LOGS)/$(PARTITION)_$(mode).log 2>&1 || (tail $(HANDOFF153_VIEW_LOGS)/$(PARTITION)_$(mode).log; false); \
	  { echo "# Generated by make handoff-153 from $(P153_SDC), mode $(mode), written out at the slow corner"; \
	    cat $(HANDOFF153_VIEW_LOGS)/$(PARTITION)_$(mode).sdc; } > $(HANDOFF153)/$(PARTITION)/$(PARTITION)_$(mode).sdc;)

	$(PYTHON) scripts/handoff.py $(HANDOFF153_ITEMS)

.PHONY: handoff-153

# The APB crossing checker (tests/crossing), which reads the register block's held fields from inside the design, in
# a build of its own with the grade's bench: the crossing test with every reset sweep on the mended RTL, which must
# pass with the checker bound, and on release 1.4's RTL, whose resets clear the held fields, which must fail
CROSSING153 := $(BUILD)/crossing153
CROSSING153_RUN := +test=crossing +cycles_per_sample=40 +period_ns=6.51 +crossing_checker
CROSSING153_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
crossing153_list = { echo -DFUNCTIONAL; echo $(1)/cs_pkg.sv; ls $(1)/*.sv | grep -v cs_pkg.sv; \
  for f in $(CROSSING153_MODELS) $(addprefix $(REL15)/src/tb/,cs_tb_forward.sv cs_tb_report_sink.sv livorno_cs_tb.sv) \
  tests/crossing/cs_tb_crossing_check.sv; do echo $$f; done; } > $(2)

check-crossing-153: rel15-src
	rm -rf $(CROSSING153) && mkdir -p $(CROSSING153)
	$(call crossing153_list,$(REL15)/src/rtl,$(CROSSING153)/mended.f)
	$(call simulate,$(CROSSING153)/mended.f,livorno_cs_tb,1) $(CROSSING153_RUN) > $(CROSSING153)/mended.log 2>&1 || true
	@grep -h "followed by the crossing checker" $(CROSSING153)/mended.log
	@grep -q '^BENCH PASS' $(CROSSING153)/mended.log || { tail -5 $(CROSSING153)/mended.log; echo "crossing: FAIL"; false; }
	@echo "crossing: PASS, the held fields hold still under either reset on the mended RTL"

check-crossing-153-self-test: check-crossing-153
	$(call crossing153_list,$(REL14)/src/rtl,$(CROSSING153)/release14.f)
	$(call simulate,$(CROSSING153)/release14.f,livorno_cs_tb,1) $(CROSSING153_RUN) > $(CROSSING153)/release14.log 2>&1 || true
	@grep -m2 -h "changed to" $(CROSSING153)/release14.log || true
	@! grep -q '^BENCH PASS' $(CROSSING153)/release14.log || { echo "crossing: self-test FAIL, release 1.4's RTL passed"; false; }
	@grep -q '^BENCH FAIL' $(CROSSING153)/release14.log || { tail -5 $(CROSSING153)/release14.log; echo "crossing: self-test FAIL, no verdict"; false; }
	@echo "crossing: self-test PASS, release 1.4's RTL fails the check"

.PHONY: check-crossing-153 check-crossing-153-self-test
