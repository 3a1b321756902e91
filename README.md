# Livorno-CS

Livorno-CS is the NR network-listen cell searcher of the repeater sync chip. It correlates four decimated antenna
streams (3.84 Msps) against the three primary sync sequences under five frequency hypotheses, lists the strongest
cells, identifies each one from its secondary sync sequence, reports its PCI, timing and frequency offset, and then
tracks one cell to steer the repeater's reference clock through a 24-bit frequency control word. The repeater's
136-bit forward IQ bus passes through it in exactly two register stages. It is built in IHP SG13G2 at 138.24 MHz as a
top level (`livorno_cs`) with four copies of one hardened antenna partition (`cs_antenna`) and eleven 256x32 SRAMs.

![Routed top level](doc/images/livorno_cs_routed.png)

The picture is the routed top level of run route-top-4 (commit e856a02), drawn by `flow/scripts/layout_image.tcl`
with the supply nets hidden. The four partitions sit two by two around the spine, which holds the top's logic and
its three SRAMs.

## Release 1.0

**Status: signed off at both levels, release 1.0.** The whole sign-off ends SIGNOFF PASS for the antenna partition
(run signoff-partition-5, commit ffe0b91) and for the top (run signoff-top-4, commit e856a02), the project's own
checks pass on the same layouts (run own-checks-2), and the pending list is empty. The RTL is frozen at c150a96.
The release run release-1, `make signoff SIGNOFF_ARGS=--release` from a clean clone of
the tagged commit `v1.0` (629b013) with an empty build folder, gave SIGNOFF PASS at both levels with the record
check comparing `runs/signoff.csv`, and every own check passed, in 57 min 27 s. Its figures equal those in the
table below, which therefore hold for the release; `runs/release.rst` records it, and CI passed on the same commit
(run ci-8). The hand-off views, their modes
and the known limitations are in `doc/release.rst` and `doc/integration.rst`.

Closed in this release: the partition is routed at the specification's 52% (51.80%) and the die is within the
outline goals; hold is at least +81 ps at both levels after a fix at the SRAM inputs; the supply taps' sign-off
sources are written by the floorplan; the hand-off covers both levels with grid reports, MBIST and TAP logs and a
manifest; five deliberate faults are caught by the testbench.

Open or weak, each within its limit:

* The top's worst setup slack is +0.680 ns, on the result SRAM's read path, 14 ps below the first full pass.
* Hold is +0.081 ns at the partition's sample inputs and +0.089 ns inside the top, at the fast corner.
* The top's own logic is 44,490 cells, three times the plan's estimate and 510 under sign-off's ceiling of 45,000.
  A slower, smaller secondary step (about 22,000 cells for the FFT and read-back) is the largest area opportunity
  and is left for a later release (design review F8).
* Mutants survive: at the partition 3 of 30 in the all-modules draw and 3 of 20 in the control draw, at the top 4
  of 30 and 1 of 20. The test plan, `tb/README.rst`, gives for each why no port shows it.
* The stricter antenna deck finds no gate at a ratio of 200 or more on the top's GDS, but its worst gate is at
  199.9, inside a partition.
* The partition's whole sign-off ran on the testbench of ffe0b91. The two later bench changes (fewer printed
  forward bus mismatches, MBIST started in the TAP run) ran in the top's whole run and in the release runs.
* The top's merged GDS carries the merge's time stamp, so two builds of the same layout differ in its checksum.
* The Liberty views count port budgets from the clock pin and leave out the constraints' `-through` and `-to`
  exceptions. The integration notes compare them with flat timing for every port group.

## Targets and results

