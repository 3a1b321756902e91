The burst prediction's lead and the drift correction in the 153.6 MHz grade
===========================================================================

When the secondary step takes a candidate, it finds the first burst ``pos + E`` at least 64 samples after the count
at the take and then corrects it for the sample clock's drift. For hypotheses 3 and 4 the correction moves the
position earlier, and the read-back unit tested the lead before that correction (``S_PREDICT`` on ``pos + E -
now``, then the division, ``S_POSITION`` and ``S_ARM``). A correction larger than the spare lead therefore put the
captured position ``Q`` less than 64 samples after the take, against the secondary step specification (Burst
prediction and capture), which has the rings hold ``Q - 55`` to ``Q + 456``. Releases 1.1 to 1.5 and the model had
the same order.

A ring frozen by a capture writes nothing until its release. After a tracking job the release comes a few cycles
before the result, and the next job is taken 3 cycles after the result, so any ``Q - 4`` before the take reads words
that still hold samples from 512 earlier. After an identification the rings are released 21,659 cycles after they
froze and the next job is taken 29,961 cycles after the freeze, so the words of the last 207 samples before the take
(at 40 cycles a sample) are written again, and the step reads old words only when ``Q - 4`` lies further back. When
the correction exceeds the lead by more than 456 samples, ``cap_count`` is already past at the arm, and the rings
freeze only when the 24-bit count comes round. Such corrections need ``E |h|`` large against the carrier: at 463 MHz
and hypothesis 4 the correction is 86 samples for ``E`` = 2,000,000.

The mend
--------

Commit cef6dba changes the grade's patch of mends (``eco/rtl15.patch``). ``S_POSITION`` also registers whether
``Q - now`` is below 64 for hypotheses 3 and 4 (``lead_short``, from the registered lead less the quotient), and
``S_ARM`` then steps ``E`` by one burst period and divides again instead of arming. Each step moves ``Q`` on by the
period less at most ``T / 50 + 1``, so the loop ends. Hypotheses 0 to 2, tracking jobs and jobs whose lead holds
arm in the same cycle as before. ``model/secondary.py`` (``predict``) has the same rule, and the secondary step
specification states it.

All cases at both rates were written again with the mended model: every ``case.hex`` and ``samples.hex`` equals the
committed one but for the header line, which names the command.

The test
--------

Commit 0ae7bba adds the case ``drift_lead`` and its test, which runs in the grade's twelfth run
(``test=track_off_wait+track_mbist_job+drift_lead``). The clock drifts at a 1 MHz carrier, so the +20 kHz cell's
bursts come 41 samples early in every period, and each burst is placed by the drifting clock but drawn at the
nominal rate. At 40 cycles a sample that cell, the copy's second entry (pos 781, hypothesis 4), is taken at count
4,772:

================ ======= ====== ================ ====== ======== ============
Rule             E       corr   pos + E - now    Q      Q - now  cap_count
================ ======= ====== ================ ====== ======== ============
Before the mend  4,096   82     105              4,795  23       5,251
Mended           6,144   123    2,153            6,802  2,030    7,258
================ ======= ====== ================ ====== ======== ============

The two rules differ for any take from count 4,732 to 4,813, so the case keeps about 40 samples of margin either
way. At 36 cycles a sample both rules take ``E`` = 6,144. Before the mend, ``Q - 4`` lies 19 samples after the take,
so the RTL reads written words of the early burst and reports it correctly. The test fails it because that burst
lies inside the lead and the model's report is of the next one (run drift-lead-before-1, the case and test of
commit 0ae7bba with ``cs_readback.sv`` as it was before commit cef6dba):

.. code-block:: text

   ERROR at 2425.910 us: LIST_DROP_COUNT 1, expected 2
   ERROR at 2426.330 us: report 1 is 6b10012bb0a70216, model 6b1001a920a6fa96
   report 1: pci 689 pos 4795 frac 1 freq 19972 quality 22
   BENCH FAIL

