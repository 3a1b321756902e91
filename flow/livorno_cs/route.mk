# Top level layout from placement to GDS: clock tree, routing, fill, and the GDS merged with the partition's.
# Included by the Makefile after top.mk, whose variables it uses.

TOP_REPORTS := $(TOP_FLOW)/reports/ihp-sg13g2/$(TOP)/base
TOP_ROUTE_STAGES := 4_cts 5_1_grt 5_2_route 5_3_fillcell
PARTITION_ROUTED_GDS := $(PARTITION_RESULTS)/6_final.gds

# The flow's later stages with the routing settings. The placement is taken as it stands, since only its own
# rule in top.mk decides when to redo it.
TOP_ROUTE_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(TOP)/route_config.mk) WORK_HOME=$(abspath $(TOP_FLOW)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) $(LAYOUT_FLOW_VARS) PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
  PARTITION_GDS=$(abspath $(PARTITION_ROUTED_GDS)) \
  -o $(abspath $(TOP_RESULTS))/3_place.odb -o $(abspath $(TOP_RESULTS))/2_floorplan.sdc

# Routed timing at each corner, with the partition's view of that corner
top_libs_slow := $(view_libs_slow) $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
top_libs_fast := $(view_libs_fast) $(PARTITION_VIEWS)/$(PARTITION)_fast.lib

# Clock tree, routing, fill, final netlist and parasitics, then a DEF and netlist of every stage.
# The placement rule clears the whole layout folder, so these stages follow its DEF by date.
HASHED_top_route = constraints/$(TOP).sdc
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/3_place.def $(STAMPS)/top_route.hash
	rm -f $(TOP_RESULTS)/[456]_* $(TOP_LOGS)/[456]_* $(TOP_REPORTS)/[456]_*
	$(TOP_ROUTE_MAKE) $(abspath $(TOP_RESULTS))/6_final.def
	@! grep -h -E 'not found|matches nothing|no objects' $(TOP_LOGS)/[456]_*.log \
	  || { echo "layout: a constraint matched nothing"; false; }
	@test -s $(TOP_RESULTS)/6_final.v -a -s $(TOP_RESULTS)/6_final.spef
	$(foreach stage,$(TOP_ROUTE_STAGES),DATABASE=$(TOP_RESULTS)/$(stage).odb DEF=$(TOP_RESULTS)/$(stage).def \
	  NETLIST=$(TOP_RESULTS)/$(stage).v $(call layout_run,flow/scripts/write_views.tcl) \
	  > $(TOP_RESULTS)/$(stage).views.log 2>&1 || (tail $(TOP_RESULTS)/$(stage).views.log; false);)
	$(foreach corner,slow fast,REPORT_CORNER=$(corner) REPORT_LIBS="$(top_libs_$(corner))" \
	  DATABASE=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef SDC=constraints/$(TOP).sdc \
	  $(call layout_run,flow/$(TOP)/routed_timing.tcl) > $(TOP_REPORTS)/6_timing_$(corner).rpt 2>&1 \
	  || (tail $(TOP_REPORTS)/6_timing_$(corner).rpt; false);)
	@grep -h -E '^(slow|fast): setup' $(TOP_REPORTS)/6_timing_*.rpt | tee $(TOP_REPORTS)/6_summary.rpt
	@grep -h -A12 'Final congestion report' $(TOP_LOGS)/5_1_grt.log | grep '^Total' | tail -1 | tee -a $(TOP_REPORTS)/6_summary.rpt
	@grep -h -E 'Number of violations' $(TOP_LOGS)/5_2_route.log | tail -1 | tee -a $(TOP_REPORTS)/6_summary.rpt

# GDS, merged with the SRAM's and the routed partition's. The merge stamps the file with the time, so it is
# written again without time stamps, as the partition's is, and equal layouts give equal files.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(PARTITION_ROUTED_GDS)
	$(TOP_ROUTE_MAKE) $(abspath $@)
	$(PYTHON) flow/scripts/gds_untimed.py $@

route-top: $(TOP_RESULTS)/6_final.def
gds-top: $(TOP_RESULTS)/6_final.gds

# Picture of the routed top, with the partition's abstract for its four copies
TOP_IMAGE := $(BUILD)/$(TOP)/$(TOP)_routed.png
$(TOP_IMAGE): $(TOP_RESULTS)/6_final.def flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_PIXELS=$(or $(LAYOUT_PIXELS),520) \
	  LAYOUT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PARTITION_VIEWS)/$(PARTITION).lef" \
	  openroad -no_init -exit flow/scripts/layout_image.tcl > $(@:.png=.log) 2>&1 || (tail $(@:.png=.log); false)

image-top: $(TOP_IMAGE)

.PHONY: route-top gds-top image-top

