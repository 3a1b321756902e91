# Livorno-CS

Livorno-CS is the NR network-listen cell searcher of the repeater sync chip. It correlates four decimated antenna
streams (3.84 Msps) against the three primary sync sequences under five frequency hypotheses and lists the strongest
cells. It identifies each cell from its secondary sync sequence and reports its PCI, timing and frequency offset,
and it then tracks one cell to steer the repeater's reference clock through a 24-bit frequency control word. The
repeater's 136-bit forward IQ bus passes through it in exactly two register stages. The block is built in IHP SG13G2
as a top level (`livorno_cs`) with four copies of one hardened antenna partition (`cs_antenna`) and eleven 256x32
SRAMs.

There are two speed grades. The 138.24 MHz grade (7.233 ns, 36 core cycles a sample) is release 1.4. The 153.6 MHz
grade (6.510 ns, 40 core cycles a sample) is release 1.5, whose RTL is release 1.4's with five functional faults
mended (`eco/rtl15.patch`, [release notes](doc/release.rst)). It may also be clocked at 138.24 MHz, 36 cycles a
sample. Release 1.5 is tagged `v1.5` (commit 0a30725) and signed off: its release run from a clean clone passed
with the release bars (run release-7). Its top GDS, like those of releases 1.1 to 1.4, breaks the kit's recommended
rule TM2.bR at two places of the core ring, which sign-off does not show, and its burst prediction can capture a
burst inside its 64-sample lead after a large drift correction. The grade in this checkout mends both: its top
spaces the ring and meets the rule, and its RTL holds the lead for the corrected position, laid out again. No release
carries them yet (Open or weak).

![Routed top level of the 153.6 MHz grade](doc/images/livorno_cs153_routed.png)

The picture is the routed top level of the 153.6 MHz grade in this checkout (run t153-route-13, commit cef6dba,
`make image-t153`) without the supply nets. The four partitions sit two by two around the spine, which holds the
top's logic, its three SRAMs and the spare cells. The 138.24 MHz grade has the same floorplan ([release notes](doc/release.rst)).

## Targets and results

Each figure names its run and commit (runs in the [run table](runs/README.rst)). The 138.24 MHz column is release
1.4 (levels `cs_antenna14` and `livorno_cs14`), and rows that 1.4 left unchanged keep an older run. The 153.6 MHz
grade (levels `cs_antenna153` and `livorno_cs153`) is held to the locked limits `signoff/cs_antenna153.limits.toml`
and `signoff/livorno_cs153.limits.toml`, which equal those of 138.24 MHz but for `clk` at 6.510 ns, and to the
timing bars in the table. Its other targets are those of release 1.4.

