# Release 1.3: a metal-only ECO on the routed top of release 1.2, made with the spare cells that 1.2 placed. The RTL
# fix and the new bench runs are patches in eco/ that apply after 1.2's, to copies, so that rtl/, tb/ and release
# 1.2's patched copies stay as they are. Included by the Makefile after eco.mk, whose variables it uses.

ECO13 := $(BUILD)/eco13
ECO13_JSON := designs/$(TOP)_eco13.json
ECO13_RTL := $(call rtl_of,$(ECO13_JSON))

# Patched copies of release 1.2's RTL and bench
HASHED_eco13_rtl = $(HASHED_eco_rtl) eco/rtl13.patch
$(ECO13)/src/rtl/applied: $(STAMPS)/eco13_rtl.hash $(ECO)/src/rtl/applied
	rm -rf $(ECO13)/src/rtl && mkdir -p $(ECO13)/src
	cp -r $(ECO)/src/rtl $(ECO13)/src/rtl
	rm -f $(ECO13)/src/rtl/applied
	cd $(ECO13)/src && patch -p0 --quiet --no-backup-if-mismatch < $(abspath eco/rtl13.patch)
	touch $@

HASHED_eco13_tb = $(HASHED_eco_tb) eco/tb13.patch
$(ECO13)/src/tb/applied: $(STAMPS)/eco13_tb.hash $(ECO)/src/tb/applied
	rm -rf $(ECO13)/src/tb && mkdir -p $(ECO13)/src
	cp -r $(ECO)/src/tb $(ECO13)/src/tb
	rm -f $(ECO13)/src/tb/applied
	cd $(ECO13)/src && patch -p0 --quiet --no-backup-if-mismatch < $(abspath eco/tb13.patch)
	touch $@

eco13-src: $(ECO13)/src/rtl/applied $(ECO13)/src/tb/applied

# Synthesis of the patched RTL, the reference of the equivalence checks
ECO13_SYNTH := $(ECO13)/synth
$(ECO13_SYNTH)/$(TOP).v: export SYNTH_BLACKBOXES = $(PARTITION)
$(ECO13_SYNTH)/$(TOP).v: export SYNTH_BLOCK_LIBERTY = $(wildcard $(PARTITION_VIEWS)/$(PARTITION)_slow.lib)
$(ECO13_SYNTH)/$(TOP).v: export SYNTH_BLOCK_LEF = $(wildcard $(PARTITION_VIEWS)/$(PARTITION).lef)
HASHED_eco13_synth = $(HASHED_eco13_rtl) constraints/$(TOP).sdc tools/synth.tcl tools/tools.mk \
  $(wildcard $(PARTITION_VIEWS)/$(PARTITION)_slow.lib $(PARTITION_VIEWS)/$(PARTITION).lef)
$(STAMPS)/eco13_synth.hash: $(PARTITION_VIEWS)/$(PARTITION).lef
$(ECO13_SYNTH)/$(TOP).v: $(STAMPS)/eco13_synth.hash $(ECO13)/src/rtl/applied
	rm -rf $(ECO13_SYNTH) && mkdir -p $(ECO13_SYNTH)
	$(call synthesize,$(TOP),$(ECO13_SYNTH),constraints/$(TOP).sdc,$(ECO13_RTL))

eco13-synth: $(ECO13_SYNTH)/$(TOP).v

.PHONY: eco13-src eco13-synth