Figures are from the run named in each row (runs in `runs/README.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off, whole | SIGNOFF PASS | PASS, 29 checks | signoff-partition-5, ffe0b91 |
| Top sign-off, whole | SIGNOFF PASS | PASS, 31 checks, 5 of 5 faults caught | signoff-top-4, e856a02 |
| Testbench at both levels | BENCH PASS in every run | 15 of 15 bench items pass at the top | signoff-top-4, e856a02 |
| Mutants caught, all modules / control | 85% / 70% | partition 90% / 85%, top 86.7% / 95% | signoff-partition-5, signoff-top-4 |
| Coverage of lines / branches | 90% | partition 99.5% / 98.3%, top 98.6% / 97.3% | signoff-partition-5, signoff-top-4 |
| Search load (`search_load_pct`) | at most 100 | 87.3 | signoff-top-4, e856a02 |
| LANES | 14 to 20, nearest 16,000 placed instances | 14 | synth-1, 398cb48 |
| Partition size | 16,000 placed instances (estimate) | 19,083 cells synthesized, 23,673 placed and routed | signoff-partition-5, ffe0b91 |
| Top's own size, logic cells | at most 45,000 (estimate 15,000) | 44,490 | signoff-top-4, e856a02 |
| Partition routed setup and hold | no negative slack, every mode and corner | +0.821 ns and +0.081 ns | signoff-partition-5, ffe0b91 |
| Top routed setup and hold | no negative slack; hold at least +20 ps | +0.680 ns and +0.089 ns | signoff-top-4, e856a02 |
| Flat timing, both netlists with their SPEF | no negative slack | setup +0.763 ns, hold +0.085 ns | own-checks-2, 59c4619 |
| Partition utilization | 52% routed (51.5% to 52.5%) | 51.80% | signoff-partition-5, own-checks-2 |
| Partition die | at most 1,345,000 um2 | 1,139.04 x 1,171.80 um, 1,334,727 um2 | signoff-partition-5, ffe0b91 |
| Top die | at most 8,350,000 um2 | 2,458.56 x 3,322.62 um, 8,168,861 um2 | signoff-top-4, e856a02 |
| Channels between partitions | at most 30 um | 29.76 um | own-checks-2, 59c4619 |
| Partition static IR drop at the workload | 0.6% | 0.036% (partition alone, from its own pins) | signoff-partition-5, ffe0b91 |
| Top static IR drop at the workload (taps only) | 1.0% | 0.814% | signoff-top-4, e856a02 |
| Drop of both levels at 1.25 times the workload | 2% per rail | VDD 1.061%, VSS 0.990% | own-checks-2, 59c4619 |
| Current density, both levels | 70% of the LEF's DC limit at 1.25 times the workload | worst 38.7% (east VDD tap), none above 50% | own-checks-2, 59c4619 |
| Scan shift, reset values, MBIST over 11 SRAMs and the TAP on the netlists | pass | pass | own-checks-2, 59c4619 |
| DRC, LVS, antenna | clean | clean at both levels | signoff-partition-5, signoff-top-4 |
| Stricter antenna deck, top GDS | ratio at most 220 may stand | worst 199.9, none at 200 or more | own-checks-2, 59c4619 |
| Power at the workload | | top 177.2 mW, with each partition at 32.1 mW | signoff-top-4, signoff-partition-5 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`cs_pkg.sv` holds the sizes, LANES among them) |
| `tb/`, `tests/` | the self-checking top-level testbench, its test plan, the generated NR test signals (`tests/cases/`) and the deliberate faults (`tests/faults/`) |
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

Other targets: `make synth`, `make place` (both levels), `make gds-cs_antenna` and `make gds-top`, `make
own-checks` (with `make own-checks-self-test`), `make signoff`, which rebuilds every level, runs the whole sign-off
(`SIGNOFF_ARGS=--release` for the release bars) and the own checks, `make handoff HANDOFF_RUN=NAME`, which writes
the views of both levels, the grid reports, the MBIST and TAP logs and a manifest to `build/handoff`, and
`make compare-ports`, which compares the top's Liberty views with flat timing at every port group. Layouts repeat
exactly only at a fixed thread count; `THREADS` defaults to 8, at which the signed-off layouts were built.