| Target | Specification | 138.24 MHz, release 1.4 | Run, commit | 153.6 MHz, this checkout: release 1.5's RTL with the burst prediction's lead mended, the top laid out again with the ring spaced (run; sign-off of the partition on 0ae7bba and of the top on 19e63ba, the same design) |
|---|---|---|---|---|
| Partition sign-off, whole | SIGNOFF PASS | PASS, 30 checks, its frozen outline and pins and its power goal met | signoff-partition14-2, 772016c | PASS, 30 checks, outline held to 1.4's (signoff-partition153-7) |
| Top sign-off, whole | SIGNOFF PASS | PASS, 32 checks, 5 of 5 faults caught, no change against 1.3's routed top | signoff-top14-2, 772016c | PASS, 32 checks, 5 of 5 faults caught by the grade's runs (signoff-top153-7) |
| Testbench at both levels | BENCH PASS in every run | 18 of 18 bench items pass at the top and 15 of 15 at the partition, release 1.3's twelve runs | signoff-top14-2, signoff-partition14-2, 772016c | the grade's twelve runs at 40 cycles a sample, with a test of each mended fault, of a site on a sample and of the lead after a large drift correction (`drift_lead`), pass at both levels on RTL and both netlists (signoff-partition153-7, signoff-top153-7); 1.3's locked twelve at 6.510 ns and 36 cycles a sample pass at both levels on RTL and both netlists (locked-p153-5, locked-t153-5) |
| Mutants caught, all modules / control | 85% / 70% | partition 90% / 85%, top 86.7% / 95% | signoff-partition14-2, signoff-top14-2, 772016c | partition 90% / 85%, top 86.7% / 95% (signoff-partition153-7, signoff-top153-7) |
| Coverage of lines / branches | 90% | partition 99.5% / 98.3%, top 98.6% / 97.3% | signoff-partition14-2, signoff-top14-2, 772016c | partition 99.5% / 98.3%, top 98.8% / 97.5% (signoff-partition153-7, signoff-top153-7) |
| Search load (`search_load_pct`) | at most 100 | 87.3 | signoff-eco13-1, b919793 | 78.57 at 40 cycles a sample (signoff-partition153-7), 87.3 at 36 (locked-t153-5) |
| Secondary step cycles, candidate / tracking | at most 66,355 (10% of 73,728 to spare) | 29,952 / 5,876 | step-timing-1, 0e19128 | the same 29,952 / 5,876 cycles (the mended units keep their cycle counts, 3 fewer when pass 1's fraction ends after one step; a lead short after the drift correction adds 31 cycles a period before the arm), 36.6% of the 81,920 cycles of the shortest burst period (bench15-probe-1, unmended RTL) |
| LANES | 14 to 20, nearest 16,000 placed instances | 14 | synth-1, 398cb48 | 14 (partition RTL unchanged) |
| Partition size | 16,000 placed instances (estimate) | 19,522 cells synthesized, 24,633 placed and routed | signoff-partition14-2, 772016c | 19,459 cells synthesized, 24,508 placed and routed (signoff-partition153-7) |
| Top's own size, logic cells | at most 45,000 (estimate 15,000, release aim 32,000) | 42,868 | signoff-top-6, 54d3048 | 44,096 (signoff-top153-7) |
| Secondary step, logic cells | release aim 13,000 | 25,307 (missed) | step-cells-2, 647cc03 | not counted again; the top synthesized to 46,000 cells (signoff-top153-7) (missed) |
| Partition routed setup / hold | no negative slack in every mode and corner, at least +0.36 ns / +20 ps (138.24 MHz), +0.065 ns / +20 ps (153.6 MHz) | +0.732 / +0.068 ns | signoff-partition14-2, 772016c | +0.257 / +0.076 ns (signoff-partition153-7) |
| Top routed setup / hold | no negative slack, at least +0.680 ns (kept since 1.2) / +20 ps (138.24 MHz), +0.065 ns / +20 ps (153.6 MHz) | +0.695 / +0.070 ns | signoff-top14-2, 772016c | +0.282 / +0.092 ns (signoff-top153-7) |
| Flat timing, both netlists with their SPEF | no negative slack, at least +0.065 ns / +20 ps (153.6 MHz) | setup +0.766 ns (func), +0.174 ns (shift), hold +0.091 ns | own-checks-rel14-1, 772016c | setup +0.275 ns (func), +0.300 ns (shift, also the reset pins against 7.2 ns), hold +0.098 ns (own-checks-153-6) |
| Equivalence of the top's netlists with the RTL | full proof (own check) | the metal-only ECO's synthesized and routed netlists proven equal to the RTL of 1.3, which 1.4's top keeps | own-checks-rel14-1, 772016c | synthesized and routed netlists proven equal to the mended RTL (own-checks-153-6) |
| Partition utilization | 52% routed (51.5% to 52.5%) | 52.24% inside 1.1's outline | signoff-partition14-2, own-checks-rel14-1, 772016c | 52.16% in 1.1's outline (signoff-partition153-7, own-checks-153-6) |
| Partition die | at most 1,345,000 um2 | 1,139.04 x 1,171.80 um, 1,334,727 um2 | signoff-partition-6, 647cc03 | 1,139.04 x 1,171.80 um, as 1.4 (signoff-partition153-7) |
| Top die | at most 8,350,000 um2 | 2,458.56 x 3,296.16 um, 8,103,807 um2 | signoff-top-6, 54d3048 | 2,458.56 x 3,296.16 um, as 1.4 (signoff-top153-7) |
| Channels between partitions | at most 30 um | 29.76 um | own-checks-3, 54d3048 | 29.76 um (own-checks-153-6) |
| Partition static IR drop at the workload | 0.6% | 0.032% (partition alone, from its own pins) | signoff-partition14-2, 772016c | VDD 0.036%, VSS 0.041% (signoff-partition153-7) |
| Top static IR drop at the workload (taps only) | 1.0% | 0.591% | signoff-top14-2, 772016c | VDD 0.629%, VSS 0.487% (signoff-top153-7) |
| Drop of both levels at 1.25 times the workload | 2% per rail | VDD 0.774%, VSS 0.628% | own-checks-rel14-1, 772016c | VDD 0.832%, VSS 0.659% (own-checks-153-6) |
| Current density, both levels | 70% of the LEF's DC limit at 1.25 times the workload | worst 31.4% (east VDD tap), none above 50% | own-checks-rel14-1, 772016c | worst tap 33.8% (east VDD tap), no element above it (own-checks-153-6) |
| Scan shift, reset values, MBIST over 11 SRAMs and the TAP on the netlists | pass | pass, with the flush flop of 1.3 and the partitions' spare flops on no chain | own-checks-rel14-1, 772016c | pass, with the flush flop on chain 4 (own-checks-153-6) |
| DRC, LVS, antenna | clean | clean at both levels by sign-off; the top breaks the kit's recommended rule TM2.bR at 2 places of its ring (wide-space-rel-1, 834528c) | signoff-partition14-2, signoff-top14-2, 772016c | clean at both levels (signoff-partition153-7, signoff-top153-7); TM2.bR on the top, 0 gaps (own-checks-153-6), against 2 in release 1.5 as tagged (wide-space-1) |
| Stricter antenna deck, top GDS | ratio at most 220 may stand, none at 200 or more (release 1.4) | worst 199.4, none at 200 or more | own-checks-rel14-1, 772016c | worst 199.5, none at 200 or more (own-checks-153-6) |
| Power at the workload | partition at most 27.3 mW, top at most about 154 mW (release 1.4) | top 128.97 mW, with each partition at 20.97 mW | signoff-top14-2, signoff-partition14-2, 772016c | partition 21.55 mW, top 135.3 mW (estimate 23.3 and 143 mW) (signoff-partition153-7, signoff-top153-7) |

## Status

The 153.6 MHz grade in this checkout is release 1.5 with two changes. Its burst prediction holds the 64-sample lead
for the position after the drift correction (secondary step specification, Burst prediction and capture), where
releases 1.1 to 1.5 test it before the correction ([capture record](runs/capture153.rst)); the change is in
`eco/rtl15.patch`, and the test `drift_lead` fails on the earlier RTL and passes on the mended one. Its top's core
ring has TopMetal2 segments 13 um wide and 5.0 um apart instead of 14 um and 3.0 um, so that the top meets the kit's
recommended rule TM2.bR ([ring record](runs/ring153.rst)). The top was laid out again from its synthesis with both
(run t153-route-13, commit cef6dba), with no ECO. The partition's netlist and GDS are release 1.5's. The column of
the table gives the figures of this build. Both levels' whole sign-off passes (runs signoff-partition153-7 on
commit 0ae7bba, SIGNOFF PASS, 30 checks, and signoff-top153-7 on commit 19e63ba, the same design, SIGNOFF PASS, 32
checks, 5 of 5 faults caught), and so do the own checks with the check of TM2.bR (run own-checks-153-6), release
1.3's locked bench at 6.510 ns and 36 cycles a sample on both levels' RTL and netlists (runs locked-p153-5 and
locked-t153-5), the APB crossing checker with its self-test (run crossing-153-4), the March gate's enable check (run
clock-gate-153-5) and the checksums of the GDS of releases 1.1 to 1.4 in the build (run release-gds15-5). The
hand-off of this build is handoff-153-4. No release run was made of it, and it is not tagged.

