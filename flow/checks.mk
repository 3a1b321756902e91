# Checks of our own beside sign-off, run on the latest stage of each level

include tools/checks.mk

BUILD ?= build
PYTHON ?= python3
OWN_CHECKS := $(BUILD)/own_checks
CHECK_JOBS ?= 2

# Kit views
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CHECK_SRAM_NAME := RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_TECH_LEF := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef
CHECK_LEFS := $(CHECK_TECH_LEF) $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_SRAM)/lef/$(CHECK_SRAM_NAME).lef
CHECK_SLOW_LIBS := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_SRAM)/lib/$(CHECK_SRAM_NAME)_slow_1p08V_125C.lib
CHECK_FAST_LIBS := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECK_SRAM)/lib/$(CHECK_SRAM_NAME)_fast_1p32V_m55C.lib
CHECK_TYP_LIBS := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(CHECK_SRAM)/lib/$(CHECK_SRAM_NAME)_typ_1p20V_25C.lib

# Simulation models: the kit's cells with their primitives, and the SRAM's functional model
CHECK_MODELS := --model $(CHECK_CELLS)/verilog/sg13g2_udp.v --model $(CHECK_CELLS)/verilog/sg13g2_stdcell.v \
  --model $(CHECK_SRAM)/verilog/$(CHECK_SRAM_NAME).v --model $(CHECK_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  --define FUNCTIONAL

# Latest stage of each level: the final one once routing has run, else detailed placement
CHECK_PARTITION_DIR ?= $(BUILD)/cs_antenna/flow/results/ihp-sg13g2/cs_antenna/base
CHECK_TOP_DIR ?= $(BUILD)/livorno_cs/flow/results/ihp-sg13g2/livorno_cs/base
CHECK_PARTITION_STAGE ?= $(if $(wildcard $(CHECK_PARTITION_DIR)/6_final.v),6_final,3_place)
CHECK_TOP_STAGE ?= $(if $(wildcard $(CHECK_TOP_DIR)/6_final.v),6_final,3_place)
CHECK_PARTITION_NETLIST ?= $(CHECK_PARTITION_DIR)/$(CHECK_PARTITION_STAGE).v
CHECK_PARTITION_DEF ?= $(CHECK_PARTITION_DIR)/$(CHECK_PARTITION_STAGE).def
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).v
CHECK_TOP_DEF ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def
CHECK_PARTITION_VIEWS ?= $(BUILD)/cs_antenna/views
CHECK_PARTITION_LEF ?= $(CHECK_PARTITION_VIEWS)/cs_antenna.lef
CHECK_NETLISTS := --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PARTITION_NETLIST)
CHECK_TOP_SDC ?= constraints/livorno_cs.sdc
CHECK_PARTITION_SDC ?= constraints/cs_antenna.sdc
CHECK_POWER_SOURCES ?= signoff/livorno_cs.power.toml
CHECK_TOP_RTL ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/livorno_cs.json 2>/dev/null)

.PHONY: own-checks own-checks-self-test check-scan check-reset check-mbist check-grid check-grid-estimate \
  check-utilization check-channels check-timing check-scan-self-test check-reset-self-test \
  check-mbist-self-test check-grid-self-test check-utilization-self-test check-channels-self-test \
  check-timing-self-test check-taps check-taps-self-test check-antenna-strict check-antenna-strict-self-test \
  check-equiv-top check-equiv-top-self-test check-equiv-top-damaged check-wide-space check-wide-space-self-test

own-checks: check-scan check-reset check-mbist check-grid check-utilization check-channels check-timing check-taps \
  check-antenna-strict check-equiv-top check-wide-space
own-checks-self-test: check-scan-self-test check-reset-self-test check-mbist-self-test check-grid-self-test \
  check-utilization-self-test check-channels-self-test check-timing-self-test check-taps-self-test \
  check-antenna-strict-self-test check-equiv-top-self-test check-wide-space-self-test

# Equivalence of the top's synthesized and routed netlists with its RTL, a full proof with the partitions and SRAMs
# at their pins: sign-off's own check leaves some points to random simulation. The self-test proves a netlist with
# one gate changed and must fail.
TOP_EQUIV_LIB := $(CHECK_PARTITION_VIEWS)/cs_antenna_slow.lib
TOP_EQUIV_STAGES ?= $(BUILD)/livorno_cs/synth/stages
TOP_EQUIV_SYNTH ?= $(BUILD)/livorno_cs/synth/livorno_cs.v
check-equiv-top:
	$(call prove_equal_top,$(OWN_CHECKS)/equiv_top/synth,$(TOP_EQUIV_SYNTH),$(CHECK_TOP_RTL),$(TOP_EQUIV_STAGES),$(TOP_EQUIV_LIB))
	$(call prove_equal_top,$(OWN_CHECKS)/equiv_top/routed,$(CHECK_TOP_NETLIST),$(CHECK_TOP_RTL),$(TOP_EQUIV_STAGES),$(TOP_EQUIV_LIB))