With the mended RTL it passes, with reports ``pci 417 pos 3568 frac 8 freq -9689`` and ``pci 689 pos 6802 frac 1
freq 19957``, the drifted bursts lying at 3,568.48 and 6,802.12 (run drift-lead-mended-1, the same with the mended
RTL). The test took 13 s on its
own. Sign-off's design and bench checks then passed all 18 runs of the top's configuration (run bench-probe-t153-1).

No run takes such a candidate right after a tracking job, where old ring words would be read: the model does not
sequence tracking and identification jobs together, so no expected report exists for it.

The layout
----------

The top was laid out again from its synthesis on commit cef6dba (``make t153-gds``, 8 threads, run t153-route-13).
The partition's synthesized netlist and layout did not change, and its GDS equals the one signed off before by
sha256 (a44aa72439989935...). The top is synthesized to 46,007 cells (45,626 before). The router's summary gives
slow setup +0.388 ns and fast hold +0.098 ns, 0 violations after detailed routing, and global routing ended with one
gcell edge 1 track over its adjusted capacity, with free tracks. The top GDS is 6551f8881d610f13.... No ECO was
used.

Sign-off and checks
-------------------

The partition's whole sign-off ran on commit 0ae7bba and the top's on commit 19e63ba, whose design files are the
same, both with ``--record``, one after the other at 10 and 8 jobs. The record's figures of the top moved by less
than 2% (synthesized cells 45,626 to 46,000, power 134.9 to 135.3 mW), and ``runs/signoff.csv`` holds the new ones.

.. code-block:: text

   signoff-partition153-7
   PASS  bench        15 of 15 items passed, 654 s
   PASS  gatesim      24 of 24 items passed, 2754 s
   PASS  mutants      2 of 2 items passed, 3434 s
   SIGNOFF PASS cs_antenna153: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff-top153-7
   PASS  gatesim      24 of 24 items passed, 4143 s
   PASS  mutants      2 of 2 items passed, 6324 s
   PASS  faults       5 of 5 items passed, 661 s
   SIGNOFF PASS livorno_cs153: 32 passed; not applicable: rebuilt, record

============================== ================================== ==================================
Figure                         Top before (signoff-top153-6)      Top now (signoff-top153-7)
============================== ================================== ==================================
Setup, slow, every mode        +0.276 ns                          +0.282 ns
Hold, fast, every mode         +0.082 ns                          +0.092 ns
Logic cells, synthesized cells 43,668, 45,626                     44,096, 46,000
Power at the workload          134.9 mW                           135.3 mW
Static drop VDD / VSS          0.628% / 0.491%                    0.629% / 0.487%
Coverage lines / branches      98.7% / 97.4%                      98.8% / 97.5%
Mutants all / control          26 of 30 / 19 of 20                26 of 30 / 19 of 20
============================== ================================== ==================================

The partition's figures are those of signoff-partition153-6. The top's five mutant survivors are the same as before,
among them ``write_valid`` stuck at 1 in antenna 2's ring, which the mended rule now keeps from every word the step
reads (testbench document, Mutants that no port shows).

The own checks pass (run own-checks-153-6, 27 min): drop of both levels at 1.25 times the workload VDD 0.832% and VSS
0.659%, the east VDD tap at 33.8% of its DC limit (86.4 mA), flat timing setup +0.275 ns (func) and +0.300 ns
(shift) with +0.098 ns of hold, utilization 52.16%, channels 29.76 um, antenna worst 199.5, TM2.bR 0 gaps, and both
equivalence proofs EQUIVALENT. A run of the same target before the top's sign-off stopped at the grid check, whose
current files were still those of the previous layout. Release 1.3's locked bench passed at both levels on the RTL
and both netlists (runs locked-p153-5 and locked-t153-5), as did the crossing checker with its self-test
(crossing-153-4), the clock gate check (clock-gate-153-5) and the older releases' GDS checksums (release-gds15-5).
The hand-off is handoff-153-4. The eighteenth CI dry run passed on commit 19e63ba (run ci-18).

What was not checked
--------------------

No release run was made of this layout. The scene with a tracking job before the take was not simulated, and the
faulty rule's wait of 2^24 samples was not run.