Release 1.5, the 153.6 MHz grade with the mended RTL, is tagged `v1.5` at commit 0a30725 and signed off, with its
figures from the working build on commit 6c35bdf (runs signoff-partition153-5 and signoff-top153-5, own-checks-153-4,
locked-p153-3 and locked-t153-3). The release run release-7, `make signoff SIGNOFF_ARGS=--release THREADS=8` from a
clean clone of 0a30725 with an empty build folder, passed in 3 h 30 min 1 s: SIGNOFF PASS for the partition (31
checks) and the top (33 checks), each with its record compared, with every own check, the locked bench, the crossing
checker, the clock gate check and the older releases' GDS checksums passing, GDS files equal to the working build's
by sha256, and its hand-off equal to the working build's (handoff-153-2) in every view ([release record](runs/release.rst)).
Its top GDS breaks TM2.bR at two places (run wide-space-1), which sign-off does not show, and its burst prediction
tests the lead before the drift correction (Open or weak). The fine timing and the final layout are in the [fine
timing record](runs/fine153.rst), the first layout of the mended RTL in the [mended RTL's record](runs/mend153.rst),
the unmended grade's closure in the [grade's record](runs/grade153.rst), and the bench in [Bench runs of the corrected
RTL](eco/bench_runs16.rst).