check-equiv-top-damaged:
	$(call prove_equal_top,$(OWN_CHECKS)/equiv_top/damaged,$(CHECK_TOP_NETLIST),$(CHECK_TOP_RTL),$(TOP_EQUIV_STAGES),$(TOP_EQUIV_LIB),1)
check-equiv-top-self-test:
	! $(MAKE) --no-print-directory check-equiv-top-damaged
	@echo "equivalence self-test PASS: the routed netlist with one gate changed was not proven"

# Scan shift through every chain, the partition alone and the top with its four partitions. All clocks of the
# chains run at 25 MHz with scan_en and test_mode high, resets released, and the TAP held in reset.
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator "$(CHECK_GATE_SIMULATOR)" $(CHECK_MODELS) \
  --tie scan_en=1 --tie test_mode=1 --tie rst_n=1 --tie presetn=1 --tie fwd_rst_n=1 --tie trst_n=0 \
  --clock clk --clock pclk --clock fwd_clk
CHECK_ON_CHAIN ?=
check-scan:
	$(SCAN_SHIFT) --netlist $(CHECK_PARTITION_NETLIST) --top cs_antenna --work $(OWN_CHECKS)/scan/partition
	$(SCAN_SHIFT) $(CHECK_NETLISTS) --top livorno_cs --work $(OWN_CHECKS)/scan/top $(foreach flop,$(CHECK_ON_CHAIN),--on-chain '$(flop)')
check-scan-self-test:
	$(SCAN_SHIFT) --netlist $(CHECK_PARTITION_NETLIST) --top cs_antenna --work $(OWN_CHECKS)/scan/partition --self-test
	$(SCAN_SHIFT) $(CHECK_NETLISTS) --top livorno_cs --work $(OWN_CHECKS)/scan/top --self-test

# Reset values of the control outputs, with clocks running and with every clock stopped, on RTL and netlist
RESET_BENCH = --bench tb/livorno_cs_reset_tb.sv --top livorno_cs_reset_tb --run +run --run +stopped \
  --pass-text "RESET CHECK PASS" $(CHECK_MODELS)
check-reset:
	$(PYTHON) scripts/run_bench.py $(addprefix --rtl ,$(CHECK_TOP_RTL)) $(RESET_BENCH) \
	  --simulator "$(CHECK_SIMULATOR)" --work $(OWN_CHECKS)/reset/rtl
	$(PYTHON) scripts/run_bench.py $(CHECK_NETLISTS) $(RESET_BENCH) \
	  --simulator "$(CHECK_GATE_SIMULATOR)" --work $(OWN_CHECKS)/reset/netlist
check-reset-self-test:
	$(PYTHON) scripts/run_bench.py $(addprefix --rtl ,$(CHECK_TOP_RTL)) $(RESET_BENCH) \
	  --simulator "$(CHECK_SIMULATOR)" --work $(OWN_CHECKS)/reset/rtl --self-test --damage float:report_valid
	$(PYTHON) scripts/run_bench.py $(CHECK_NETLISTS) $(RESET_BENCH) \
	  --simulator "$(CHECK_GATE_SIMULATOR)" --work $(OWN_CHECKS)/reset/netlist --self-test --damage float:report_valid

# MBIST over all eleven SRAMs from the TAP and from APB, and the testbench's TAP run, on the netlists.
# The testbench checks that tdo moves exactly on the falling tck edge, so its run keeps the flops' outputs
# undelayed.
MBIST_BENCH = --bench tb/livorno_cs_mbist_tb.sv --top livorno_cs_mbist_tb --pass-text "MBIST CHECK PASS" \
  $(CHECK_MODELS) --simulator "$(CHECK_GATE_SIMULATOR)"
TAP_BENCH = --bench tb/cs_tb_forward.sv --bench tb/cs_tb_report_sink.sv --bench tb/livorno_cs_tb.sv \
  --top livorno_cs_tb --run +test=tap --pass-text "BENCH PASS" --flop-delay 0 $(CHECK_MODELS) \
  --simulator "$(CHECK_GATE_SIMULATOR)"
check-mbist:
	$(PYTHON) scripts/run_bench.py $(CHECK_NETLISTS) $(MBIST_BENCH) --work $(OWN_CHECKS)/mbist/own
	$(PYTHON) scripts/run_bench.py $(CHECK_NETLISTS) $(TAP_BENCH) --work $(OWN_CHECKS)/mbist/tap