# Hand-off for chip integration, from the routed and signed-off layouts as they lie: nothing here builds a layout.
# Each level has a folder of its own, with the own checks' grid reports and MBIST and TAP logs in reports/.
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CONFIG ?= signoff/$(TOP).toml
HANDOFF_VIEW_LOGS := $(BUILD)/$(TOP)/handoff_views
HANDOFF_GRID_AFTER = $(foreach net,VDD VSS,$(GRID_TOP_FILES)/$(net).current.csv $(GRID_PARTITION_FILES)/$(net).current.csv) \
  $(TOP_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.def
HANDOFF_TEST_AFTER = $(TOP_RESULTS)/6_final.v $(PARTITION_RESULTS)/6_final.v
comma := ,

# Every view must be the file that sign-off checked. Between a new layout and its sign-off, HANDOFF_UNSIGNED=allow
# hands off a trial that the manifest marks as not signed off.
HANDOFF_ITEMS = --out $(HANDOFF) --run '$(HANDOFF_RUN)' \
  --signoff $(TOP)=$(HANDOFF_SIGNOFF)/$(TOP)/report.json --signoff $(PARTITION)=$(HANDOFF_SIGNOFF)/$(PARTITION)/report.json \
  --view $(TOP)/$(TOP).gds=$(TOP_RESULTS)/6_final.gds --view $(TOP)/$(TOP).v=$(TOP_RESULTS)/6_final.v \
  --view $(TOP)/$(TOP).spef=$(TOP_RESULTS)/6_final.spef --view $(TOP)/$(TOP).sdc=constraints/$(TOP).sdc \
  --basis $(TOP_RESULTS)/6_final.def --made $(TOP)/$(TOP).lef=$(TOP_RESULTS)/6_final.odb \
  $(foreach corner,$(VIEW_CORNERS),--made $(TOP)/$(TOP)_$(corner).lib=$(TOP_RESULTS)/6_final.odb) \
  --macro $(HANDOFF_CONFIG):$(PARTITION):$(PARTITION) \
  --view $(PARTITION)/$(PARTITION).v=$(PARTITION_RESULTS)/6_final.v \
  --view $(PARTITION)/$(PARTITION).spef=$(PARTITION_RESULTS)/6_final.spef \
  --view $(PARTITION)/$(PARTITION).sdc=constraints/$(PARTITION).sdc \
  --log 'reports/grid_drop.rpt|$(GRID_REPORT_DIR)/grid_drop.rpt|grid: PASS|$(subst $() ,$(comma),$(strip $(HANDOFF_GRID_AFTER)))' \
  --log 'reports/grid_current.rpt|$(GRID_REPORT_DIR)/grid_current.rpt|grid: PASS|$(subst $() ,$(comma),$(strip $(HANDOFF_GRID_AFTER)))' \
  --log 'reports/mbist.log|$(OWN_CHECKS)/mbist/own/intact/run0/simulation.log|MBIST CHECK PASS|$(subst $() ,$(comma),$(HANDOFF_TEST_AFTER))' \
  --log 'reports/tap.log|$(OWN_CHECKS)/mbist/tap/intact/run0/simulation.log|BENCH PASS|$(subst $() ,$(comma),$(HANDOFF_TEST_AFTER))' \
  --layout "Layout: one folder for each level ($(PARTITION)/ and $(TOP)/), the grid reports and the MBIST and TAP logs in reports/." \
  $(if $(filter allow,$(HANDOFF_UNSIGNED)),--allow-unsigned)

# The sources are judged before the slow view sessions, and the copies and manifest come last
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: give HANDOFF_RUN, the name of this hand-off run"; false; }
	$(PYTHON) scripts/handoff.py $(HANDOFF_ITEMS) --check
	rm -rf $(HANDOFF) $(HANDOFF_VIEW_LOGS) && mkdir -p $(HANDOFF)/$(TOP) $(HANDOFF_VIEW_LOGS)

	# The top's timing models and LEF, one session for each corner
	grep -v set_driving_cell constraints/$(TOP).sdc > $(HANDOFF_VIEW_LOGS)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) \
	  VIEW_LIBS="$(view_libs_$(corner)) $(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib" \
	  DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(HANDOFF_VIEW_LOGS)/views.sdc \
	  VIEW_LIBERTY=$(HANDOFF)/$(TOP)/$(TOP)_$(corner).lib $(if $(filter slow,$(corner)),VIEW_LEF=$(HANDOFF)/$(TOP)/$(TOP).lef) \
	  $(call layout_run,flow/$(TOP)/handoff_views.tcl) > $(HANDOFF_VIEW_LOGS)/$(corner).log 2>&1 \
	  || (tail $(HANDOFF_VIEW_LOGS)/$(corner).log; false);)

	$(PYTHON) scripts/handoff.py $(HANDOFF_ITEMS)

.PHONY: handoff
