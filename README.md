# Livorno-CS

Livorno-CS is the NR network-listen cell searcher of the repeater sync chip. It correlates four decimated antenna
streams (3.84 Msps) against the three primary sync sequences under five frequency hypotheses, lists the strongest
cells, identifies each one from its secondary sync sequence, reports its PCI, timing and frequency offset, and then
tracks one cell to steer the repeater's reference clock through a 24-bit frequency control word. The repeater's
136-bit forward IQ bus passes through it in exactly two register stages. It is built in IHP SG13G2 at 138.24 MHz as a
top level (`livorno_cs`) with four copies of one hardened antenna partition (`cs_antenna`) and eleven 256x32 SRAMs.

![Routed top level](doc/images/livorno_cs_eco_routed.png)

The picture is the routed top level of release 1.2, the ECO's layout of run eco-route-2 (commit aa6a4e2), drawn by
`flow/scripts/layout_image.tcl` with the supply nets hidden. The four partitions sit two by two around the spine,
which holds the top's logic, its three SRAMs and the spare cells. Release 1.1's layout (run route-top-6) is in
`doc/images/livorno_cs_routed.png`. Release 1.3 changes this layout in metal alone, on twelve nets near the top of
the spine, and release 1.4 changes only the inside of the four partitions (pictures below).

## Release 1.4

