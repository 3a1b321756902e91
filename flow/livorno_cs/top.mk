# Top level layout: the partition's routed views, then the top through detailed placement.
# Included by the Makefile after the partition's rules, whose variables it uses.

PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views
TOP_FLOW := $(BUILD)/$(TOP)/flow
TOP_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/$(TOP)/base
TOP_LOGS := $(TOP_FLOW)/logs/ihp-sg13g2/$(TOP)/base
TOP_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
              3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# Partition views from the routed partition and its extracted parasitics, one session for each corner
SRAM_LIB := $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
VIEW_CORNERS := slow typ fast
view_libs_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
view_libs_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
view_libs_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib

HASHED_partition_views = $(PARTITION_RESULTS)/6_final.def constraints/$(PARTITION).sdc flow/$(TOP)/partition_views.tcl
$(STAMPS)/partition_views.hash: $(PARTITION_RESULTS)/6_final.def
$(PARTITION_VIEWS)/$(PARTITION).lef: $(STAMPS)/partition_views.hash
	rm -rf $(PARTITION_VIEWS) && mkdir -p $(PARTITION_VIEWS)
	grep -v set_driving_cell constraints/$(PARTITION).sdc > $(PARTITION_VIEWS)/$(PARTITION).sdc
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(view_libs_$(corner))" \
	  DATABASE=$(PARTITION_RESULTS)/6_final.odb VIEW_SPEF=$(PARTITION_RESULTS)/6_final.spef \
	  VIEW_SDC=$(PARTITION_VIEWS)/$(PARTITION).sdc \
	  VIEW_LIBERTY=$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib $(if $(filter slow,$(corner)),VIEW_LEF=$@) \
	  $(call layout_run,flow/$(TOP)/partition_views.tcl) > $(PARTITION_VIEWS)/$(corner).log 2>&1 \
	  || (tail $(PARTITION_VIEWS)/$(corner).log; false);)

partition-views: $(PARTITION_VIEWS)/$(PARTITION).lef

# Top layout through detailed placement, on the OpenROAD flow's stages
TOP_FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(TOP)/config.mk) WORK_HOME=$(abspath $(TOP_FLOW)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc
HASHED_top_place = $(TOP_SYNTH)/$(TOP).v $(wildcard flow/$(TOP)/* flow/scripts/* $(PARTITION_VIEWS)/*.lef $(PARTITION_VIEWS)/*.lib)
# The views are hashed only once they are rebuilt, else the next run sees new content and places again
$(STAMPS)/top_place.hash: $(TOP_SYNTH)/$(TOP).v $(PARTITION_VIEWS)/$(PARTITION).lef
$(TOP_RESULTS)/3_place.def: $(STAMPS)/top_place.hash $(TOP_SYNTH)/$(TOP).v $(PARTITION_VIEWS)/$(PARTITION).lef
	rm -rf $(TOP_FLOW) && mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/$(TOP).v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/$(TOP).sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) $(abspath $(TOP_RESULTS))/3_place.odb
	@! grep -h -E 'not found|matches nothing|no objects' $(TOP_LOGS)/*.log \
	  || { echo "layout: a constraint matched nothing"; false; }
	$(foreach stage,$(TOP_STAGES),DATABASE=$(TOP_RESULTS)/$(stage).odb DEF=$(TOP_RESULTS)/$(stage).def \
	  $(call layout_run,flow/scripts/write_views.tcl) > $(TOP_RESULTS)/$(stage).views.log 2>&1 \
	  || (tail $(TOP_RESULTS)/$(stage).views.log; false);)
	DATABASE=$(TOP_RESULTS)/3_place.odb DEF=$(TOP_RESULTS)/3_place.def NETLIST=$(TOP_RESULTS)/3_place.v \
	  $(call layout_run,flow/scripts/write_views.tcl) > $(TOP_RESULTS)/3_place.views.log 2>&1 \
	  || (tail $(TOP_RESULTS)/3_place.views.log; false)

place-top: $(TOP_RESULTS)/3_place.def

# Supply sources for sign-off, as the floorplan placed the taps. The copy is committed with its generator
# (flow/livorno_cs/taps.tcl); 'make check-taps' compares it with the tap pins of the layout.
power-sources: $(TOP_RESULTS)/3_place.def
	cp $(TOP_RESULTS)/power_sources.toml signoff/$(TOP).power.toml

# Static drop of the top's grid at the typical corner
# Until the workload's activity is at hand, a flat activity stands in for the top's cells, and each partition
# is charged PARTITION_POWER_W (watts), which must be given.
GRID_REPORTS := $(BUILD)/$(TOP)/grid
GRID_ACTIVITY ?= 0.2
grid-top: $(TOP_RESULTS)/3_place.def
	@test -n "$(PARTITION_POWER_W)" || { echo "grid-top: give PARTITION_POWER_W, the power of one partition in watts"; false; }
	rm -rf $(GRID_REPORTS) && mkdir -p $(GRID_REPORTS)
	GRID_LIBS="$(view_libs_typ) $(PARTITION_VIEWS)/$(PARTITION)_typ.lib" DATABASE=$(TOP_RESULTS)/3_place.odb \
	  SDC_FILE=constraints/$(TOP).sdc GRID_ACTIVITY=$(GRID_ACTIVITY) PARTITION_POWER_W=$(PARTITION_POWER_W) \
	  GRID_REPORTS=$(GRID_REPORTS) $(call layout_run,flow/$(TOP)/grid_drop.tcl) > $(GRID_REPORTS)/grid.log 2>&1 \
	  || (tail $(GRID_REPORTS)/grid.log; false)
	@grep -E 'Net  |Total power|Worstcase IR drop|Percentage drop|Maximum current' $(GRID_REPORTS)/grid.log

.PHONY: partition-views place-top grid-top power-sources