check-mbist-self-test:
	$(PYTHON) scripts/run_bench.py $(CHECK_NETLISTS) $(MBIST_BENCH) --work $(OWN_CHECKS)/mbist/own \
	  --self-test --damage stuck:u_secondary.u_fft_sram.u_macro:A_DOUT:0:0
	$(PYTHON) scripts/run_bench.py $(CHECK_NETLISTS) $(TAP_BENCH) --work $(OWN_CHECKS)/mbist/tap \
	  --self-test --damage float:tdo

# Grid: drop per rail of both levels added and current density, at 1.25 times the power of sign-off's workload.
# check-grid also writes grid_drop.rpt and grid_current.rpt for the hand-off. The default files are sign-off's.
# check-grid-estimate makes its own from the latest layouts with a flat activity in their place, which stands in
# until sign-off has run.
GRID_TOP_FILES ?= $(BUILD)/signoff/livorno_cs/ir
GRID_PARTITION_FILES ?= $(BUILD)/signoff/cs_antenna/ir
GRID_SCALE ?= 1.25
GRID_ACTIVITY ?= 0.2
GRID_CHECK = $(PYTHON) scripts/check_grid.py --tech-lef $(CHECK_TECH_LEF) --macro-lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  --macro-lef $(CHECK_SRAM)/lef/$(CHECK_SRAM_NAME).lef --macro-lef $(CHECK_PARTITION_LEF) --scale $(GRID_SCALE)
GRID_REPORT_DIR ?= $(OWN_CHECKS)/grid
check-grid:
	$(GRID_CHECK) --level top:$(GRID_TOP_FILES):$(CHECK_TOP_DEF):taps --level partition:$(GRID_PARTITION_FILES):$(CHECK_PARTITION_DEF) \
	  --reports $(GRID_REPORT_DIR)
check-grid-self-test:
	$(GRID_CHECK) --level top:$(GRID_TOP_FILES):$(CHECK_TOP_DEF):taps --level partition:$(GRID_PARTITION_FILES):$(CHECK_PARTITION_DEF) --self-test

GRID_ESTIMATE := $(OWN_CHECKS)/grid
check-grid-estimate:
	rm -rf $(GRID_ESTIMATE) && mkdir -p $(GRID_ESTIMATE)/partition $(GRID_ESTIMATE)/top
	GRID_LEFS="$(CHECK_LEFS)" GRID_LIBS="$(CHECK_TYP_LIBS)" GRID_DEF=$(CHECK_PARTITION_DEF) \
	  GRID_SDC=$(CHECK_PARTITION_SDC) GRID_ACTIVITY=$(GRID_ACTIVITY) GRID_BLOCKS= GRID_BLOCK_POWER_W=0 \
	  GRID_OUT=$(GRID_ESTIMATE)/partition $(CHECK_LAYOUT_RUN) scripts/grid_currents.tcl \
	  > $(GRID_ESTIMATE)/partition/grid.log 2>&1 || (tail $(GRID_ESTIMATE)/partition/grid.log; false)
	power=$$(awk '/^Total power/ {print $$4; exit}' $(GRID_ESTIMATE)/partition/grid.log); \
	test -n "$$power" || { echo "grid: no partition power in $(GRID_ESTIMATE)/partition/grid.log"; false; }; \
	GRID_LEFS="$(CHECK_LEFS) $(CHECK_PARTITION_LEF)" GRID_LIBS="$(CHECK_TYP_LIBS) $(CHECK_PARTITION_VIEWS)/cs_antenna_typ.lib" \
	  GRID_DEF=$(CHECK_TOP_DEF) GRID_SDC=$(CHECK_TOP_SDC) GRID_ACTIVITY=$(GRID_ACTIVITY) \
	  GRID_BLOCKS="u_antenna0 u_antenna1 u_antenna2 u_antenna3" GRID_BLOCK_POWER_W=$$power \
	  GRID_OUT=$(GRID_ESTIMATE)/top $(CHECK_LAYOUT_RUN) scripts/grid_currents.tcl \
	  > $(GRID_ESTIMATE)/top/grid.log 2>&1 || (tail $(GRID_ESTIMATE)/top/grid.log; false)
	@echo "grid: files from a flat activity of $(GRID_ACTIVITY), not from the workload"
	$(GRID_CHECK) --level top:$(GRID_ESTIMATE)/top:$(CHECK_TOP_DEF):taps --level partition:$(GRID_ESTIMATE)/partition:$(CHECK_PARTITION_DEF)

