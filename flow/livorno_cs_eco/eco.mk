# Release 1.2: a functional ECO on the routed top of release 1.1. The RTL fix and the new bench runs are patches
# in eco/, applied to copies, so that rtl/ and tb/ keep building release 1.1. Included by the Makefile after
# route.mk, whose variables it uses.

ECO := $(BUILD)/eco
ECO_JSON := designs/$(TOP)_eco.json
ECO_RTL := $(call rtl_of,$(ECO_JSON))

# Patched copies of the RTL and the bench
HASHED_eco_rtl = $(wildcard rtl/*.sv) eco/rtl.patch
$(ECO)/src/rtl/applied: $(STAMPS)/eco_rtl.hash
	rm -rf $(ECO)/src/rtl && mkdir -p $(ECO)/src
	cp -r rtl $(ECO)/src/rtl
	cd $(ECO)/src && patch -p0 --quiet --no-backup-if-mismatch < $(abspath eco/rtl.patch)
	touch $@

HASHED_eco_tb = $(wildcard tb/*.sv) eco/tb.patch
$(ECO)/src/tb/applied: $(STAMPS)/eco_tb.hash
	rm -rf $(ECO)/src/tb && mkdir -p $(ECO)/src
	cp -r tb $(ECO)/src/tb
	cd $(ECO)/src && patch -p0 --quiet --no-backup-if-mismatch < $(abspath eco/tb.patch)
	touch $@

eco-src: $(ECO)/src/rtl/applied $(ECO)/src/tb/applied

# Synthesis of the patched RTL, with the released script, constraints and partition views
ECO_SYNTH := $(ECO)/synth
$(ECO_SYNTH)/$(TOP).v: export SYNTH_BLACKBOXES = $(PARTITION)
$(ECO_SYNTH)/$(TOP).v: export SYNTH_BLOCK_LIBERTY = $(wildcard $(PARTITION_VIEWS)/$(PARTITION)_slow.lib)
$(ECO_SYNTH)/$(TOP).v: export SYNTH_BLOCK_LEF = $(wildcard $(PARTITION_VIEWS)/$(PARTITION).lef)
HASHED_eco_synth = $(HASHED_eco_rtl) constraints/$(TOP).sdc tools/synth.tcl tools/tools.mk \
  $(wildcard $(PARTITION_VIEWS)/$(PARTITION)_slow.lib $(PARTITION_VIEWS)/$(PARTITION).lef)
$(STAMPS)/eco_synth.hash: $(PARTITION_VIEWS)/$(PARTITION).lef
$(ECO_SYNTH)/$(TOP).v: $(STAMPS)/eco_synth.hash $(ECO)/src/rtl/applied
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(TOP),$(ECO_SYNTH),constraints/$(TOP).sdc,$(ECO_RTL))

eco-synth: $(ECO_SYNTH)/$(TOP).v

# The patch: the new netlist's logic that the routed database lacks, as database edits
ECO_PATCH := $(ECO)/patch
ECO_LIBS := $(view_libs_slow) $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
# Released nets are read by the new logic only where their paths have this much setup slack in the released
# layout (ns, on the flow's extraction, which reads about 0.2 ns better than sign-off's on the spine)
ECO_REUSE_MIN_SLACK := 1.3
# The patch and the layout stage are redone when the content of their scripts changes, not their dates
HASHED_eco_layout = $(wildcard flow/$(TOP)_eco/*) scripts/eco_patch.py scripts/netlist.py tools/netlist_diff.sh
$(ECO_PATCH)/edits.tcl: $(ECO_SYNTH)/$(TOP).v $(TOP_SYNTH)/$(TOP).v $(TOP_RESULTS)/6_final.def $(STAMPS)/eco_layout.hash
	rm -rf $(ECO_PATCH) && mkdir -p $(ECO_PATCH)
	REPORT_LIBS="$(top_libs_slow)" DATABASE=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef \
	  SDC=constraints/$(TOP).sdc NET_SLACK=$(ECO_PATCH)/net_slack.txt $(call layout_run,flow/$(TOP)_eco/net_slack.tcl) \
	  > $(ECO_PATCH)/net_slack.log 2>&1 || (tail $(ECO_PATCH)/net_slack.log; false)
	DIFF_LIBS="$(abspath $(ECO_LIBS))" THREADS=$(THREADS) $(PYTHON) scripts/eco_patch.py --old $(TOP_SYNTH)/$(TOP).v \
	  --new $(ECO_SYNTH)/$(TOP).v --routed $(TOP_RESULTS)/6_final.v $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	  --net-slack $(ECO_PATCH)/net_slack.txt --reuse-min-slack $(ECO_REUSE_MIN_SLACK) --compare $(NETLIST_DIFF) --work $(ECO_PATCH)/rounds --tcl $@.new --report $(ECO_PATCH)/patch.rpt
	mv $@.new $@

eco-patch: $(ECO_PATCH)/edits.tcl

.PHONY: eco-src eco-synth eco-patch

# The ECO on the released routed database, as the flow variant 'eco': patch, spares, placement of the new cells
# alone, routing of the touched nets, antennas and fill, then the flow's final report and GDS
ECO_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/$(TOP)/eco
ECO_LOGS := $(TOP_FLOW)/logs/ihp-sg13g2/$(TOP)/eco
ECO_REPORTS := $(TOP_FLOW)/reports/ihp-sg13g2/$(TOP)/eco
ECO_SPARE_COLUMNS := 8
ECO_SPARE_ROWS := 6
# Setup margin of the new logic's repair, at the placement's wire estimate. Sign-off's extraction of the long spine
# nets reads up to 0.4 ns slower than the flow's own on the paths into the SRAMs.
ECO_SETUP_MARGIN := 1.0
# and on the extracted wires, where the difference to sign-off's slow corner is smaller
ECO_ROUTED_SETUP_MARGIN := 0.4
ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH)/edits.tcl
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	THREADS=$(THREADS) ECO_START=$(TOP_RESULTS)/6_final.odb ECO_PATCH=$(ECO_PATCH)/edits.tcl \
	  ECO_SPARES=flow/$(TOP)_eco/spares.tcl ECO_SPARE_COLUMNS=$(ECO_SPARE_COLUMNS) ECO_SPARE_ROWS=$(ECO_SPARE_ROWS) \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  FILL_CELLS="$(ECO_FILL_CELLS)" ECO_SLOW_LIBS="$(top_libs_slow)" ECO_FAST_LIBS="$(top_libs_fast)" \
	  ECO_SDC=constraints/$(TOP).sdc PLATFORM_DIR=$(PLATFORM_DIR) SLEW_MARGIN=20 CAP_MARGIN=30 \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=0.1 ECO_MAX_FANOUT=8 \
	  ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(call layout_run,flow/$(TOP)_eco/eco.tcl) > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/6_0_eco.log; false)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_LOGS)/6_report.* 
	$(TOP_ROUTE_MAKE) FLOW_VARIANT=eco do-6_report
	@test -s $(ECO_RESULTS)/6_final.v -a -s $(ECO_RESULTS)/6_final.spef
	$(foreach corner,slow fast,REPORT_CORNER=$(corner) REPORT_LIBS="$(top_libs_$(corner))" \
	  DATABASE=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef SDC=constraints/$(TOP).sdc \
	  $(call layout_run,flow/$(TOP)/routed_timing.tcl) > $(ECO_REPORTS)/6_timing_$(corner).rpt 2>&1 \
	  || (tail $(ECO_REPORTS)/6_timing_$(corner).rpt; false);)
	@grep -h -E '^(slow|fast): setup' $(ECO_REPORTS)/6_timing_*.rpt | tee $(ECO_REPORTS)/6_summary.rpt
	@grep -h -E '^eco:|^spares:|Number of violations' $(ECO_LOGS)/6_0_eco.log | tee -a $(ECO_REPORTS)/6_summary.rpt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(PARTITION_ROUTED_GDS)
	$(TOP_ROUTE_MAKE) FLOW_VARIANT=eco do-gds
	$(PYTHON) flow/scripts/gds_untimed.py $@

eco-route: $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final.gds

.PHONY: eco-route eco-gds

# The own checks on the ECO's netlists and layout, beside those of release 1.1
own-checks-eco: check-eco-frozen
	$(MAKE) --no-print-directory own-checks CHECK_TOP_DIR=$(ECO_RESULTS) OWN_CHECKS=$(BUILD)/own_checks_eco \
	  CHECK_TOP_RTL="$(ECO_RTL)" TOP_EQUIV_SYNTH=$(ECO_SYNTH)/$(TOP).v TOP_EQUIV_STAGES=$(ECO_SYNTH)/stages \
	  GRID_TOP_FILES=$(BUILD)/signoff/$(TOP)_eco/ir

.PHONY: own-checks-eco

# Sign-off's [frozen] table with the removed cells: the copy is committed with its generator, and
# check-eco-frozen compares it with the ECO's latest list (its self-test drops one cell from the list)
ECO_FROZEN := signoff/$(TOP)_eco.frozen.toml
ECO_FROZEN_TABLE = $(PYTHON) scripts/eco_frozen.py $(ECO_REPORTS)/removed.txt --start $(TOP_RESULTS)/6_final.def
eco-frozen: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FROZEN_TABLE) --out $(ECO_FROZEN)
check-eco-frozen:
	$(ECO_FROZEN_TABLE) --check $(ECO_FROZEN)
check-eco-frozen-self-test:
	sed 1d $(ECO_REPORTS)/removed.txt > $(ECO_REPORTS)/removed_damaged.txt
	! $(PYTHON) scripts/eco_frozen.py $(ECO_REPORTS)/removed_damaged.txt --start $(TOP_RESULTS)/6_final.def --check $(ECO_FROZEN)
	@echo "eco frozen: self-test PASS, a list with one cell less was refused"

.PHONY: eco-frozen check-eco-frozen check-eco-frozen-self-test

# Hand-off of release 1.2: the ECO's top with the partition's views as released. The hand-off reads each level's
# sign-off report from one folder, so the ECO's report stands there under the top's name.
ECO_HANDOFF_SIGNOFF := $(ECO)/handoff_signoff
handoff-eco:
	rm -rf $(ECO_HANDOFF_SIGNOFF) && mkdir -p $(ECO_HANDOFF_SIGNOFF)
	ln -s $(abspath $(BUILD)/signoff/$(TOP)_eco) $(ECO_HANDOFF_SIGNOFF)/$(TOP)
	ln -s $(abspath $(BUILD)/signoff/$(PARTITION)) $(ECO_HANDOFF_SIGNOFF)/$(PARTITION)
	$(MAKE) --no-print-directory handoff TOP_RESULTS=$(ECO_RESULTS) HANDOFF_SIGNOFF=$(ECO_HANDOFF_SIGNOFF) \
	  HANDOFF_CONFIG=signoff/$(TOP)_eco.toml OWN_CHECKS=$(BUILD)/own_checks_eco \
	  GRID_TOP_FILES=$(BUILD)/signoff/$(TOP)_eco/ir GRID_REPORT_DIR=$(BUILD)/own_checks_eco/grid

.PHONY: handoff-eco
