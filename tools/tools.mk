# How the team's tools are invoked. The top Makefile names only the variables and macros below.

# Synthesis (gatesyn): $(call synthesize,TOP,OUT_DIR,SDC,FILES)
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
define synthesize
gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(2)/synthesis.log 2>&1 || (tail -30 $(2)/synthesis.log; false)
! grep -E 'Warning: \[SDC-' $(2)/synthesis.log || { echo "synthesis: a constraint failed or matched nothing"; false; }
endef

# Synthesis of one unit by itself (make step-cells): the same run, where a unit without clock gates finds no
# gate to keep and that one constraint warning is expected
define synthesize_unit
gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(2)/synthesis.log 2>&1 || (tail -30 $(2)/synthesis.log; false)
! grep -E 'Warning: \[SDC-' $(2)/synthesis.log | grep -v -F 'get_cells: nothing is named *u_cell' || { echo "synthesis: a constraint failed or matched nothing"; false; }
endef

# Place and route (laypnr), which runs the OpenROAD flow's stages and our Tcl in place of openroad
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_VERSION := $(shell $(LAYOUT_EXE) -version 2>/dev/null)
define layout_run
$(LAYOUT_EXE) -no_init -exit $(1)
endef

# Flow variables that only laypnr reads, for the flow's make line. Its tree builder takes a skew
# bound, which OpenROAD's lacks: a configuration adds $(LAYOUT_CTS_ARGS) to CTS_ARGS and sets
# CTS_MAX_SKEW, which the flow's own make expands.
LAYOUT_FLOW_VARS = LAYOUT_CTS_ARGS='-max_skew $$(CTS_MAX_SKEW)'

# Equivalence (eqcheck) of a layout netlist with the RTL, scan held off:
# $(call prove_equal,TOP,WORK_DIR,NETLIST,FILES,STAGES). It refuses paths through links and inputs in
# its own folder, so it runs in the real folder with its inputs one level below. The scan outputs
# leave both designs, since the RTL ties them low.
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
comma := ,
quoted_libs = $(subst ' ','$(comma) ',$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))
define prove_equal
rm -rf $(2) && mkdir -p $(2)/in
gatesyn ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out --findings $(2)/in/reference.found -o $(2)/in/reference.v $(4) > $(2)/reference.log 2>&1 || (cat $(2)/reference.log; false)
perl -0pe 's/,\s*scan_out\s*\)/)/ or s/\bscan_out,\s*//; s/(\n\s*)output\s+(\[\d+:0\]\s*)?scan_out;/$$1wire $$2scan_out;/' $(3) > $(2)/in/netlist.v
cp -r $(5) $(2)/in/stages
printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: [$(quoted_libs)]" \
  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" "hints: ['in/stages']" \
  "constants: {scan_en: 0, test_mode: 0}" "threads: $(THREADS)" "budget_wall_s: 1200" > $(2)/job.yaml
cd $$(realpath $(2)) && { eqcheck --config job.yaml > equivalence.log 2>&1; status=$$?; tail -2 equivalence.log; exit $$status; }
endef

# Simulation (poppy): $(call simulate,FILE_LIST,TOP,SEED)
SIMULATION_VERSION := $(shell poppy --version 2>/dev/null)
define simulate
poppy sim -f $(1) --top $(2) --seed $(3)
endef