# Supply taps: the sign-off configuration's sources against the tap pins of the top's layout, and the plan's places
check-taps:
	$(PYTHON) scripts/check_taps.py --def $(CHECK_TOP_DEF) --sources $(CHECK_POWER_SOURCES)
check-taps-self-test:
	$(PYTHON) scripts/check_taps.py --def $(CHECK_TOP_DEF) --sources $(CHECK_POWER_SOURCES) --self-test

# The kit's antenna deck counts a diode that only a higher metal joins, and signoff reads no antenna values in the
# partitions' abstracts. This stricter copy of the deck, made from the kit's own at run time, counts a net's metal
# wherever it has no diode of its own, so it shows the nets across the partitions' edges in the top's merged GDS.
# Its rule tables report gates from ANTENNA_FLOOR up instead of 200, so that the report gives the worst ratio.
CHECK_TOP_GDS ?= $(CHECK_TOP_DIR)/6_final.gds
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT := $(OWN_CHECKS)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_FLOOR ?= 100
check-antenna-strict:
	rm -rf $(ANTENNA_STRICT) && mkdir -p $(ANTENNA_STRICT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT)/strict.drc
	@test $$(grep -c 'area(d) > 0.16 ? 0 :' $(ANTENNA_STRICT)/strict.drc) -ge 1 || { echo "antenna: the kit's deck no longer takes the edits"; false; }
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); rules["drc_rules"]["Ant_b"] = float(sys.argv[2]); \
	  json.dump(rules, open(sys.argv[3], "w"))' $(ANTENNA_DECKS)/sg13g2_tech_default.json $(ANTENNA_FLOOR) $(ANTENNA_STRICT)/rules.json
	klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(abspath $(CHECK_TOP_GDS)) -rd topcell=livorno_cs \
	  -rd report=$(abspath $(ANTENNA_STRICT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  -rd drc_json_default=$(abspath $(ANTENNA_STRICT))/rules.json > $(ANTENNA_STRICT)/klayout.log 2>&1 \
	  || (tail $(ANTENNA_STRICT)/klayout.log; false)
	$(PYTHON) scripts/antenna_report.py $(ANTENNA_STRICT)/antenna.lyrdb --floor $(ANTENNA_FLOOR) --limit 200 --allowed 220 \
	  | tee $(ANTENNA_STRICT)/antenna.rpt; test $${PIPESTATUS[0]} -eq 0

# The report must fail when the ratio that may stand is lowered to the floor, below the worst gate
check-antenna-strict-self-test:
	! $(PYTHON) scripts/antenna_report.py $(ANTENNA_STRICT)/antenna.lyrdb --floor $(ANTENNA_FLOOR) --limit $(ANTENNA_FLOOR) \
	  --allowed $(ANTENNA_FLOOR) > $(ANTENNA_STRICT)/self_test.rpt
	@grep -q 'gates at a metal ratio' $(ANTENNA_STRICT)/self_test.rpt && echo "antenna: self-test PASS: the lowered limit failed"

# Space beside a wide line on TopMetal2 (the kit's rule TM2.bR, one of its recommended rules) in the top's merged
# GDS, with the rule's values from the kit's rule table. The kit's deck measures from the layer to a copy of its own
# wide parts, which shields a gap between two wide lines, so it does not show this rule's gaps between the ring's
# segments; this check measures without that shield. The self-test runs it on a small layout of two wide lines 3 um
# apart and must fail with one gap.
WIDE_SPACE := $(OWN_CHECKS)/wide_space
WIDE_SPACE_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
WIDE_SPACE_CHECKS := --check TM2.bR:TM2_bR:134/0 --exclude 27/0
check-wide-space:
	mkdir -p $(WIDE_SPACE)
	$(PYTHON) scripts/check_wide_space.py $(CHECK_TOP_GDS) --cell livorno_cs --rules $(WIDE_SPACE_RULES) \
	  $(WIDE_SPACE_CHECKS) | tee $(WIDE_SPACE)/wide_space.rpt; test $${PIPESTATUS[0]} -eq 0
check-wide-space-self-test:
	mkdir -p $(WIDE_SPACE)
	$(PYTHON) scripts/wide_space_sample.py $(WIDE_SPACE)/sample.gds --cell wide_space_sample
	! $(PYTHON) scripts/check_wide_space.py $(WIDE_SPACE)/sample.gds --cell wide_space_sample \
	  --rules $(WIDE_SPACE_RULES) $(WIDE_SPACE_CHECKS) > $(WIDE_SPACE)/self_test.rpt
	@grep -q 'TM2.bR: .*: 1 gaps' $(WIDE_SPACE)/self_test.rpt && echo "wide space: self-test PASS: the sample's gap failed"

# Utilization of the partition and the channels between the top's partitions
CHECK_FILL := --fill 'sg13g2_fill_*' --fill 'sg13g2_decap_*'
check-utilization:
	$(PYTHON) scripts/check_utilization.py --def $(CHECK_PARTITION_DEF) $(addprefix --lef ,$(CHECK_LEFS)) $(CHECK_FILL)
check-utilization-self-test:
	$(PYTHON) scripts/check_utilization.py --def $(CHECK_PARTITION_DEF) $(addprefix --lef ,$(CHECK_LEFS)) $(CHECK_FILL) --self-test
check-channels:
	$(PYTHON) scripts/check_channels.py --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PARTITION_LEF))