**Status: release 1.4 is signed off (tag `v1.4`, commit 294472d).** The release run release-6, `make signoff
SIGNOFF_ARGS=--release` from a clean clone of `v1.4` with an empty build folder, passed in 1 h 43 min 40 s: SIGNOFF
PASS for the new partition (31 checks) and for release 1.3's top with it (33 checks, 5 of 5 faults caught), each with
its record compared, every own check and proof passed, and the GDS of releases 1.1, 1.2 and 1.3 rebuilt with their
released checksums (`runs/release.rst`). Release 1.4 is release 1.3 with the
antenna partition hardened again for power inside its released abstract. The new partition passes the whole sign-off (run signoff-partition14-2, SIGNOFF PASS, 30 checks,
its outline, pins and pin order equal to release 1.1's by a `[frozen]` table), and release 1.3's routed top takes it
without a change of its own (run signoff-top14-2, SIGNOFF PASS, 32 checks, 5 of 5 faults caught, its `[frozen]` table against 1.3's routed top and its goals of no change met). The own checks pass on both levels' netlists and layouts (run own-checks-rel14-1), the proofs of the partition's changes pass (run formal-rel14-2), and the release hand-off (run release-6, equal in every view to handoff-5 of the working build) holds both levels' views. CI passed on 772016c in 34 min 22 s (run ci-13) and on 67bad4e, after the release run's record, in 28 min 12 s (run ci-14), against 72 min for release 1.3. The pending list is empty.

![Routed partition of release 1.4](doc/images/cs_antenna14_routed.png)

The picture is the new partition, from the layout of run p14-route-4 (commit 772016c), drawn by
`flow/scripts/layout_image.tcl` with the supply nets hidden: the two ring SRAMs on the outer edge, the pins on the
spine edge below.

The four partitions drew 128.4 of the top's 173.5 mW at the peak workload, 32.1 mW each, and 69% of that was the
internal power of registers clocked in every cycle (`runs/power14.rst` has the breakdown by kind and by unit, from
sign-off's own power check). The rotator's accumulation ring alone held 2,080 flops that shifted in every cycle of a
search, 11.5 mW. We took three measures:

* The ring is four banks of four entries that take turns: each bank shifts once in four active cycles, and the head
  is a 4-to-1 choice. A sum still comes back sixteen active cycles after it was written. A first attempt with all
  sixteen entries in place and clocked one at a time saved a little more but took the partition to 54% of its core.
* The partition's March engine is clocked through a clock gate that is open from a start until one cycle after the
  run. A first version took its enable straight from the engine's busy flag; the top's gate-level simulation then
  failed an MBIST test (run signoff-top14-1), and the released gate takes its enable from registers on the
  free-running clock (`runs/power14.rst`, section The March engine's gate).
* The clock tree's leaves drive their eight registers with buf_4 instead of buf_8 for a third of them.

Function at the partition's pins is unchanged. Release 1.3's twelve bench runs pass on the new RTL in the bench
simulator and, with seed 1, in the team's simulator, and in sign-off at both levels and on the netlists. The ring
and the engine's gate are also proved equal to release 1.3's at their ports (`tests/formal`). The RTL change is
`eco/rtl14.patch`, after release 1.3's patches. The partition's flow (`flow/cs_antenna14/config.mk`, `make p14-gds`)
keeps release 1.1's die and core, places every pin from 1.1's pin placement, sizes the output drivers for the top's
wires (0.2 pF) and adds the spare cells. The top's routed database, netlist and parasitics are 1.3's, copied, and its
GDS is merged again with the new partition (`make rel14-gds`).

The partition's open item of release 1.3 is closed without a change. A batch, once begun, runs to its end, and the
top discards the records of a batch that began before the search was enabled. That is now the partition's contract
in the specification (correlator specification, section Batches and the broadcast). The top's flush rests on it,
since the last record of a batch reaches `comb_valid` exactly when the registered `metric_busy` falls. Stopping the
batch inside `cs_history` on a low `search_en` would break that alignment, and it would save nothing at the
workload, where the search runs throughout.

Figures of runs signoff-partition14-2, signoff-top14-2 and own-checks-rel14-1 (commit 772016c) and the layout of
p14-route-4, against release 1.3 (runs in `runs/README.rst`, the record in `runs/power14.rst`). The release run
release-6 (commit 294472d, the same code) gave the same figures and GDS files equal by sha256. The
new partition's port timing stays within its port budgets in its own sign-off.

| Figure | Release 1.3 | Release 1.4 | Runs |
|---|---|---|---|
| Partition power at the workload | 32.11 mW | 20.97 mW (aim at most 27.3) | signoff-partition-7, signoff-partition14-2 |
| Top power at the workload | 173.5 mW | 128.97 mW | signoff-eco13-1, signoff-top14-2 |
| Ring flops / March engine / clock trunk | 11.51 / 1.17 / 2.25 mW | 3.62 / 0.09 / 1.88 mW | signoff-partition-7, signoff-partition14-2 |
| Partition setup, slow corner, every mode | +0.821 ns | +0.732 ns (func and mbist; shift +1.679) | signoff-partition-7, signoff-partition14-2 |
| Partition hold, fast corner, every mode | +0.081 ns | +0.068 ns | signoff-partition-7, signoff-partition14-2 |
| Partition clock arrival, slow / fast | 1.578 / 0.647 ns | 1.511 / 0.646 ns | signoff-partition-7, signoff-partition14-2 |
| Partition static drop at the workload | 0.036% | 0.032% (limit 0.6%) | signoff-partition-7, signoff-partition14-2 |
| Partition utilization, cells and SRAMs over the core | 51.80% | 52.24% (52% planned, band 51.5 to 52.5%) | signoff-partition-7, own-checks-rel14-1 |
| Partition cells, synthesized / placed | 19,083 / 23,673 | 19,522 / 24,633 | signoff-partition-7, signoff-partition14-2 |
| Partition spare cells | none | 240 in 24 groups, 1.0% of its cells | p14-route-4 |
| Outline, pins, pin order against 1.1 | | 0 changes | signoff-partition14-2 |
| LEF against 1.1 | | equal but for the antenna lines of the pins | p14-lef-diff-1 |
| Top against 1.3 (netlist, placement, base layers, pins, outline, clock tree, every routing and cut layer) | | 0 changes in all 19 items; cells added, removed, moved and resized 0, nets routed again 0 | signoff-top14-2 |
| Top setup, slow corner, every mode | +0.695 ns | +0.695 ns | signoff-eco13-1, signoff-top14-2 |
| Top hold, fast corner, every mode | +0.070 ns | +0.070 ns | signoff-eco13-1, signoff-top14-2 |
| Flat timing, setup func / shift, hold | +0.777 / +0.230, +0.085 ns | +0.766 / +0.174, +0.091 ns | own-checks-eco13-1, own-checks-rel14-1 |
| Both levels at 1.25 times the workload, VDD / VSS | 1.082% / 0.829% | 0.774% / 0.628% | own-checks-eco13-1, own-checks-rel14-1 |
| Worst current, 1.25 times the workload | 41.0% of the DC limit | 31.4% of the DC limit | own-checks-eco13-1, own-checks-rel14-1 |
| Stricter antenna deck, merged GDS | 199.9, none at 200 | worst 199.4, none at 200 or more | own-checks-eco13-1, own-checks-rel14-1 |
| Partition mutants, all / control; coverage, lines / branches | 90% / 85%; 99.5% / 98.3% | 90% / 85%; 99.5% / 98.3% | signoff-partition-7, signoff-partition14-2 |

Open or weak:

* The partition's hold margin fell from +0.081 to +0.068 ns and its setup margin from +0.821 to +0.732 ns in the new
  layout; both stay above the release's bars (+20 ps and +0.36 ns). The worst paths were not compared one by one
  with 1.1's. Its clock arrives 0.07 ns earlier than 1.1's at the slow corner (1.511 against 1.578 ns).
* The LEF differs from 1.1's in the pins' antenna figures, which describe the new wiring inside the partition
  (`make p14-lef-diff`). Shapes, layers, order and obstructions are equal.
* The partition's mutant survivors are release 1.1's: of all modules, a clock gate forced open (it changes only
  power) and two registers without their reset; of the control logic, three in the history's batch grid and
  overrun flag. The bench is locked for this release, so no test was added for them.
* The enables on registers that change once a sample (about 1.5 mW) were not taken, since the aim was met.
* The first gate of the March engine passed the partition's sign-off but failed the top's gate-level simulation
  (run signoff-top14-1). The likely cause, a loop through the gate that the simulation resolves in the wrong order,
  was not traced further; the released gate avoids the loop.
* The limitations of releases 1.3, 1.2 and 1.1 below stand, the area aim among them.

## Release 1.3

**Release 1.3 (tag `v1.3`, commit 91036df), signed off.** The metal-only ECO passes the whole sign-off (run
signoff-eco13-1, SIGNOFF PASS, 32 checks, 5 of 5 faults caught, the frozen items and the ECO's goals met), the
partition's sign-off passes as released (run signoff-partition-7, SIGNOFF PASS, 30 checks), and the own checks
pass on the ECO's netlists (run own-checks-eco13-1). The release run release-5, `make signoff SIGNOFF_ARGS=--release` from a clean clone of `v1.3` with an
empty build folder, started 3 h 39 min into a session, gave SIGNOFF PASS for the partition (30 checks) and the ECO
(33 checks, record compared), every own check passed, and the rebuilt GDS of releases 1.1 and 1.2 kept their
checksums, in 1 h 45 min 31 s; its GDS files and hand-off equal the working build's (`runs/release.rst`). It
checked 1.1's and 1.2's tops by their GDS checksums instead of signing them off again, since all four sign-offs take about four hours
(`make signoff-all`). A first release run (release-4) failed because `make signoff` did not build the ECO's
synthesized netlist; 91036df fixed it. CI passed on 10e46f3 (run ci-12). The pending list is empty.

Release 1.2 held a defect in the search path at the top, found by reading the RTL against the specification. A low
CTRL.search_en stops only new batches in the partitions: the correlator batch that is running goes on through its
three sequences and sends its records, and `cs_peak` dropped them only while the search was off. After a restart
shorter than a batch (about 440 cycles), the rest of the old batch reached the new search: its first window ended
one batch early, its list held positions from before the restart, and the secondary step identified and reported a
noise candidate of the old batch as the new search's first cell. Two new bench tests show it on 1.2's RTL, with 48
errors in the run that holds them (run eco13-bench-1, failing lines in `runs/eco13.rst`); the restart that covers
the whole batch passes, as it must.

The fix: the top discards every record of a batch that began before the search was enabled, as the specification
now says outright (correlator specification, section Batches and the broadcast; search specification, section
Resets and search enable). One flop holds a flush from a low `cfg_search_en` until the partitions' `metric_busy`
falls, and gates `comb_valid` into `cs_peak`; a bench assertion checks the alignment that it rests on (the last
record of a batch reaches `comb_valid` in the cycle that `metric_busy` falls), and was seen to fail on an RTL copy
with that alignment broken. The RTL change (`eco/rtl13.patch`) and the new tests (`eco/tb13.patch`) apply after
release 1.2's patches, so `make` still builds releases 1.2, 1.1 and 1.0 as released. The partition is unchanged;
the fix inside it (the batch stopped in `cs_history` on a low `search_en`) is left for its next hardening.

The fix reached 1.2's routed top in metal alone (`flow/livorno_cs_eco13/`, `make eco13-gds`): the flop and five
gates are spare cells of group `spare_4_4` on the spine, mapped by hand in `fix.tcl`, their inputs moved from the
group's tie-low net to their nets, two loads of `comb_valid` moved to the new `peak_valid`, and only the twelve
nets whose pins changed routed again. No cell was added, removed, moved or resized, fill stayed, and the route met
no DRC or antenna violation, so no other layer and no diode was needed and the all-layer fallback was not used.

![The twelve nets of the ECO](doc/images/livorno_cs_eco13_routed.png)

The picture shows the twelve rerouted nets alone over the ECO's corner of the spine (about 900 x 500 um), from the
layout of run eco13-route-1 (commit d90e636), drawn by `flow/livorno_cs_eco13/eco13_image.tcl`.

Figures of run signoff-eco13-1 (commit b919793, the touched-path report and documents then uncommitted), of
own-checks-eco13-1 and of the layout of eco13-route-1 (commit d90e636), against release 1.2 (runs in
`runs/README.rst`, the record in `runs/eco13.rst`):

| Figure | Release 1.2 | Release 1.3 (metal-only ECO) | Runs |
|---|---|---|---|
| Spare cells used | | 6 of group `spare_4_4`: the flop, two NOR2 as inverters, A21OI, NAND2, INV_2 | eco13-route-1 |
| Spare cells left | 432 in 48 groups | 426: 47 groups whole, `spare_4_4` with a NAND2, a MUX2 and a buffer | eco13-route-1 |
| Cells added / removed / moved / resized | | 0 / 0 / 0 / 0 | signoff-eco13-1 |
| Nets routed again | | 12 (6 new, 6 with changed pins), no other net's wiring changed | signoff-eco13-1, eco13-route-1 |
| Masks changed | | 9: Metal1 to Metal5 and Via1 to Via4; base layers, TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged | eco13-route-1 (`make eco13-masks`), signoff-eco13-1 |
| `[frozen]` against 1.2's routed top | | base_layers, pins, outline, clock_tree, TopMetal1, TopVia1, TopMetal2, TopVia2: 0 changes; the clock tree's one `except` is the flush flop on leaf `clknet_leaf_9_clk` | signoff-eco13-1 |
| Setup, slow corner, every mode | +0.695 ns | +0.695 ns (touched paths +2.744 ns, 1.2: +2.844) | signoff-eco-1, signoff-eco13-1, eco13-route-1 |
| Hold, fast corner, every mode | +0.070 ns | +0.070 ns (touched paths +0.133 ns, 1.2: +0.367) | signoff-eco-1, signoff-eco13-1, eco13-route-1 |
| Static drop at the workload | 0.830% | 0.830% | signoff-eco-1, signoff-eco13-1 |
| Both levels at 1.25 times the workload, VDD / VSS | 1.082% / 0.829% | 1.082% / 0.829% | own-checks-eco-1, own-checks-eco13-1 |
| Worst current, 1.25 times the workload | 41.0% of the DC limit | 41.0% | own-checks-eco-1, own-checks-eco13-1 |
| Power at the workload | 173.5 mW | 173.5 mW | signoff-eco-1, signoff-eco13-1 |
| Flat timing, setup func / shift, hold | +0.777 / +0.230, +0.085 ns | +0.777 / +0.230, +0.085 ns | own-checks-eco-1, own-checks-eco13-1 |
| Stricter antenna deck, worst gate | 199.9 | 199.9, none at 200 or more | own-checks-eco-1, own-checks-eco13-1 |
| Mutants, all / control; coverage, lines / branches | 86.7% / 95%; 98.6% / 97.3% | 86.7% / 95%; 98.6% / 97.3% | signoff-eco-1, signoff-eco13-1 |
| Bench | 12 runs | 12 runs holding 16 tests; on 1.2's RTL the restart run fails (48 errors), on 1.3's all pass | eco13-bench-1, signoff-eco13-1 |

Open or weak:

* The partition still sends the records of a batch that runs when the search is turned off; the top discards
  them. The fix in `cs_history` belongs to the partition's next hardening, and the partition has no spare cells.
* The flush flop is a spare without a scan input and is on no chain: a test generator sees `search_flush` as
  unknown at capture, which costs the faults of its 6 cells and of `peak_valid` high (integration notes, section
  Test). No test generator was run to count them.
* 426 of the 432 spare cells are left, 47 groups whole; group `spare_4_4` keeps a NAND2, a MUX2 and a buffer but
  no flop or inverter.
* The bench's restart tests cover restarts within the first batch of a search and the copy of one case; a restart
  late in a long search, one while a copy waits, and the flush after an MBIST clear are not run, and the
  assertions leave the MBIST clear out (`eco/bench_runs13.rst`, section What is not checked). Four of the twelve
  runs now hold two tests each, since sign-off allows a bench twelve runs.
* The ECO's incremental route writes no congestion markers of its own (`tools/README.rst`), so its congestion report
  holds 1.2's; the route's 0 DRC violations and sign-off's DRC stand for it.
* The limitations of releases 1.2 and 1.1 below stand, the area aim among them.

## Release 1.2

**Release 1.2 (tag `v1.2`, commit ed8887e), signed off.** The functional ECO passes the whole sign-off
(run signoff-eco-1, SIGNOFF PASS, 32 checks, 5 of 5 faults caught), and the own checks pass on its netlists (run
own-checks-eco-1). The release run release-3, `make signoff SIGNOFF_ARGS=--release` from a clean clone of `v1.2`
with an empty build folder, started 2 h 23 min into a session, gave SIGNOFF PASS for the partition, for release
1.1's top and for the ECO (33 checks, record compared), and every own check passed, in 2 h 38 min 56 s. Its GDS files
and hand-off equal the working build's (`runs/release.rst`). CI passed on the same commit (run ci-11). The partition is release 1.1's, unchanged. The pending list is empty.

Release 1.1 held a defect that no bench run reached. When CTRL.track_en fell, the tracker went back to its initial
state, but a request that it had handed to the secondary step stayed held and ran after the current job: a tracking
report came out after tracking was turned off, and when the tracker had locked on another cell in the meantime,
that cell took the old cell's measurement as its own and strobed `fcw_word` with it. One APB write of CTRL = 0x101
(search and MBIST start together) was also judged against the old CTRL, so MBIST started beside the search. Three
new bench runs show both on 1.1's RTL (run eco-bench-1, failing lines in `runs/eco.rst`).

The fix: a held request is dropped when tracking ends, a tracking job that ends after tracking has ended gives
neither report nor answer, and an MBIST start is judged against CTRL before and after its write. The interface
specification states the rule with its reason. The RTL change (`eco/rtl.patch`) and the new runs (`eco/tb.patch`)
are patches that `make` applies to copies, so that `rtl/` and `tb/` still build release 1.1. The fix reached 1.1's
routed top as a scripted ECO (`flow/livorno_cs_eco/`, `make eco-gds`): the changed registers' cones from the
resynthesized RTL, shield buffers on the released nets that they read, the dead logic swept, spare cells added, the
new cells legalized with every released cell locked, and only the touched nets routed again.

| Figure | Release 1.1 | Release 1.2 (ECO) | Runs |
|---|---|---|---|
| Cells added / removed / moved / resized | | 1,928 / 483 / 0 / 0 (855 copied, 613 shields, 480 spare and tie cells) | signoff-eco-1 |
| Nets routed again | | 3,196 | signoff-eco-1 |
| Spare cells | none | 432 in 48 groups on the spine, 1.0% of the top's logic cells | eco-route-2 |
| `[frozen]` against 1.1's routed top | | placement, pins, outline, clock tree: 0 changes outside `except` | signoff-eco-1 |
| Setup, slow corner, every mode | +0.703 ns | +0.695 ns | signoff-top-6, signoff-eco-1 |
| Hold, fast corner, every mode | +0.092 ns | +0.070 ns | signoff-top-6, signoff-eco-1 |
| Static drop at the workload | 0.830% | 0.830% | signoff-top-6, signoff-eco-1 |
| Both levels at 1.25 times the workload, VDD / VSS | 1.081% / 0.829% | 1.082% / 0.829% | own-checks-3, own-checks-eco-1 |
| Worst current, 1.25 times the workload | 41.0% of the DC limit | 41.0% | own-checks-3, own-checks-eco-1 |
| Power at the workload | 173.5 mW | 173.5 mW | signoff-top-6, signoff-eco-1 |
| Flat timing, setup func / shift, hold | +0.812 / +0.244 / +0.085 ns | +0.777 / +0.230 / +0.085 ns | own-checks-3, own-checks-eco-1 |
| Stricter antenna deck, worst gate | 199.9, none at 200 or more | 199.9, none at 200 or more | own-checks-3, own-checks-eco-1 |
| Mutants, all / control; coverage, lines / branches | 86.7% / 95%; 98.6% / 97.3% | 86.7% / 95%; 98.6% / 97.3% | signoff-top-6, signoff-eco-1 |
| Sign-off's RTL check, points on random cycles | 95 of 24,089 | 93 of 24,089 | signoff-top-6, signoff-eco-1 |

The `[frozen]` table (`signoff/livorno_cs_eco.frozen.toml`, written by `make eco-frozen`) lists under `except` the
483 removed cells of the old cones and the 48 spare flip-flops, which the clock-tree item counts as added
registers although their clocks are tied low. The ECO's own targets (at most 2,500 cells added and 600 removed,
none moved or resized, at most 3,500 nets routed again) are sign-off goals. The same ECO rebuilt from an empty build
folder gave the same GDS (sha256 fe0fea06..., run clean-eco-1).

Open or weak:

* The ECO is large for a change of a few RTL lines, because synthesis of the patched RTL restructured the step's
  state decoding: 855 copied cells and 613 shield buffers, against 483 removed.
* Hold at the fast corner fell from +0.092 to +0.070 ns (the scan path from `cand_pos_q[6]`, whose net was routed again) and
  setup from +0.703 to +0.695 ns (a released path through shielded state-decode nets), both within the margins that
  the release keeps (+0.680 ns and +20 ps).
* The partition has no spare cells.
* The new bench runs depend on the step's present length, and one phase plays samples faster than the interface
  allows; neither the MBIST clear during a tracking job nor the end of tracking while a job waits for its burst is
  run (`eco/bench_runs.rst`). The bench's runs now take 67 s together, over sign-off's 40 s, which slows gatesim and
  mutants (mutants took 41 min in signoff-eco-1).
* The limitations of release 1.1 below stand, the area aim among them.

## Release 1.1

**Status: signed off at both levels, release 1.1 (tag `v1.1`).** The whole sign-off ends SIGNOFF PASS for the
antenna partition (run signoff-partition-6, commit 647cc03) and for the top (run signoff-top-6, commit 54d3048, 5 of
5 faults caught), the project's own checks pass on the same layouts (run own-checks-3), and the pending list is
empty. The RTL is frozen at ff07784, a change after the 1.0 freeze for design review F8 (`runs/area_recovery.rst`).
The release run release-2, `make signoff SIGNOFF_ARGS=--release` from a clean clone of the tagged commit `v1.1`
(f9182ec) with an empty build folder, gave SIGNOFF PASS at both levels with the record check comparing
`runs/signoff.csv`, and every own check passed, in 78 min 29 s (part of it beside other runs). Its figures equal
those in the tables below, its top GDS has the same sha256 as the working build's, and its hand-off equals
handoff-2 view for view (`runs/release.rst`). CI passed on the same commit (run ci-10). The hand-off views, modes and known limitations are in
`doc/release.rst` and `doc/integration.rst`.

What changed against release 1.0 (runs in `runs/README.rst`):

| Figure | 1.0 | 1.1 | Runs |
|---|---|---|---|
| Secondary step, logic cells (synthesized by itself) | 26,957 | 25,307 | step-cells-1, step-cells-2 |
| Top's own logic, logic cells | 44,490 | 42,868 | signoff-top-4, signoff-top-6 |
| Step, cycles for a candidate / a tracking measurement | 29,952 / 5,876 | 29,952 / 5,876 | step-timing-1 |
| Die | 2,458.56 x 3,322.62 um, 8,168,861 um2 | 2,458.56 x 3,296.16 um, 8,103,807 um2 | signoff-top-4, signoff-top-6 |
| Power at the workload | 177.2 mW | 173.5 mW | signoff-top-4, signoff-top-6 |
| Top setup, slow corner, every mode | +0.680 ns | +0.703 ns | signoff-top-4, signoff-top-6 |
| Top hold, fast corner, every mode | +0.089 ns | +0.092 ns | signoff-top-4, signoff-top-6 |
| Top static drop at the workload | 0.814% | 0.830% | signoff-top-4, signoff-top-6 |
| Both levels at 1.25 times the workload, VDD / VSS | 1.061% / 0.990% | 1.081% / 0.829% | own-checks-2, own-checks-3 |
| Worst current, 1.25 times the workload | 38.7% of the DC limit | 41.0% | own-checks-2, own-checks-3 |

Closed in this release: the step's complex product takes three real products instead of four and the read-back
sequencer shares registers, at the 1.0 cycle count; the top is laid out again on a smaller die; the forward
domain's reset synchronizer is fenced beside its pin; the top's merged GDS is written without time stamps, so two
builds of one layout give the same file; a full equivalence proof of the top's synthesized and routed netlists
stands beside sign-off's partly sampled RTL check; the step's units and cycles are measured by `make step-cells`
and `make step-timing`.

Open or weak:

* **The area aim is missed.** The step is 25,307 cells against an aim of 13,000, and the top's own logic 42,868
  against 32,000. A slower step of half the cells fits the specification's budget of 66,355 cycles, but the
  bench's cases with several candidates were generated for the 1.0 step and report fewer cells once the step is
  4,000 cycles longer (run step-timing-1). Two slower designs (a time-shared multiplier with a four-lane match, and
  two real multipliers) were evaluated by their cycle counts, 55,700 and 36,100, and not built; the third, at the
  same rate, is this release. The largest part left is the read-back sequencer's own logic (12,301 cells).
* Sign-off's RTL check rests 95 of 24,089 compare points (the multiplier's partial products) on random cycles; the
  own check `make check-equiv-top` proves the same netlists in full.
* The margins that shrank: the top's static drop (0.814% to 0.830%), VDD at 1.25 times (1.061% to 1.081%) and the
  east VDD tap's current (38.7% to 41.0%), each within its limit; the cause is in `runs/area_recovery.rst`.
* Flat timing of both levels has +0.244 ns of setup in shift mode, on `rst_n` into a partition's reset bypass
  (+0.240 ns on 1.0's layouts); sign-off's top run reads the partition by its Liberty view.
* The bench's busy probe can fail when a debug read falls between two jobs (seen with a 1,500-cycle stall); the test
  plan lists it.
* Hold is +0.081 ns at the partition's sample inputs and +0.092 ns inside the top, at the fast corner.
* Mutants survive: at the partition 3 of 30 in the all-modules draw and 3 of 20 in the control draw, at the top 4
  of 30 and 1 of 20, the same ones as in 1.0. The test plan, `tb/README.rst`, gives for each why no port shows it.
* The stricter antenna deck finds no gate at a ratio of 200 or more on the top's GDS, but its worst gate is at
  199.9, inside a partition.
* The Liberty views count port budgets from the clock pin and leave out the constraints' `-through` and `-to`
  exceptions. The integration notes compare them with flat timing for every port group.

## Release 1.0

Release 1.0 (tag `v1.0`, commit 629b013) passed the same sign-off at both levels (runs signoff-partition-5,
signoff-top-4 and release-1, the clean-clone `make signoff SIGNOFF_ARGS=--release` in 57 min 27 s). It stays
buildable from its tag: its top, synthesized and laid out again from v1.0 for this release, gave the same
die and the same slack (+0.680 and +0.089 ns, run rebuild-v1.0).

## Targets and results

Figures are from the run named in each row (runs in `runs/README.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off, whole | SIGNOFF PASS | release 1.4: PASS, 30 checks, its frozen outline and pins and its power goal met; 1.1's partition: PASS, 30 checks | signoff-partition14-2, 772016c; signoff-partition-7, b919793 |
| Top sign-off, whole | SIGNOFF PASS | release 1.4 (1.3's top with the new partition): PASS, 32 checks, 5 of 5 faults caught, no change against 1.3's routed top; release 1.3 (metal-only ECO): PASS, 32 checks, 5 of 5 faults caught; release 1.2: PASS, 32 checks; release 1.1: PASS, 31 checks | signoff-eco13-1, b919793; signoff-eco-1, aa6a4e2; signoff-top-6, 54d3048 |
| Testbench at both levels | BENCH PASS in every run | 18 of 18 bench items pass at the top and 15 of 15 at the partition, release 1.3's twelve runs | signoff-top14-2, signoff-partition14-2 |
| Mutants caught, all modules / control | 85% / 70% | partition 90% / 85%, top 86.7% / 95% | signoff-partition14-2, signoff-top14-2 |
| Coverage of lines / branches | 90% | partition 99.5% / 98.3%, top 98.6% / 97.3% | signoff-partition14-2, signoff-top14-2 |
| Search load (`search_load_pct`) | at most 100 | 87.3 | signoff-eco13-1, b919793 |
| Secondary step cycles, candidate / tracking | at most 66,355 (10% of 73,728 to spare) | 29,952 / 5,876 | step-timing-1, 0e19128 |
| LANES | 14 to 20, nearest 16,000 placed instances | 14 | synth-1, 398cb48 |
| Partition size | 16,000 placed instances (estimate) | 19,522 cells synthesized, 24,633 placed and routed (1.1: 19,083 and 23,673) | signoff-partition14-2, 772016c |
| Top's own size, logic cells | at most 45,000 (estimate 15,000; release aim 32,000) | 42,868 | signoff-top-6, 54d3048 |
| Secondary step, logic cells | release aim 13,000 | 25,307 (missed) | step-cells-2, 647cc03 |
| Partition routed setup and hold | no negative slack, every mode and corner; release 1.4: at least +0.36 ns and +20 ps | +0.732 ns and +0.068 ns (1.1: +0.821 and +0.081) | signoff-partition14-2, 772016c |
| Top routed setup and hold | no negative slack; hold at least +20 ps; releases 1.2 to 1.4 keep +0.680 ns of setup | +0.695 ns and +0.070 ns (1.3 and 1.2: +0.695 and +0.070, 1.1: +0.703 and +0.092) | signoff-top14-2, 772016c |
| Flat timing, both netlists with their SPEF | no negative slack | setup +0.766 ns (func), +0.174 ns (shift), hold +0.091 ns | own-checks-rel14-1, 772016c |
| Equivalence of the top's netlists with the RTL | full proof (own check) | the metal-only ECO's synthesized and routed netlists proven equal to the RTL of 1.3, which 1.4's top keeps | own-checks-rel14-1, 772016c |
| Partition utilization | 52% routed (51.5% to 52.5%) | 52.24% inside 1.1's outline (1.1: 51.80%) | signoff-partition14-2, own-checks-rel14-1 |
| Partition die | at most 1,345,000 um2 | 1,139.04 x 1,171.80 um, 1,334,727 um2 | signoff-partition-6, 647cc03 |
| Top die | at most 8,350,000 um2 | 2,458.56 x 3,296.16 um, 8,103,807 um2 | signoff-top-6, 54d3048 |
| Channels between partitions | at most 30 um | 29.76 um | own-checks-3, 54d3048 |
| Partition static IR drop at the workload | 0.6% | 0.032% (partition alone, from its own pins) | signoff-partition14-2, 772016c |
| Top static IR drop at the workload (taps only) | 1.0% | 0.591% (1.3: 0.830%) | signoff-top14-2, 772016c |
| Drop of both levels at 1.25 times the workload | 2% per rail | VDD 0.774%, VSS 0.628% | own-checks-rel14-1, 772016c |
| Current density, both levels | 70% of the LEF's DC limit at 1.25 times the workload | worst 31.4% (east VDD tap), none above 50% | own-checks-rel14-1, 772016c |
| Scan shift, reset values, MBIST over 11 SRAMs and the TAP on the netlists | pass | pass; the flush flop of 1.3 and the partitions' spare flops are on no chain | own-checks-rel14-1, 772016c |
| DRC, LVS, antenna | clean | clean at both levels | signoff-partition14-2, signoff-top14-2 |
| Stricter antenna deck, top GDS | ratio at most 220 may stand; none at 200 or more (release 1.4) | worst 199.4, none at 200 or more | own-checks-rel14-1, 772016c |
| Power at the workload | partition at most 27.3 mW, top at most about 154 mW (release 1.4) | top 128.97 mW, with each partition at 20.97 mW (1.3: 173.5 and 32.1 mW) | signoff-top14-2, signoff-partition14-2 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`cs_pkg.sv` holds the sizes, LANES among them) |
| `tb/`, `tests/` | the self-checking top-level testbench, its test plan, the generated NR test signals (`tests/cases/`), the deliberate faults (`tests/faults/`) and the proofs of release 1.4's partition changes (`tests/formal/`) |
| `eco/` | the RTL fixes and new bench runs of releases 1.2 and 1.3 and release 1.4's partition change, as patches to copies of `rtl/` and `tb/` that apply one after the other, and the runs' descriptions |
| `model/` | the bit-exact reference model and the SSB signal generator |
| `constraints/` | the SDC of each level, one file for the modes `func`, `shift` and `mbist` |
| `flow/` | floorplan, grid, scan, placement, clock tree and routing scripts for each level, the ECO stage of release 1.2 (`flow/livorno_cs_eco/`), the metal-only ECO of release 1.3 (`flow/livorno_cs_eco13/`), release 1.4's partition (`flow/cs_antenna14/`) and make include (`flow/release14.mk`), and the own checks' make includes |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset values, MBIST and TAP on the netlist, utilization, channels, flat timing, grid current) and the partition's power breakdown |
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

It runs sign-off's lock, design, bench, coverage and mutant checks on the newest RTL at each level (release 1.4's
partition, and release 1.3's top with it), takes the new partition through placement (the flow fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), proves the
placed netlist equal to the RTL, runs `signoff run --early` at both levels (the partition on its placed DEF, the top
on its synthesized netlist with the new partition's views), and holds the placed partition to its floorplan and scan
targets. The older releases' bench, coverage and mutant figures stand as their runs recorded them (`runs/README.rst`),
and `make bench` runs them all again.

Release 1.4 is built and signed off by `make signoff` (`SIGNOFF_ARGS=--release` for the release bars): it rebuilds
release 1.1's partition, whose pin placement the new one takes, releases 1.1 to 1.3's tops on the way, the new
partition (`make p14-gds`, with `p14-synth`, `p14-place`, `p14-route` and `p14-views` for its stages) and release
1.3's top merged with it (`make rel14-gds`), then runs the whole sign-off of the new partition and of that top, the
own checks on both (`make own-checks-rel14`), the proofs of the partition's changes (`make check-formal-rel14`, with
`check-formal-rel14-self-test`), and checks that the rebuilt GDS of releases 1.1, 1.2 and 1.3 keep the checksums of
their release runs (`make check-release-gds14`); from a clean clone at `THREADS=8` that took 1 h 43 min 40 s (run
release-6). `make handoff-rel14 HANDOFF_RUN=NAME` writes release 1.4's views,
the grid reports, the MBIST and TAP logs and a manifest to `build/handoff`; `make p14-lef-diff` compares the new
partition's LEF with 1.1's, and `make image-p14` draws its picture.

The older releases build from this checkout: `make signoff-13` signs off release 1.3 as it was released, `make
eco13-gds` builds its metal-only ECO on 1.2's routed top (`make eco13-src` and `eco13-synth` for the patched copies and
their synthesis, `eco13-masks` for the layers that changed, `eco13-paths` for the timing of the touched paths,
`image-eco13` for its picture), `make eco-gds` builds release 1.2's ECO on 1.1's top (`make eco-src`, `eco-synth` and
`eco-patch` for its stages, `make eco-frozen` to write its `[frozen]` table), and `make gds-cs_antenna` and `make
gds-top` build release 1.1's partition and top. `make signoff-all` signs off the four layouts of releases 1.1 to 1.3
and runs the own checks on their three tops (about four hours), and `make handoff-eco13`, `handoff-eco` and `handoff`
write their hand-offs. Release 1.0 builds from its tag `v1.0` (and releases 1.1 to 1.3 from theirs, `v1.1` to `v1.3`).
Other targets: `make synth`, `make place` (both levels of release 1.1), `make own-checks`, `own-checks-eco` and
`own-checks-eco13` (with `make own-checks-self-test`), `make compare-ports`, which compares the top's Liberty views
with flat timing at every port group, `make step-cells`, which synthesizes each unit of the secondary step and the
candidate list by itself, and `make step-timing`, which measures the step's cycles in simulation and runs the bench
with the step stalled. Layouts repeat exactly only at a fixed thread count; `THREADS` defaults to 8, at which the signed-off layouts were built.