# The metal-only ECO on release 1.2's routed database, as the flow variant 'eco13': the spares that fix.tcl names
# are connected, the nets whose pins changed are routed again and nothing else moves. The flow's final report and
# GDS follow.
ECO13_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/$(TOP)/eco13
ECO13_LOGS := $(TOP_FLOW)/logs/ihp-sg13g2/$(TOP)/eco13
ECO13_REPORTS := $(TOP_FLOW)/reports/ihp-sg13g2/$(TOP)/eco13
HASHED_eco13_layout = flow/$(TOP)_eco13/metal_eco.tcl flow/$(TOP)_eco13/fix.tcl
$(ECO13_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.def $(STAMPS)/eco13_layout.hash
	rm -rf $(ECO13_RESULTS) $(ECO13_LOGS) $(ECO13_REPORTS) && mkdir -p $(ECO13_RESULTS) $(ECO13_LOGS) $(ECO13_REPORTS)
	THREADS=$(THREADS) ECO_START=$(ECO_RESULTS)/6_final.odb ECO_FIX=flow/$(TOP)_eco13/fix.tcl \
	  ECO_RESULTS=$(ECO13_RESULTS) ECO_REPORTS=$(ECO13_REPORTS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(call layout_run,flow/$(TOP)_eco13/metal_eco.tcl) > $(ECO13_LOGS)/6_0_eco.log 2>&1 \
	  || (tail -20 $(ECO13_LOGS)/6_0_eco.log; false)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO13_RESULTS)/6_1_fill.sdc

$(ECO13_RESULTS)/6_final.def: $(ECO13_RESULTS)/6_1_fill.odb
	rm -f $(ECO13_RESULTS)/6_final.* $(ECO13_LOGS)/6_report.*
	$(TOP_ROUTE_MAKE) FLOW_VARIANT=eco13 do-6_report
	@test -s $(ECO13_RESULTS)/6_final.v -a -s $(ECO13_RESULTS)/6_final.spef
	$(foreach corner,slow fast,REPORT_CORNER=$(corner) REPORT_LIBS="$(top_libs_$(corner))" \
	  DATABASE=$(ECO13_RESULTS)/6_final.odb SPEF=$(ECO13_RESULTS)/6_final.spef SDC=constraints/$(TOP).sdc \
	  $(call layout_run,flow/$(TOP)/routed_timing.tcl) > $(ECO13_REPORTS)/6_timing_$(corner).rpt 2>&1 \
	  || (tail $(ECO13_REPORTS)/6_timing_$(corner).rpt; false);)
	@grep -h -E '^(slow|fast): setup' $(ECO13_REPORTS)/6_timing_*.rpt | tee $(ECO13_REPORTS)/6_summary.rpt
	@grep -h -E '^eco13:|Number of violations' $(ECO13_LOGS)/6_0_eco.log | tee -a $(ECO13_REPORTS)/6_summary.rpt

$(ECO13_RESULTS)/6_final.gds: $(ECO13_RESULTS)/6_final.def $(PARTITION_ROUTED_GDS)
	$(TOP_ROUTE_MAKE) FLOW_VARIANT=eco13 do-gds
	$(PYTHON) flow/scripts/gds_untimed.py $@

# Layers and cells of the ECO against release 1.2's routed top, from the two DEFs
$(ECO13_REPORTS)/masks.rpt: $(ECO13_RESULTS)/6_final.def
	$(PYTHON) scripts/def_changes.py $(ECO_RESULTS)/6_final.def $< > $@.new
	mv $@.new $@
	@cat $@

# Timing of the touched paths at both corners, on the ECO's top and on release 1.2's
$(ECO13_REPORTS)/paths.rpt: $(ECO13_RESULTS)/6_final.def flow/$(TOP)_eco13/eco13_paths.tcl
	rm -f $@ $@.new
	$(foreach corner,slow fast,$(foreach layout,eco eco13,REPORT_CORNER=$(corner) REPORT_LIBS="$(top_libs_$(corner))" \
	  DATABASE=$(TOP_FLOW)/results/ihp-sg13g2/$(TOP)/$(layout)/6_final.odb \
	  SPEF=$(TOP_FLOW)/results/ihp-sg13g2/$(TOP)/$(layout)/6_final.spef SDC=constraints/$(TOP).sdc \
	  $(call layout_run,flow/$(TOP)_eco13/eco13_paths.tcl) > $(ECO13_REPORTS)/paths_$(layout)_$(corner).rpt 2>&1 \
	  || (tail $(ECO13_REPORTS)/paths_$(layout)_$(corner).rpt; false);))
	$(foreach layout,eco eco13,grep -h -E '^(slow|fast) ' $(ECO13_REPORTS)/paths_$(layout)_*.rpt \
	  | sed 's/^/$(layout): /' >> $@.new;)
	mv $@.new $@
	@cat $@

eco13-paths: $(ECO13_REPORTS)/paths.rpt

.PHONY: eco13-paths

eco13-route: $(ECO13_RESULTS)/6_final.def
eco13-gds: $(ECO13_RESULTS)/6_final.gds
eco13-masks: $(ECO13_REPORTS)/masks.rpt

.PHONY: eco13-route eco13-gds eco13-masks

# The own checks on the ECO's netlists and layout
own-checks-eco13: eco13-masks eco13-synth
	$(MAKE) --no-print-directory own-checks CHECK_TOP_DIR=$(ECO13_RESULTS) OWN_CHECKS=$(BUILD)/own_checks_eco13 \
	  CHECK_TOP_RTL="$(ECO13_RTL)" TOP_EQUIV_SYNTH=$(ECO13_SYNTH)/$(TOP).v TOP_EQUIV_STAGES=$(ECO13_SYNTH)/stages \
	  GRID_TOP_FILES=$(BUILD)/signoff/$(TOP)_eco13/ir

.PHONY: own-checks-eco13

# Hand-off of release 1.3: the ECO's top with the partition's views as released
ECO13_HANDOFF_SIGNOFF := $(ECO13)/handoff_signoff
handoff-eco13:
	rm -rf $(ECO13_HANDOFF_SIGNOFF) && mkdir -p $(ECO13_HANDOFF_SIGNOFF)
	ln -s $(abspath $(BUILD)/signoff/$(TOP)_eco13) $(ECO13_HANDOFF_SIGNOFF)/$(TOP)
	ln -s $(abspath $(BUILD)/signoff/$(PARTITION)) $(ECO13_HANDOFF_SIGNOFF)/$(PARTITION)
	$(MAKE) --no-print-directory handoff TOP_RESULTS=$(ECO13_RESULTS) HANDOFF_SIGNOFF=$(ECO13_HANDOFF_SIGNOFF) \
	  HANDOFF_CONFIG=signoff/$(TOP)_eco13.toml OWN_CHECKS=$(BUILD)/own_checks_eco13 \
	  GRID_TOP_FILES=$(BUILD)/signoff/$(TOP)_eco13/ir GRID_REPORT_DIR=$(BUILD)/own_checks_eco13/grid

.PHONY: handoff-eco13

# The GDS of releases 1.1 and 1.2, rebuilt on the way to 1.3, against the checksums of their release run
check-release-gds: $(TOP_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	cd $(TOP_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.1)/' > $(abspath $(ECO13))/release_gds.sha256
	cd $(ECO_RESULTS) && sha256sum 6_final.gds | sed 's/$$/ (release 1.2)/' >> $(abspath $(ECO13))/release_gds.sha256
	grep -v '^#' signoff/release_gds.sha256 | diff - $(ECO13)/release_gds.sha256
	@echo "release GDS: releases 1.1 and 1.2 rebuilt with their released checksums"

# Self-test: a list with one digit changed must be refused
check-release-gds-self-test: check-release-gds
	grep -v '^#' signoff/release_gds.sha256 | sed '1s/^./x/' > $(ECO13)/release_gds_damaged.sha256
	! diff $(ECO13)/release_gds_damaged.sha256 $(ECO13)/release_gds.sha256 > /dev/null
	@echo "release GDS: self-test PASS, a damaged checksum was refused"

.PHONY: check-release-gds check-release-gds-self-test

# Picture of the ECO's corner of the spine (about 900 x 500 um) with only the nets that it routed again, reduced to 64
# colours (ImageMagick) for the repository's copy in doc/images
ECO13_IMAGE := $(ECO13)/$(TOP)_eco13_routed.png
$(ECO13_IMAGE): $(ECO13_RESULTS)/6_final.def flow/$(TOP)_eco13/eco13_image.tcl scripts/def_nets_only.py
	$(PYTHON) scripts/def_nets_only.py $< $(ECO13_REPORTS)/touched_nets.txt $(ECO13)/touched_nets.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO13)/touched_nets.def LAYOUT_IMAGE=$@ \
	  LAYOUT_AREA="900 1560 1800 2060" LAYOUT_RESOLUTION=1.25 \
	  LAYOUT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PARTITION_VIEWS)/$(PARTITION).lef" \
	  openroad -no_init -exit flow/$(TOP)_eco13/eco13_image.tcl > $(@:.png=.log) 2>&1 || (tail $(@:.png=.log); false)
	convert $@ -strip -colors 64 PNG8:$@

image-eco13: $(ECO13_IMAGE)

.PHONY: image-eco13
