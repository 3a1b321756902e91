# How the own checks call the simulator and the timer. Included by flow/checks.mk.

# Simulator (poppy), in four states. Netlists run without the cells' specify blocks, whose delays are all 0.
CHECK_SIMULATOR := poppy sim --seed 1
CHECK_GATE_SIMULATOR := poppy sim -nospecify --seed 1

# Flat timing, wire estimates and the grid solver (laypnr), on OpenROAD's Tcl
CHECK_LAYOUT_RUN := /usr/local/bin/laypnr -no_init -exit

# Equivalence (eqcheck) of the top's synthesized or routed netlist with its RTL, the partitions and SRAMs compared at
# their pins: $(call prove_equal_top,WORK_DIR,NETLIST,FILES,STAGES,PARTITION_LIB,DAMAGE). The four clocks are
# listed, so glitches and crossings are left to the crossing checks (control_rule off). With scan stitched, scan
# is held off and the scan outputs leave both designs, since the RTL ties them low. DAMAGE 1 turns the netlist's
# first nand2 into a nor2, for the self-test. Only exit 0 passes.
define prove_equal_top
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top livorno_cs $(foreach lib,$(EQUIVALENCE_LIBS) $(5),--lib $(lib)) --blackbox cs_antenna --remove-port scan_out --findings $(1)/in/reference.found -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 || (cat $(1)/reference.log; false)
perl -0pe 's/,\s*scan_out\s*\)/)/ or s/\bscan_out,\s*//; s/(\n\s*)output\s+(\[\d+:0\]\s*)?scan_out;/$$1wire $$2scan_out;/' $(2) > $(1)/in/netlist.v
$(if $(filter 1,$(6)),perl -0pi -e 's/\bsg13g2_nand2_1\b/sg13g2_nor2_1/' $(1)/in/netlist.v)
cp -r $(4) $(1)/in/stages
printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: 'livorno_cs'" "verilog_design2_top: 'livorno_cs'" \
  "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQUIVALENCE_LIBS) $(abspath $(5)),'$(lib)'))]" \
  "mode: replace" "golden_x: free" "coarse_cells: true" "control_rule: off" "clock: ['clk', 'pclk', 'fwd_clk', 'tck']" \
  "hints: ['in/stages']" "constants: {scan_en: 0, test_mode: 0}" "threads: $(THREADS)" "budget_wall_s: 1800" > $(1)/job.yaml
cd $$(realpath $(1)) && { eqcheck --config job.yaml > equivalence.log 2>&1; status=$$?; tail -2 equivalence.log; exit $$status; }
endef

# Points that differ between two netlists, registers paired by name (eqcheck), for the ECO's patch:
# $(NETLIST_DIFF) OLD NEW WORK_DIR, with the libraries in DIFF_LIBS
NETLIST_DIFF := tools/netlist_diff.sh
