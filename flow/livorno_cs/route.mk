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

# GDS, merged with the SRAM's and the routed partition's
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(PARTITION_ROUTED_GDS)
	$(TOP_ROUTE_MAKE) $(abspath $@)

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

# Hand-off views for chip integration: GDS with the partitions merged in, LEF, Liberty for each corner (one
# session each), netlists and SPEF of both levels, and the constraints
HANDOFF := $(BUILD)/handoff
handoff: $(TOP_RESULTS)/6_final.gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/$(TOP).spef
	cp $(PARTITION_RESULTS)/6_final.v $(HANDOFF)/$(PARTITION).v
	cp $(PARTITION_RESULTS)/6_final.spef $(HANDOFF)/$(PARTITION).spef
	cp constraints/$(TOP).sdc constraints/$(PARTITION).sdc $(HANDOFF)/
	grep -v set_driving_cell constraints/$(TOP).sdc > $(HANDOFF)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) \
	  VIEW_LIBS="$(view_libs_$(corner)) $(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib" \
	  DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(HANDOFF)/views.sdc \
	  VIEW_LIBERTY=$(HANDOFF)/$(TOP)_$(corner).lib $(if $(filter slow,$(corner)),VIEW_LEF=$(HANDOFF)/$(TOP).lef) \
	  $(call layout_run,flow/$(TOP)/handoff_views.tcl) > $(HANDOFF)/$(corner).log 2>&1 \
	  || (tail $(HANDOFF)/$(corner).log; false);)
	rm $(HANDOFF)/views.sdc
	@ls $(HANDOFF)

.PHONY: handoff
