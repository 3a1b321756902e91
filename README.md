# Livorno-CS

Livorno-CS is the NR network-listen cell searcher of the repeater sync chip. It correlates four decimated antenna
streams (3.84 Msps) against the three primary sync sequences under five frequency hypotheses, lists the strongest
cells, identifies each one from its secondary sync sequence, reports its PCI, timing and frequency offset, and then
tracks one cell to steer the repeater's reference clock through a 24-bit frequency control word. The repeater's
136-bit forward IQ bus passes through it in exactly two register stages. It is built in IHP SG13G2 at 138.24 MHz as a
top level (`livorno_cs`) with four copies of one hardened antenna partition (`cs_antenna`) and eleven 256x32 SRAMs.

![Routed top level](doc/images/livorno_cs_routed.png)

The picture is the routed top level of run route-top-2 (RTL of c150a96, flow of 68e190d), drawn by
`flow/scripts/layout_image.tcl` with the supply nets hidden. The four partitions sit two by two around the spine,
which holds the top's logic and its three SRAMs.

**Status: signed off at both levels.** The whole sign-off ends SIGNOFF PASS for the antenna partition (28 checks) and
for the top (30 checks), and the project's own checks pass on the same layouts. The RTL is frozen at c150a96. The
pending list is empty. Weak points that still pass are listed below the table.

## Targets and results

Figures are from the run named in each row (runs in `runs/README.rst`). Both whole sign-off runs are on the RTL of
c150a96 and the flow of 68e190d. "Placed" timing is at the slow corner with ideal clocks, 5% derates and 0.2 ns of
setup uncertainty, before the clock tree.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off, whole | SIGNOFF PASS | PASS, 28 checks | signoff-partition-4, 68e190d |
| Top sign-off, whole | SIGNOFF PASS | PASS, 30 checks | signoff-top-2, 743a62c |
| Testbench at both levels | BENCH PASS in every run | nine runs pass (about 31 s at the top) | bench-3, 628edbc |
| Mutants caught, all modules / control | 85% / 70% | partition 90% / 85%, top 86.7% / 95% | bench-3, 628edbc |
| Coverage of lines / branches | 90% | partition 99.5% / 98.3%, top 98.6% / 97.3% | bench-3, 628edbc |
| Search load (`search_load_pct`) | at most 100 | 87.3 | signoff-top-2, 743a62c |
| LANES | 14 to 20, nearest 16,000 placed instances | 14 | synth-1, 398cb48 |
| Partition size | 16,000 placed instances (estimate) | 19,083 cells synthesized, 23,526 placed and routed | signoff-partition-4, 68e190d |
| Top's own size, logic cells | at most 45,000 (estimate 15,000) | 44,211 | signoff-top-2, 743a62c |
| Partition placed WNS | no worse than -0.36 ns | +0.504 ns | place-2, 617a40f |
| Partition routed setup and hold | no negative slack, every mode and corner | +0.764 ns and +0.052 ns | signoff-partition-4, 68e190d |
| Top placed WNS | no worse than -0.36 ns | +0.072 ns (routed partition views), -0.138 ns (placed views) | top-place-5, 72e46a7 |
| Top routed setup and hold | no negative slack, every mode and corner | +0.694 ns and +0.005 ns | signoff-top-2, 743a62c |
| Flat timing, both netlists with their SPEF | no negative slack | setup +0.762 ns, hold +0.041 ns | own-checks-1, 8113d19 |
| Partition utilization | 52% routed | 47.85% | signoff-partition-4, own-checks-1 |
| Channels between partitions | at most 30 um | 29.76 um | own-checks-1, 8113d19 |
| Die | estimate 2,110 x 2,580 um | 2,548.8 x 3,454.9 um | signoff-top-2, 743a62c |
| Partition static IR drop at the workload | 0.6% | 0.037% (partition alone, from its own pins) | signoff-partition-4, 68e190d |
| Top static IR drop at the workload (taps only) | 1.0% | 0.884% | signoff-top-2, 743a62c |
| Drop of both levels at 1.25 times the workload | 2% per rail | VDD 1.147%, VSS 0.829% | own-checks-1, 8113d19 |
| Current density, both levels | 70% of the LEF's DC limit at 1.25 times the workload | worst 41.1% (east VDD tap) | own-checks-1, 8113d19 |
| Scan shift through every chain, reset values, MBIST and TAP on the netlists | pass | pass | own-checks-1, 8113d19 |
| DRC, LVS, antenna | clean | clean at both levels | signoff-partition-4, signoff-top-2 |
| Power at the workload | | top 176.1 mW, with each partition at 32.1 mW | signoff-top-2, 743a62c |

Weak points, each within its limit:

* Hold at the top is +5 ps at the fast corner, on the FFT result into the FFT SRAM's data pins, whose hold time is
  0.30 ns. Flat timing reads +0.041 ns on the flow's extraction. A larger hold margin in the flow cost 0.3 ns of setup
  for 14 ps of hold (run hold-trial-1).
* The top's own logic is 789 cells under sign-off's ceiling of 45,000.
* The top's static drop is 0.884% against 1.0%, from five VDD and five VSS taps.
* Eleven mutants survive: three at the partition and four at the top in the all-modules draw, and three and one in
  the control draw. The test plan, `tb/README.rst`, gives for each why no port shows it.
* The whole sign-off runs used the testbench of 743a62c. The bench, coverage and mutant checks were run again at both
  levels on the testbench of 628edbc (run bench-3), which adds two checks; the layouts were not run again.
* Sign-off times the top with the partition's Liberty views. The flat timing check covers the partitions' insides at
  the top, on the flow's extraction rather than sign-off's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`cs_pkg.sv` holds the sizes, LANES among them) |
| `tb/`, `tests/cases/` | the self-checking top-level testbench, its test plan, and the generated NR test signals |
| `model/` | the bit-exact reference model and the SSB signal generator |
| `constraints/` | the SDC of each level, one file for the modes `func`, `shift` and `mbist` |
| `flow/` | floorplan, grid, scan, placement, clock tree and routing scripts for each level, and the own checks' make include |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset values, MBIST and TAP on the netlist, utilization, channels, flat timing, grid current) |
| `signoff/`, `designs/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | the specification, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, OpenROAD, and
the `signoff` command, which is the project's sign-off. The tools that synthesize, place and route, simulate and check
equivalence are named in `tools/README.rst`, with their versions and the step that each one runs.

The test command, which CI runs on every landing through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, takes the partition through placement (the
flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
proves the placed netlist equal to the RTL, runs `signoff run --early` at both levels (the partition on its placed
DEF, the top on its synthesized netlist), and holds the placed partition to its floorplan and scan targets.

Other targets: `make synth`, `make place` (both levels), `make route-cs_antenna` and `make gds-cs_antenna`,
`make own-checks`, `make signoff`, which rebuilds every level and runs the whole sign-off and the own checks, and
`make handoff`, which writes the hand-off views of the routed top to `build/handoff`: the GDS with the partitions
merged in, the LEF, Liberty at the slow, typical and fast corners, the netlists and SPEF of both levels, and both
SDC files. The Liberty views leave out the SDC's exceptions that name -through or -to points, so they can be tighter
than the block is.
