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