check-channels-self-test:
	$(PYTHON) scripts/check_channels.py --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PARTITION_LEF)) --self-test

# Flat timing: every level's netlist with its extracted SPEF once it is routed, else wire estimates from its
# placed DEF. Clocks are propagated once both levels have their trees. A SPEF path may hold {corner} for sign-off's
# files of each corner.
CHECK_PARTITION_SPEF ?= $(if $(filter 6_final,$(CHECK_PARTITION_STAGE)),$(CHECK_PARTITION_DIR)/6_final.spef)
CHECK_TOP_SPEF ?= $(if $(filter 6_final,$(CHECK_TOP_STAGE)),$(CHECK_TOP_DIR)/6_final.spef)
CHECK_ROUTED = $(and $(filter 6_final,$(CHECK_PARTITION_STAGE)),$(filter 6_final,$(CHECK_TOP_STAGE)))
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) \
  --partition-netlist $(CHECK_PARTITION_NETLIST) --top-def $(CHECK_TOP_DEF) --partition-def $(CHECK_PARTITION_DEF) \
  $(if $(CHECK_PARTITION_SPEF),--partition-spef '$(CHECK_PARTITION_SPEF)') $(if $(CHECK_TOP_SPEF),--top-spef '$(CHECK_TOP_SPEF)') \
  --clocks $(if $(CHECK_ROUTED),propagated,ideal) \
  $(addprefix --lef ,$(CHECK_LEFS)) --partition-lef $(CHECK_PARTITION_LEF) \
  --partition-lib $(CHECK_PARTITION_VIEWS)/cs_antenna_slow.lib \
  $(addprefix --slow-lib ,$(CHECK_SLOW_LIBS)) $(addprefix --fast-lib ,$(CHECK_FAST_LIBS)) \
  --sdc $(CHECK_TOP_SDC) --run "$(CHECK_LAYOUT_RUN)" --jobs $(CHECK_JOBS)
check-timing:
	$(FLAT_TIMING) --work $(OWN_CHECKS)/timing
check-timing-self-test:
	$(FLAT_TIMING) --work $(OWN_CHECKS)/timing --self-test

# Setup and hold at the top's ports from its Liberty views against flat timing of both levels, by port group.
# The views need not be the handoff's: PORT_VIEWS names any folder with the top's slow and fast views.
PORT_VIEWS ?= $(BUILD)/handoff/livorno_cs
compare-ports:
	$(PYTHON) scripts/compare_port_views.py $(PORT_VIEWS) --top-netlist $(CHECK_TOP_NETLIST) \
	  --partition-netlist $(CHECK_PARTITION_NETLIST) --top-spef '$(CHECK_TOP_SPEF)' --partition-spef '$(CHECK_PARTITION_SPEF)' \
	  $(addprefix --slow-lib ,$(CHECK_SLOW_LIBS)) $(addprefix --fast-lib ,$(CHECK_FAST_LIBS)) \
	  --sdc $(CHECK_TOP_SDC) --run "$(CHECK_LAYOUT_RUN)" --jobs $(CHECK_JOBS) --work $(OWN_CHECKS)/ports

.PHONY: compare-ports

# Cycle counts of the secondary step from simulation of the RTL, and the bench's runs with the step stalled by
# each of STEP_STALLS cycles after the match, which stands for a slower step of the same function
STEP_STALLS ?= 1000 1500 2000 3000 3500 4000 4500 6000
step-timing:
	@mkdir -p $(BUILD)/step_timing
	$(PYTHON) scripts/step_timing.py --simulator "$(CHECK_SIMULATOR)" $(CHECK_MODELS) \
	  $(addprefix --stall ,$(STEP_STALLS)) --jobs $(CHECK_JOBS) --work $(BUILD)/step_timing/work \
	  --out $(BUILD)/step_timing/step_timing.rst

.PHONY: step-timing
