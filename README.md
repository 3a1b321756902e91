# Livorno-CS

Livorno-CS is the NR network-listen cell searcher of the repeater sync chip. It correlates four decimated antenna
streams (3.84 Msps) against the three primary sync sequences under five frequency hypotheses and lists the strongest
cells. It identifies each cell from its secondary sync sequence and reports its PCI, timing and frequency offset,
and it then tracks one cell to steer the repeater's reference clock through a 24-bit frequency control word. The
repeater's 136-bit forward IQ bus passes through it in exactly two register stages. The block is built in IHP SG13G2
as a top level (`livorno_cs`) with four copies of one hardened antenna partition (`cs_antenna`) and eleven 256x32
SRAMs.

There are two speed grades. The 138.24 MHz grade (7.233 ns, 36 core cycles a sample) is release 1.4. The 153.6 MHz
grade (6.510 ns, 40 core cycles a sample) will be release 1.5 and is being implemented now.

![Routed top level](doc/images/livorno_cs_eco_routed.png)

The picture is the routed top level of run eco-route-2 (commit aa6a4e2) without the supply nets. The four
partitions sit two by two around the spine, which holds the top's logic, its three SRAMs and the spare cells.
Release 1.3 changed twelve nets near the top of the spine, and release 1.4 only the inside of the partitions.

## Targets and results

Each figure names its run and commit (runs in the [run table](runs/README.rst)). The 138.24 MHz column is release
1.4 (levels `cs_antenna14` and `livorno_cs14`), and rows that 1.4 left unchanged keep an older run. The 153.6 MHz
grade (levels `cs_antenna153` and `livorno_cs153`) is held to the locked limits `signoff/cs_antenna153.limits.toml`
and `signoff/livorno_cs153.limits.toml`, which equal those of 138.24 MHz but for `clk` at 6.510 ns, and to the
timing bars in the table. Its other targets are those of release 1.4.

| Target | Specification | 138.24 MHz, release 1.4 | Run, commit | 153.6 MHz |
|---|---|---|---|---|
| Partition sign-off, whole | SIGNOFF PASS | PASS, 30 checks, its frozen outline and pins and its power goal met | signoff-partition14-2, 772016c | open |
| Top sign-off, whole | SIGNOFF PASS | PASS, 32 checks, 5 of 5 faults caught, no change against 1.3's routed top | signoff-top14-2, 772016c | open |
| Testbench at both levels | BENCH PASS in every run | 18 of 18 bench items pass at the top and 15 of 15 at the partition, release 1.3's twelve runs | signoff-top14-2, signoff-partition14-2, 772016c | open |
| Mutants caught, all modules / control | 85% / 70% | partition 90% / 85%, top 86.7% / 95% | signoff-partition14-2, signoff-top14-2, 772016c | open |
| Coverage of lines / branches | 90% | partition 99.5% / 98.3%, top 98.6% / 97.3% | signoff-partition14-2, signoff-top14-2, 772016c | open |
| Search load (`search_load_pct`) | at most 100 | 87.3 | signoff-eco13-1, b919793 | open |
| Secondary step cycles, candidate / tracking | at most 66,355 (10% of 73,728 to spare) | 29,952 / 5,876 | step-timing-1, 0e19128 | open |
| LANES | 14 to 20, nearest 16,000 placed instances | 14 | synth-1, 398cb48 | open |
| Partition size | 16,000 placed instances (estimate) | 19,522 cells synthesized, 24,633 placed and routed | signoff-partition14-2, 772016c | open |
| Top's own size, logic cells | at most 45,000 (estimate 15,000, release aim 32,000) | 42,868 | signoff-top-6, 54d3048 | open |
| Secondary step, logic cells | release aim 13,000 | 25,307 (missed) | step-cells-2, 647cc03 | open |
| Partition routed setup / hold | no negative slack in every mode and corner, at least +0.36 ns / +20 ps (138.24 MHz), +0.065 ns / +20 ps (153.6 MHz) | +0.732 / +0.068 ns | signoff-partition14-2, 772016c | open |
| Top routed setup / hold | no negative slack, at least +0.680 ns (kept since 1.2) / +20 ps (138.24 MHz), +0.065 ns / +20 ps (153.6 MHz) | +0.695 / +0.070 ns | signoff-top14-2, 772016c | open |
| Flat timing, both netlists with their SPEF | no negative slack, at least +0.065 ns / +20 ps (153.6 MHz) | setup +0.766 ns (func), +0.174 ns (shift), hold +0.091 ns | own-checks-rel14-1, 772016c | open |
| Equivalence of the top's netlists with the RTL | full proof (own check) | the metal-only ECO's synthesized and routed netlists proven equal to the RTL of 1.3, which 1.4's top keeps | own-checks-rel14-1, 772016c | open |
| Partition utilization | 52% routed (51.5% to 52.5%) | 52.24% inside 1.1's outline | signoff-partition14-2, own-checks-rel14-1, 772016c | open |
| Partition die | at most 1,345,000 um2 | 1,139.04 x 1,171.80 um, 1,334,727 um2 | signoff-partition-6, 647cc03 | open |
| Top die | at most 8,350,000 um2 | 2,458.56 x 3,296.16 um, 8,103,807 um2 | signoff-top-6, 54d3048 | open |
| Channels between partitions | at most 30 um | 29.76 um | own-checks-3, 54d3048 | open |
| Partition static IR drop at the workload | 0.6% | 0.032% (partition alone, from its own pins) | signoff-partition14-2, 772016c | open |
| Top static IR drop at the workload (taps only) | 1.0% | 0.591% | signoff-top14-2, 772016c | open |
| Drop of both levels at 1.25 times the workload | 2% per rail | VDD 0.774%, VSS 0.628% | own-checks-rel14-1, 772016c | open |
| Current density, both levels | 70% of the LEF's DC limit at 1.25 times the workload | worst 31.4% (east VDD tap), none above 50% | own-checks-rel14-1, 772016c | open |
| Scan shift, reset values, MBIST over 11 SRAMs and the TAP on the netlists | pass | pass, with the flush flop of 1.3 and the partitions' spare flops on no chain | own-checks-rel14-1, 772016c | open |
| DRC, LVS, antenna | clean | clean at both levels | signoff-partition14-2, signoff-top14-2, 772016c | open |
| Stricter antenna deck, top GDS | ratio at most 220 may stand, none at 200 or more (release 1.4) | worst 199.4, none at 200 or more | own-checks-rel14-1, 772016c | open |
| Power at the workload | partition at most 27.3 mW, top at most about 154 mW (release 1.4) | top 128.97 mW, with each partition at 20.97 mW | signoff-top14-2, signoff-partition14-2, 772016c | open |