Release 1.4 (tag `v1.4`, commit 294472d) is signed off at its tag, with its figures from commit 772016c unless a row
names another. Its release run release-6 passed from a clean clone in 1 h 43 min 40 s with GDS files equal to the working
build's by sha256. The pending list is empty. The [release notes](doc/release.rst) hold the history of releases 1.0 to 1.5, the
hand-off views, the modes and the known limitations.

The grade's layouts use no earlier ECO: the metal ECOs of releases 1.2 and 1.3 (`flow/livorno_cs_eco`,
`flow/livorno_cs_eco13`) stay in the tree for their releases, outside CI, and run at their tags `v1.2` (commit
ed8887e) and `v1.3` (commit 91036df), or from this checkout by `make eco-gds` and `make eco13-gds`, which `make
check-release-gds15` runs for the checksums.

Open or weak:

* The top's GDS of every release from 1.1 to 1.5 breaks the kit's recommended rule TM2.bR (5.0 um of space beside a
  TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um) at two places, named
  `livorno_cs153:drc:rule/TM2.bR` in release 1.5: the core ring's two 14 um TopMetal2 segments lie 3.0 um apart
  along the south and the north edge, gaps centred at (1229.28, 19.30) and (1229.28, 3276.86) um (runs wide-space-1
  on release 1.5's GDS and wide-space-rel-1 on those of 1.1 to 1.4). The grade's top in this checkout has them
  13 um wide and 5.0 um apart and passes (runs wide-space-2 and own-checks-153-6), but no release carries that
  layout yet, and the 138.24 MHz grade keeps its ring.
* Sign-off does not show that rule, and the kit's deck reports no marker for it on release 1.5's GDS (run
  kit-drc-rec-1): it measures from the layer to a copy of the layer's own wide parts, which shields the gap between
  two wide lines. The own check `make check-wide-space` measures without that shield, for TopMetal2 only. The kit
  codes its rules of space beside a wide line on Metal1 to Metal5 in the same way. A one-off run of the own check's
  script with those rules found no gap on the grade's top of run t153-route-12 (run probe-wide-metal-1); it was not
  run again on t153-route-13, and no standing check holds them.
* From an empty build folder, `make t153-gds` alone stops in the partition's synthesis: the top's synthesis exports
  the partition's views as target-specific variables, which make passes on to that prerequisite, and those views do
  not exist yet (run t153-rebuild-1). `make p153-views` first, or `make signoff`, builds it.
* Release 1.4, the 138.24 MHz grade, keeps the five faults. The mended RTL is laid out only at 6.510 ns, and a chip
  at 138.24 MHz takes the 153.6 MHz grade instead (integration notes, Speed grades). Release 1.4's sign-off passes
  from its tag, and not from this checkout, whose cases hold the mended arithmetic.
* The APB crossing checker reads the register block from inside the design, so it runs only in its own target
  (`make check-crossing-153`, also in CI), not in sign-off's bench or on a netlist. A zero-delay simulation cannot
  show the mixed bits that the fault left, so the check is the held-fields rule, not the mix itself.
* Fine timing reads a cell alone within 2/16 of a sample, and offsets below 0.124 of a sample read 0. Between
  samples, with other cells of a site present, the reading has no such bound: the other cells raise the two
  neighbours of a peak unequally, and a cell weaker than the others of its site can read more than a quarter of a
  sample off (run ft-study-4). The same holds of the list's fraction in CAND_i. An estimate from pass 1's complex
  correlations was not tried.
* The frequency of a report has no bound either with other cells of a site present: they bias pass 1's residual by
  an amount fixed by the channel. In the model's random scenes a cell alone read within 350 Hz, while 16 of 484
  reports of a site's cells read more than 1 kHz off (the worst 1.64 kHz), and tracking such a cell settled up to
  1.8 kHz off (run freq-study-1, interface specification, Reports and Frequency control word). No scene was run on
  the RTL.
* The top's mutant figure sits at the bar (26 of 30, runs signoff-top153-5 to signoff-top153-7), and release 1.3's locked bench, which
  counts in it, catches no mutant more than the grade's bench. Read against the RTL, three of the five survivors
  cannot change a port (the MBIST controller's run counter, the candidate list's insertion compare, and the case
  match of `S_P1B_READ` in the logic of `frac`), and two change nothing that a test of the specification can see
  (the testbench document, Mutants that no port shows). These readings are arguments, not proofs. One of the two is
  a real gap: with bit 1 of the March engine's drain count inverted, the top engine stores its fail bits before the
  compares of its last two reads. No bench run makes an SRAM fail, and the MBIST check's self-test holds one output
  bit of one SRAM for the whole run, which earlier reads catch, so those two compares are not checked (run
  bench16-mutants-engine-1, in a unit testbench).
* Releases 1.1 to 1.5 as tagged test the burst prediction's 64-sample lead before the drift correction. A candidate
  at hypothesis 3 or 4 whose correction exceeds the spare lead is captured less than 64 samples after the take, and
  after a tracking job the step then reads ring words not written since the previous capture, so that report's
  frequency, quality or fraction is wrong; a correction more than 456 samples over the lead delays the capture by
  2^24 samples ([capture record](runs/capture153.rst)). This checkout's grade holds the lead for the corrected position.
  Its test, `drift_lead`, fails the earlier rule by the burst it captures at a 1 MHz carrier with unstretched
  bursts. No run takes such a candidate right after a tracking job, where old words would be read, since the model
  does not sequence the two kinds of job together.
* `sharing` compares only its first copy with the model, which does not share bursts, and `cotimed` shows the fault
  only with its case seed 299. The run that holds `sharing` takes 59 s to 83 s of CPU against sign-off's 40 s note
  (runs bench16-corrected-2 and bench16-mutants-1).
* The own checks' TAP run, whose log the hand-off carries as `reports/tap.log`, warns that it cannot open the lanes
  case's fine timing table from its folder. The TAP test reads no such table, and the run passes (release-7, own-checks-153-5, own-checks-153-6).
* The stricter antenna deck's worst gate is 199.5 on the top, 0.5 under the 200 that release 1.4 set as its bar
  (own-checks-153-4 to own-checks-153-6).
* The plan took the secondary step as 25,200 cycles (630 samples at 40 cycles a sample). The RTL takes its next job
  29,961 cycles after the freezing sample (run bench15-probe-1), 749 samples at 40, and the model and the grade's
  cases use that ([bench record](eco/bench_runs15.rst)). `multicell_40` has about 41 samples of margin either way.
* The partition's hold margin fell from +0.081 to +0.068 ns and its setup margin from +0.821 to +0.732 ns in release
  1.4's layout (runs signoff-partition-7 and signoff-partition14-2). Both stay above the release's bars. Its clock
  arrives 0.07 ns earlier than 1.1's at the slow corner (1.511 against 1.578 ns).
* The LEF differs from 1.1's in the pins' antenna figures, which describe the new wiring inside the partition
  (`make p14-lef-diff`, run p14-lef-diff-1). Shapes, layers, order and obstructions are equal.
* The partition's mutant survivors are release 1.1's: a clock gate forced open (it changes only power) and two
  registers without their reset, and of the control logic three in the history's batch grid and overrun flag.
* The enables on registers that change once a sample (about 1.5 mW, estimated from the power breakdown of run
  signoff-partition-7 in the [power record](runs/power14.rst)) were not taken, since the aim was met.
* The first gate of the March engine failed the top's gate-level simulation (run signoff-top14-1). The cause is the
  random start state, not the loop through the gate (record [K1](runs/k1_mbist_gate.rst)): a partition whose reset
  synchronizer starts at 0 never sees a falling core reset, so its RTL registers reset only at clock edges, and with
  the gate closed the engine keeps its start values. From other start values (Verilator seeds 4, 42 and 48, run
  probe-k1-16) it fails the same way, while sign-off's own starts pass. Silicon does not see it, since the flops'
  reset is a level. The gate is not changed.
* The limitations of releases 1.3, 1.2 and 1.1 stand, the area aim among them. They are listed in the release notes,
  section Known limitations.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, OpenROAD and
the machine's `signoff` command, which is the project's sign-off. A level is signed off only when `signoff` ends in
SIGNOFF PASS. The programs behind synthesis, the router, the simulator and the equivalence checker are listed
with their versions and steps in [Team tools](tools/README.rst).

CI runs `make ci` on every landing (`.ci/run`). It runs sign-off's lock, design, bench, coverage and mutant checks
on the newest RTL at each level in the 153.6 MHz grade's configurations, with the grade's bench at 40 cycles a
sample and, in the top's coverage and mutant checks, release 1.3's locked bench at 6.510 ns. It takes the grade's
partition through placement, which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, proves the
placed netlist equal to the RTL, runs `signoff run --early` on it, and holds it to its floorplan and scan targets.
It routes the grade's partition for its views and runs `signoff run --early` on the grade's synthesized top
(`make t153-early`), so a change to the top's constraints or supply taps is checked on landing.

`make signoff` builds and signs off the 153.6 MHz grade as this checkout holds it, release 1.5 with the lead
mended and the ring spaced (`SIGNOFF_ARGS=--release` for the release bars; the tag `v1.5` builds release 1.5 itself): the grade's
partition and top (`make p153-gds`, `p153-views`, `t153-gds`), their sign-off, the own checks
(`make own-checks-153`), release 1.3's locked bench as the bench of both levels (`make locked-bench-153`), the APB crossing checker (`make check-crossing-153`), the clock gate's enable check
(`make check-clock-gate-153`), and the GDS of releases 1.1 to 1.4 rebuilt against their released checksums
(`make check-release-gds15`, so the older releases are checked by checksum, not signed off again). `make
handoff-153 HANDOFF_RUN=NAME` writes the grade's hand-off to `build/handoff153`. `make signoff-14` is release 1.4's
sign-off as it was released, which passes from the tag `v1.4`. From this checkout its bench compares release 1.4's
RTL with the cases' expected results of the mended arithmetic, so it cannot pass here.

`make signoff-14` rebuilds release 1.1's partition, whose pin placement the 1.4 partition takes, and the tops of
releases 1.1 to 1.3, then the 1.4 partition (`make p14-gds`, with `p14-synth`, `p14-place`, `p14-route` and `p14-views`) and release 1.3's top merged
with it (`make rel14-gds`). It signs off both levels and runs the own checks (`make own-checks-rel14`), the proofs of
the partition's changes (`make check-formal-rel14`) and the checksums of the rebuilt GDS of releases 1.1 to 1.3
(`make check-release-gds14`). `make handoff-rel14 HANDOFF_RUN=NAME` writes the hand-off to `build/handoff`. Layouts
repeat exactly only at a fixed thread count, and `THREADS` defaults to 8, at which the signed-off layouts were built.
The older releases build from their tags (`v1.0` to `v1.4`) and from this checkout by the targets in the release
notes.
