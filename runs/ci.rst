CI dry runs
===========

A copy of ``.ci/run`` was run in a fresh clone with an empty HOME before landing (commit 922b9dc). The bench at both
levels passed, but the partition's placement stopped at the first stage after the grid::

    make[1]: *** No rule to make target '.../2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.

CI runs ``make -k -j 3`` so that the two mutant runs and the placement go side by side, and the inner flow inherited
the job server. The flow writes some files as side effects of a stage, so under a parallel make a later stage can
look for them before they exist. The flow is now always run with ``-j1`` (commit 8316e43).

The second dry run (commit 8316e43) passed in 26 min 44 s: lock, design and bench at both levels, the mutant runs
(open, as the pending list says), the partition's placement with its checks, the equivalence proof, early sign-off at
both levels and the floorplan check with its self-test.

The pipelining of the top for timing moved the mutant draw, which comes from each expression's text. The third dry
run (commit 0d316d4) caught only 25 of 30 at the top, and a run on ee58ec6 24 of 30: the new survivors were an
uncleared match accumulator, a stuck low bit of the FFT's sum and an inverted copy-ready flag. A search with every
SSS blanked (all scores must be exactly 0) and a status check while the copy waits catch them. The fourth dry run
(commit 1924743) passed in 18 min 50 s:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all modules
     - Mutants, control logic
   * - cs_antenna
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
   * - livorno_cs
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)

The survivors that remain show nothing at the ports in any test we could write: the MBIST run limit's bit 10 (every
engine ends long before the limit), the candidate list's bypass compare (two adjacent positions of one sequence are
never both listed), the top engine's drain count (the partitions' engines end later) and a ring write enable stuck
high (it rewrites the held sample at its own address).

The sixth dry run (commit 13de05d), the first with sign-off's coverage check at both levels, passed in 18 min 51 s.
Coverage was 99.5% of lines and 98.3% of branches at the partition and 98.6% and 97.3% at the top, and the mutant
figures were those of the fifth.

The seventh dry run (commit 1523e26, with the testbench's two new checks) passed in 19 min 15 s.

The eighth dry run (commit 629b013, the release commit tagged ``v1.0``, with the five faults, the bench changes and
the new outline) passed in 19 min 51 s.

The ninth dry run (commit 932dfaa, the release records on top of ``v1.0``) passed in 19 min 17 s.

The tenth dry run (commit f9182ec, the release commit tagged ``v1.1``, with the new RTL of the secondary step and
the smaller top) passed in 26 min 36 s, for its first 20 min beside the end of the release run release-2. The
mutant and coverage figures at both levels were those of signoff-partition-6 and signoff-top-6.

The eleventh dry run (commit ed8887e, the release commit of 1.2) passed in 39 min 32 s, beside the release run
release-3. It adds the ECO's bench, coverage and mutant checks on the patched RTL and bench (``make bench`` reaches
them through ``make eco-src``, which needs ``patch``, now in the CI's package list). The ECO's bench of 18 items took
84 s of runs and its mutant check 2,362 s; the mutant survivors were those of signoff-eco-1.

The twelfth dry run (commit 10e46f3, the first commit tagged ``v1.3``) passed in 72 min 32 s (4,352 s), on 7 of the
15 cores beside the release run release-4. It adds release 1.3's bench, coverage and mutant checks on the patched RTL
and bench through ``make eco13-src``; that mutant check took 2,582 s, and its survivors were those of
signoff-eco13-1. Commit 91036df, the release commit, changes only the prerequisites of ``make signoff``, ``make
signoff-all`` and ``make own-checks-eco13``, none of which CI runs, so no dry run was made on it.

From release 1.4 CI runs the bench, coverage and mutant checks of the newest RTL at each level only (``make
bench-newest``: the new partition, and release 1.3's top with it), takes the new partition through placement with
its equivalence proof, early sign-off and floorplan check, and runs the top's early sign-off with the new views. The
older releases' figures stand as their runs recorded them. The thirteenth dry run (commit 772016c) passed in 34 min
22 s (2,062 s) at ``THREADS=5``, beside the partition's sign-off run signoff-partition14-2 at 11 jobs, against 72 min
32 s for ci-12. The mutant survivors were those of signoff-partition14-2 and signoff-eco13-1.

The fourteenth dry run (commit 67bad4e, after the release run's record) passed in 28 min 12 s (1,692 s) at
``THREADS=5`` with nothing else running. A first attempt on the same commit, started with an emptied environment
as well as an empty HOME, stopped at synthesis because the flow's home folder is read from the machine's environment
(``FLOW_HOME``); CI keeps that environment, so the attempt counts as no run of CI. The build still depends on that
variable from outside.

The fifteenth dry run (commit 0205aa8, the grade's fine timing from the difference of the neighbours, with release
1.3's locked bench back in the top's coverage and mutant checks) passed in 51 min 30 s (3,090 s) at ``THREADS=5``
with nothing else running. The top's mutant check took 3,084 s of it and the partition's 2,119 s.

The sixteenth dry run (commit 0a30725, the release commit of 1.5 with the fine timing accuracy stated again) passed
in 65 min 52 s (3,952 s) at ``THREADS=5``, beside the release run release-7 at eight threads and a bench run of four
processes, so about 16 processes shared the 15 cores. The top's mutant check took 3,946 s of it and the partition's
2,966 s.

The seventeenth dry run (commit 4b1c2c6, the grade's top with its TopMetal2 ring segments spaced for the kit's rule
TM2.bR and the record of it) passed in 61 min 46 s (3,706 s) at ``THREADS=5`` with nothing else running, in a clean
clone with an empty HOME and an environment holding only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TERM``. The top's mutant check took 3,701 s of it and the partition's 2,508 s.

The eighteenth dry run (commit 19e63ba, the burst prediction's lead held for the corrected position, the test
``drift_lead`` in the grade's twelfth run, and the frequency study) passed in 69 min 59 s (4,199 s) at
``THREADS=5``, in the same clean clone setting as ci-17, beside the top's sign-off run signoff-top153-7 at 8 jobs. The
top's mutant check took 4,190 s of it and the partition's 3,308 s.