## Status

Release 1.4 (tag `v1.4`, commit 294472d) is signed off. The figures above come from commit 772016c unless a row
names another, and commit 294472d holds the same code. The release run release-6 ran `make signoff
SIGNOFF_ARGS=--release` from a clean clone of `v1.4` with an empty build folder and passed in 1 h 43 min 40 s. It
gave SIGNOFF PASS for the partition (31 checks) and for release 1.3's top with it (33 checks), the same figures, and
GDS files equal to the working build's by sha256. CI passed on 67bad4e in 28 min 12 s (run ci-14). The pending list
is empty. The [release notes](doc/release.rst) hold the history of releases 1.0 to 1.4, the hand-off views, the modes
and the known limitations.

Open or weak:

* The 153.6 MHz grade (release 1.5) is being implemented, and none of its figures have been measured yet.
* The partition's hold margin fell from +0.081 to +0.068 ns and its setup margin from +0.821 to +0.732 ns in the new
  layout (runs signoff-partition-7 and signoff-partition14-2). Both stay above the release's bars (+20 ps and
  +0.36 ns). The worst paths were not compared one by one with 1.1's. Its clock arrives 0.07 ns earlier than 1.1's
  at the slow corner (1.511 against 1.578 ns).
* The LEF differs from 1.1's in the pins' antenna figures, which describe the new wiring inside the partition
  (`make p14-lef-diff`, run p14-lef-diff-1). Shapes, layers, order and obstructions are equal.
* The partition's mutant survivors are release 1.1's. Of all modules, they are a clock gate forced open (it changes
  only power) and two registers without their reset, and of the control logic, three in the history's batch grid
  and overrun flag. The bench is locked for this release, so no test was added for them.
* The enables on registers that change once a sample (about 1.5 mW, estimated from the power breakdown of run
  signoff-partition-7 in the [power record](runs/power14.rst)) were not taken, since the aim was met.
* The first gate of the March engine failed the top's gate-level simulation (run signoff-top14-1). The cause is the
  random start state, not the loop through the gate (record [K1](runs/k1_mbist_gate.rst), probes probe-k1-5 to
  probe-k1-17): a partition whose reset synchronizer starts at 0 never sees a falling core reset, so its RTL
  registers reset only at clock edges, and with the gate closed the engine keeps its start values. The released
  gate makes this less likely but not impossible: from other start values (Verilator seeds 4, 42 and 48, run
  probe-k1-16) it fails the same way, while sign-off's own starts pass. Silicon does not see it, since the flops'
  reset is a level. The gate is not changed in this release.
* The limitations of releases 1.3, 1.2 and 1.1 stand, the area aim among them. They are listed in the release notes,
  section Known limitations.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, OpenROAD and
the machine's `signoff` command, which is the project's sign-off. A level is signed off only when `signoff` ends in
SIGNOFF PASS. The programs behind synthesis, the router, the simulator and the equivalence checker are listed
with their versions and steps in [Team tools](tools/README.rst).

CI runs `make ci` on every landing (`.ci/run`). It runs sign-off's lock, design, bench, coverage and mutant checks
on the newest RTL at each level (release 1.4's partition, and release 1.3's top with it). It takes the new partition
through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply, and proves the placed netlist equal to the RTL. It then runs `signoff run --early` on the
placed partition and on the top's synthesized netlist with the partition's views, and holds the placed partition to
its floorplan and scan targets.

`make signoff` builds and signs off release 1.4 (`SIGNOFF_ARGS=--release` for the release bars). It rebuilds
release 1.1's partition, whose pin placement the new one takes, and the tops of releases 1.1 to 1.3, then the new
partition (`make p14-gds`, with `p14-synth`, `p14-place`, `p14-route` and `p14-views`) and release 1.3's top merged
with it (`make rel14-gds`). It signs off both levels and runs the own checks (`make own-checks-rel14`), the proofs of
the partition's changes (`make check-formal-rel14`) and the checksums of the rebuilt GDS of releases 1.1 to 1.3
(`make check-release-gds14`). `make handoff-rel14 HANDOFF_RUN=NAME` writes the hand-off to `build/handoff`. Layouts
repeat exactly only at a fixed thread count, and `THREADS` defaults to 8, at which the signed-off layouts were built.
The older releases build from their tags (`v1.0` to `v1.3`) and from this checkout by the targets in the release
notes.
