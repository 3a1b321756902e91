# Livorno-CS

Livorno-CS is the NR network-listen cell searcher of the repeater sync chip. It correlates four decimated antenna
streams (3.84 Msps) against the three primary sync sequences under five frequency hypotheses, lists the strongest
cells, identifies each one from its secondary sync sequence, reports its PCI, timing and frequency offset, and then
tracks one cell to steer the repeater's reference clock through a 24-bit frequency control word. The repeater's
136-bit forward IQ bus passes through it in exactly two register stages. It is built in IHP SG13G2 at 138.24 MHz as a
top level (`livorno_cs`) with four copies of one hardened antenna partition (`cs_antenna`) and eleven 256x32 SRAMs.

![Routed top level](doc/images/livorno_cs_routed.png)

The picture is the routed top level of run route-top-1 (RTL 72e46a7, flow 8cfc570), drawn by
`flow/scripts/layout_image.tcl` with the supply nets hidden. The four partitions sit two by two around the spine,
which holds the top's logic and its three SRAMs.

**Status: not signed off.** The antenna partition passes the whole sign-off. The top is routed to a merged GDS and
its first whole sign-off run fails structure, crossings, one antenna net and the record that only a passing run
writes (listed in `signoff/pending`), and mutants, which the testbench has caught since; timing, IR drop, DRC and LVS
pass there. The table gives what is measured.

## Targets and results

Figures are from the commit named in each row (runs in `runs/README.rst`). "Placed" timing is at the slow corner
with ideal clocks, 5% derates and 0.2 ns of setup uncertainty, before the clock tree.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off, whole | SIGNOFF PASS | PASS, 28 checks | signoff-partition-3, RTL 23187d1 |
| Top sign-off, whole | SIGNOFF PASS | FAIL: 26 checks pass; structure, crossings, antenna (one net), record, and mutants with that commit's testbench (24 of 30; 26 of 30 since 1924743) fail | route-top-1, RTL 72e46a7 |
| Testbench at both levels | BENCH PASS in every run | nine runs pass (about 30 s at the top) | CI dry run ci-4, 1924743 |
| Mutants caught, all modules / control | 85% / 70% | partition 86.7% / 80%, top 86.7% / 90% | CI dry run ci-4, 1924743 |
| Coverage of lines and branches | 90% | pass at both levels | signoff-partition-3 (RTL 23187d1), route-top-1 (RTL 72e46a7) |
| Search load (`search_load_pct`) | at most 100 | 87.3 | workload run, 72e46a7 |
| LANES | 14 to 20, nearest 16,000 placed instances | 14 | synth-1, 398cb48 |
| Partition size | 16,000 placed instances (estimate) | 19,083 cells synthesized, 23,467 placed and routed | signoff-partition-3, RTL 23187d1 |
| Top's own size, logic cells | at most 45,000 (estimate 15,000) | 44,433 | synthesis, 72e46a7 |
| Partition placed WNS | no worse than -0.36 ns | +0.504 ns | place-2, 617a40f |
| Partition routed setup and hold | no negative slack, every mode and corner | +0.749 ns and +0.040 ns | signoff-partition-3, RTL 23187d1 |
| Top placed WNS | no worse than -0.36 ns | +0.072 ns (routed partition views), -0.138 ns (placed views) | top-place-5, 72e46a7 |
| Partition utilization | 52% routed | 47.8% | signoff-partition-3, RTL 23187d1 |
| Channels between partitions | at most 30 um | 30 um or less by construction (30.24 um before the fix) | floorplan rule, 4120963 |
| Die | estimate 2,110 x 2,580 um | 2,548.8 x 3,454.9 um | route-top-1, RTL 72e46a7 |
| Partition static IR drop at peak | 0.6% | 0.038% (partition alone, from its own pins) | signoff-partition-3, RTL 23187d1 |
| Top static IR drop at peak (taps only) | 1.0% | 0.947% | route-top-1, RTL 72e46a7 |
| Top routed setup and hold | no negative slack, every mode and corner | +0.743 ns and +0.055 ns | route-top-1, RTL 72e46a7 |
| Current density, both levels | 70% of the LEF's DC limit at 1.25 times peak | not judged yet (own grid check not run on the routed sign-off files) | |
| DRC and LVS | clean | clean at both levels | signoff-partition-3 (RTL 23187d1), route-top-1 (RTL 72e46a7) |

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
| `doc/` | the specification, the interface specification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, OpenROAD, and
the `signoff` command, which is the project's sign-off. The tools that synthesize, place and route, simulate and check
equivalence are named in `tools/README.rst`, with their versions and the step that each one runs.

The test command, which CI runs on every landing through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench and mutant checks at both levels, takes the partition through placement (the
flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
proves the placed netlist equal to the RTL, runs `signoff run --early` at both levels (the partition on its placed
DEF, the top on its synthesized netlist), and holds the placed partition to its floorplan and scan targets.

Other targets: `make synth`, `make place` (both levels), `make route-cs_antenna` and `make gds-cs_antenna`,
`make own-checks`, and `make signoff`, which rebuilds every level and runs the whole sign-off and the own checks.
