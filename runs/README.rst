Runs
====

Each row is one run of the flow or of sign-off, on the commit given. WNS and TNS are setup figures at the slow corner,
hold is the worst hold slack at the fast corner, area is the standard-cell area without fill. A record of each run that
decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 398cb48
     - both
     - synthesis
     - -0.39 (partition, report)
     - n/a
     - n/a
     - n/a
     - n/a
     - 380,000 and 680,000
     - first_synthesis.rst
   * - place-1
     - d35ad00
     - partition
     - detailed placement
     - -0.367
     - -0.697
     - -0.396 (not repaired yet)
     - n/a
     - n/a
     - 512,577
     - partition_placement.rst
   * - place-2
     - 617a40f
     - partition
     - detailed placement
     - +0.504
     - 0
     - -0.428 (not repaired yet)
     - n/a
     - n/a
     - 527,103 (synthesis)
     - partition_placement.rst
   * - top-place-1
     - f0ee46e
     - top
     - detailed placement
     - -1.255
     - -82.4
     - -0.340
     - n/a
     - n/a
     - 820,000 (synthesis)
     - top_placement.rst
   * - ci-1
     - 922b9dc
     - both
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - top-place-2
     - 86a2bb5
     - top
     - detailed placement
     - -0.799
     - -8.662
     - -0.393
     - n/a
     - n/a
     - 847,097 (synthesis)
     - top_placement.rst
   * - ci-2
     - 8316e43
     - both
     - CI, passed in 26 min 44 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - top-place-3
     - 9033b79
     - top
     - detailed placement
     - -0.403
     - -7.55
     - not read
     - n/a
     - n/a
     - not read
     - top_placement.rst
   * - top-place-4
     - 0d316d4
     - top
     - detailed placement
     - -0.527
     - -3.387
     - not read
     - n/a
     - n/a
     - not read
     - top_placement.rst
   * - top-place-5
     - 72e46a7
     - top
     - detailed placement
     - +0.072
     - 0
     - -0.391 (ideal clocks)
     - n/a
     - n/a
     - 899,398 (synthesis)
     - top_placement.rst
   * - route-1
     - 4d8f909
     - partition
     - GDS
     - +0.776 (flow), +0.749 (sign-off)
     - 0
     - +0.061 (flow), +0.040 (sign-off)
     - 0
     - 0
     - 566,017
     - signoff_cs_antenna.rst
   * - signoff-partition-1
     - 617a40f
     - partition
     - whole sign-off, FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - signoff_cs_antenna.rst
   * - signoff-partition-3
     - 23187d1
     - partition
     - whole sign-off, PASS
     - +0.749
     - 0
     - +0.040
     - 0
     - 0
     - 566,017
     - signoff_cs_antenna.rst
   * - ci-3
     - 0d316d4
     - both
     - CI, failed (top mutants 25 of 30)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - ci-4
     - 1924743
     - both
     - CI, passed in 18 min 50 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - route-top-1
     - 8cfc570
     - top
     - GDS, whole sign-off FAIL
     - +0.743 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 1 track
     - 0
     - 899,398 (synthesis)
     - route_top.rst
   * - ci-5
     - c150a96
     - both
     - CI, passed in 18 min 34 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - route-2
     - 68e190d
     - partition
     - GDS, flow figures
     - +0.783 (flow)
     - 0
     - +0.068 (flow)
     - 0
     - 0
     - 566,341
     - second_pass.rst
   * - signoff-partition-4
     - 68e190d
     - partition
     - whole sign-off, PASS
     - +0.764
     - 0
     - +0.052
     - 0
     - 0
     - 566,341
     - second_pass.rst
   * - route-top-2
     - 68e190d
     - top
     - GDS, flow figures
     - +0.762 (flow)
     - 0
     - +0.043 (flow)
     - 2 edges over the reduced capacity
     - 0
     - 945,930
     - second_pass.rst
   * - signoff-top-2
     - 743a62c
     - top
     - whole sign-off, PASS
     - +0.694
     - 0
     - +0.005
     - 0
     - 0
     - 945,930
     - second_pass.rst
   * - hold-trial-1
     - 68e190d
     - top
     - global route to sign-off slack, not taken
     - +0.397
     - 0
     - +0.019
     - 2 edges over the reduced capacity
     - 0
     - n/a
     - second_pass.rst
   * - own-checks-1
     - 8113d19
     - both
     - own checks, PASS
     - +0.762 (flat)
     - 0
     - +0.041 (flat)
     - n/a
     - n/a
     - n/a
     - second_pass.rst
   * - ci-6
     - 13de05d
     - both
     - CI with coverage, passed in 18 min 51 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - bench-3
     - 628edbc
     - both
     - bench, coverage and mutants, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - second_pass.rst
   * - ci-7
     - 1523e26
     - both
     - CI with coverage, passed in 19 min 15 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - route-3
     - 1898169 + trial
     - partition
     - GDS, factor 1.091
     - +0.814 (flow)
     - 0.000
     - +0.084 (flow)
     - 0
     - 0
     - 571,873
     - closure.rst
   * - route-4
     - 1898169 + trial
     - partition
     - GDS, factor 1.102
     - +0.777 (flow)
     - 0.000
     - +0.078 (flow)
     - 0
     - 0
     - 567,786
     - closure.rst
   * - route-5
     - 1898169 + trial
     - partition
     - GDS, factor 1.098
     - +0.853 (flow)
     - 0.000
     - +0.084 (flow)
     - 0
     - 0
     - 564,933
     - closure.rst
   * - route-6
     - 872a96e
     - partition
     - GDS, 51.80%
     - +0.840 (flow)
     - 0.000
     - +0.085 (flow)
     - 0
     - 0
     - 566,985
     - closure.rst
   * - signoff-partition-5
     - ffe0b91
     - partition
     - whole sign-off, PASS (29)
     - +0.821
     - 0.000
     - +0.081
     - 0
     - 0
     - 566,985
     - closure.rst
   * - route-top-3
     - 8830873
     - top
     - GDS, 2,458.56 x 3,322.62 um
     - +0.620 (flow)
     - 0.000
     - +0.099 (flow)
     - 0
     - 0
     - n/a
     - closure.rst
   * - signoff-top-3
     - 6f3c0d6
     - top
     - whole sign-off, PASS (31)
     - +0.557
     - 0.000
     - +0.077
     - 0
     - 0
     - n/a
     - closure.rst
   * - route-top-4
     - e856a02
     - top
     - GDS, SRAM clocks one level earlier
     - +0.763 (flow)
     - 0.000
     - +0.098 (flow)
     - 1 gcell at global route
     - 0
     - 954,620
     - closure.rst
   * - signoff-top-4
     - e856a02
     - top
     - whole sign-off, PASS (31)
     - +0.680
     - 0.000
     - +0.089
     - 0
     - 0
     - 954,620
     - closure.rst
   * - faults-1
     - 6f3c0d6 (patches before commit)
     - top
     - --only faults, 5 of 5 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure.rst
   * - own-checks-2
     - 59c4619
     - both
     - own checks and self-tests, PASS
     - +0.763 (flat)
     - 0.000
     - +0.085 (flat)
     - n/a
     - n/a
     - n/a
     - closure.rst
   * - handoff-1
     - 59c4619
     - both
     - make handoff, 20 files and manifest
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - release-1
     - 629b013 (v1.0)
     - both
     - make signoff --release from a clean clone, PASS at both levels, 57 min 27 s
     - +0.680 (top), +0.821 (partition)
     - 0.000
     - +0.089 (top), +0.081 (partition)
     - 0
     - 0
     - 954,620 and 566,985
     - release.rst
   * - ci-8
     - 629b013
     - both
     - CI, passed in 19 min 51 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - ci-9
     - 932dfaa
     - both
     - CI, passed in 19 min 17 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - bench-4
     - ac618e3 (bench before commit)
     - top
     - --only bench after the TAP run starts MBIST, 15 of 15 items PASS in 32 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure.rst
   * - antenna-strict-1
     - 6f3c0d6
     - top
     - stricter antenna deck on the GDS of signoff-top-3, worst 199.9, none at 200
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure.rst
   * - ports-1
     - 629b013
     - top
     - make compare-ports on the views of handoff-1, 18 group checks PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ../doc/ports_timing.rst
   * - step-cells-1
     - 647cc03 (RTL of v1.0)
     - top units
     - each unit of the step and the candidate list synthesized by itself (make step-cells), step 26,957 logic cells, top 44,490
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - area_recovery.rst
   * - step-cells-2
     - 647cc03 (RTL of ff07784)
     - top units
     - the same on the new RTL, step 25,307 logic cells, top 42,868
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - area_recovery.rst
   * - step-timing-1
     - 0e19128
     - top
     - make step-timing: candidate 29,952 cycles, tracking 5,876; stalls of 4,000 cycles and more fail multicell and workload, 1,500 fails the workload run's busy probe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - area_recovery.rst
   * - route-top-5
     - 0e19128 (rebuilt at 647cc03)
     - top
     - GDS of the smaller top, 3,296.16 um high; both builds' GDS sha256 8b73d9bd
     - +0.922 (flow)
     - 0.000
     - +0.101 (flow)
     - 0
     - 0
     - 916,624
     - area_recovery.rst
   * - signoff-partition-6
     - 647cc03
     - partition
     - whole sign-off, PASS (29), --record, every figure equal to signoff-partition-5
     - +0.821
     - 0.000
     - +0.081
     - 0
     - 0
     - 566,985
     - area_recovery.rst
   * - signoff-top-5
     - 647cc03
     - top
     - whole sign-off on route-top-5, PASS (31), --record (superseded): shift-mode setup +0.205 on fwd_rst_n, under 1.0's +0.680
     - +0.205
     - 0.000
     - +0.089
     - 0
     - 0
     - 916,624
     - area_recovery.rst
   * - rebuild-v1.0
     - 629b013 (v1.0)
     - top
     - v1.0's top synthesized and laid out again in a worktree; --only slack +0.680 and +0.089 ns, equal to signoff-top-4; flat timing func +0.763, shift +0.240 ns
     - +0.680
     - 0.000
     - +0.089
     - 0
     - 0
     - 954,621
     - area_recovery.rst
   * - route-top-6
     - 54d3048
     - top
     - GDS with the forward domain's reset fenced with stage 1
     - +0.812 (flow)
     - 0.000
     - +0.103 (flow)
     - 0
     - 0
     - 909,642
     - area_recovery.rst
   * - slack-top-1
     - 54d3048
     - top
     - --only slack on route-top-6: shift-mode setup +1.326
     - +0.703
     - 0.000
     - +0.092
     - n/a
     - n/a
     - 909,642
     - area_recovery.rst
   * - signoff-top-6
     - 54d3048
     - top
     - whole sign-off, PASS (31), 5 of 5 faults caught, --record, 41 min at 10 jobs
     - +0.703
     - 0.000
     - +0.092
     - 0
     - 0
     - 909,642
     - area_recovery.rst
   * - own-checks-3
     - 54d3048
     - both
     - own checks and their self-tests on the layouts of signoff-partition-6 and signoff-top-6, all PASS, with the new equivalence proof of the top
     - +0.812 (flat func)
     - 0.000
     - +0.085 (flat)
     - n/a
     - n/a
     - n/a
     - area_recovery.rst
   * - handoff-2
     - eb77913 (documents uncommitted)
     - both
     - make handoff, 20 files and MANIFEST.txt; the partition's eight files equal release-1's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - area_recovery.rst
   * - ports-2
     - eb77913
     - top
     - make compare-ports on the views of handoff-2, 18 group checks PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ../doc/ports_timing.rst
   * - release-2
     - f9182ec (v1.1)
     - both
     - make signoff --release from a clean clone, PASS at both levels (30 and 32 checks, record compared), own checks PASS, 78 min 29 s; hand-off release-2 in the same clone
     - +0.703 (top), +0.821 (partition)
     - 0.000
     - +0.092 (top), +0.081 (partition)
     - 0
     - 0
     - 909,642 and 566,985
     - release.rst
   * - ci-10
     - f9182ec (v1.1)
     - both
     - CI, passed in 26 min 36 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - eco-bench-1
     - aa6a4e2
     - top (RTL)
     - the three runs for the end of tracking on release 1.1's RTL (all FAIL, failing lines in eco.rst) and on the patched RTL (all PASS), the nine released runs PASS on both
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco.rst
   * - rebuild-1.1
     - 1ae8d69 and later
     - top
     - release 1.1's top placed and routed again four times in the session (twice from synthesis), after changes of hashed files that change nothing the flow reads; the GDS written after two of them has sha256 945e9ffc..., equal to release-2
     - +0.703
     - 0.000
     - +0.092
     - 0
     - 0
     - 909,642
     - eco.rst
   * - eco-route-1a to 1f
     - 8d30db9 and earlier
     - top
     - ECO layouts on the way to closure, each judged by sign-off's --only slack; the table in eco.rst
     - -1.748 (flow) to +0.698
     - n/a
     - +0.070
     - 0
     - 0
     - n/a
     - eco.rst
   * - eco-route-2
     - aa6a4e2
     - top
     - make eco-gds: 157 points patched, 855 cells copied, 613 shield buffers, 483 cells removed, 432 spare cells, 2,232 nets routed again; rebuilt from an empty patch folder with the same GDS
     - +0.695
     - 0.000
     - +0.070
     - 0
     - 0
     - 923,455
     - eco.rst
   * - clean-eco-1
     - aa6a4e2
     - both
     - make eco-gds in a clean clone with an empty build folder, every level from synthesis, 5 min 9 s; ECO GDS sha256 fe0fea06..., equal to eco-route-2
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - eco.rst
   * - signoff-eco-1
     - aa6a4e2
     - top (ECO)
     - whole sign-off of the ECO with --record: SIGNOFF PASS, 32 checks, 5 of 5 faults, frozen 0 changes outside except, 43 min 42 s
     - +0.695
     - 0.000
     - +0.070
     - 0
     - 0
     - 923,455
     - eco.rst
   * - own-checks-eco-1
     - aa6a4e2
     - both
     - own checks on the ECO's netlists and layout: scan, reset values, MBIST and TAP, grid, utilization, channels, flat timing, taps, stricter antenna deck, full equivalence proof, frozen table
     - +0.777 (flat)
     - 0.000
     - +0.085 (flat)
     - n/a
     - n/a
     - n/a
     - eco.rst
   * - handoff-3
     - ed8887e
     - both
     - make handoff-eco in the working folder: 20 files; the partition's eight files and the top's LEF equal release-2's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - ci-11
     - ed8887e
     - both
     - CI, passed in 39 min 32 s beside release-3, with the ECO's bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - release-3
     - ed8887e (v1.2)
     - both
     - make signoff --release from a clean clone: SIGNOFF PASS for the partition (30), 1.1's top (32) and the ECO (33, record compared), own checks on both tops PASS, 2 h 38 min 56 s; hand-off release-3 equal to handoff-3
     - +0.695 (ECO), +0.703 (1.1), +0.821 (partition)
     - 0.000
     - +0.070 (ECO), +0.092 (1.1), +0.081 (partition)
     - 0
     - 0
     - 923,455, 909,642 and 566,985
     - release.rst
   * - eco13-route-1
     - d90e636
     - top
     - make eco13-gds eco13-src eco13-synth from an empty build folder, every level from synthesis with 1.1's and 1.2's tops on the way, 4 min 22 s at 8 threads; 6 spare cells connected, 12 nets routed again, 0 cells added, removed, moved or resized; ECO GDS sha256 8b4bda12...
     - +0.777 (flow)
     - 0.000
     - +0.098 (flow)
     - 0
     - 0
     - 923,455
     - eco13.rst
   * - rebuild-1.2-1
     - d90e636
     - top
     - make check-release-gds on the tops of eco13-route-1: the GDS of releases 1.1 and 1.2 equal release-3's by sha256 (945e9ffc..., fe0fea06...); the check's self-test refused a damaged checksum
     - +0.703 and +0.695
     - 0.000
     - +0.092 and +0.070
     - 0
     - 0
     - 909,642 and 923,455
     - eco13.rst
   * - eco13-bench-1
     - b919793
     - top (RTL)
     - the twelve runs of release 1.3 on 1.2's RTL (test=restart+restart_phases FAIL, 48 errors, failing lines in eco13.rst; the other eleven PASS) and on the patched RTL (all PASS); each test alone, the restart tests at 9 ns with another seed, and the new tests with the team's simulator, with the same verdicts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco13.rst
   * - signoff-partition-7
     - b919793
     - partition
     - whole sign-off of the released partition, PASS (30 checks, record compared), 25 min 47 s at 8 jobs
     - +0.821
     - 0.000
     - +0.081
     - 0
     - 0
     - 566,985
     - eco13.rst
   * - signoff-eco13-1
     - b919793 (touched-path report and documents uncommitted)
     - top (ECO 1.3)
     - whole sign-off of the metal-only ECO with --record: SIGNOFF PASS, 32 checks, 5 of 5 faults, frozen 0 changes outside except, goals 0 cells changed and 12 nets, 57 min 26 s at 8 jobs
     - +0.695
     - 0.000
     - +0.070
     - 0
     - 0
     - 923,455
     - eco13.rst
   * - own-checks-eco13-1
     - b919793 (as above)
     - both
     - own checks on the metal-only ECO's netlists and layout: scan, reset values, MBIST and TAP, grid, utilization, channels, flat timing, taps, stricter antenna deck, full equivalence proof; all PASS, 23 min 59 s at 4 threads
     - +0.777 (flat)
     - 0.000
     - +0.085 (flat)
     - n/a
     - n/a
     - n/a
     - eco13.rst
   * - handoff-4
     - 2b5d635 (documents uncommitted)
     - both
     - make handoff-eco13: 20 files; the partition's eight files and the top's LEF and SDC equal release-3's, the top's GDS is the ECO's (8b4bda12...)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco13.rst
   * - release-4
     - 10e46f3 (first v1.3)
     - both
     - make signoff --release from a clean clone: partition PASS (30); the ECO FAIL (gatesim, size, equiv, record), since make signoff did not build the ECO's synthesized netlist; stopped during the own checks; fixed in 91036df
     - +0.695 (ECO), +0.821 (partition)
     - 0.000
     - +0.070 (ECO), +0.081 (partition)
     - 0
     - 0
     - 923,455 and 566,985
     - release.rst
   * - ci-12
     - 10e46f3
     - both
     - CI, passed in 72 min 32 s on 7 cores beside release-4, with release 1.3's bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - release-5
     - 91036df (v1.3)
     - both
     - make signoff --release from a clean clone: SIGNOFF PASS for the partition (30) and the metal-only ECO (33, record compared), own checks on its top PASS, 1.1's and 1.2's GDS equal release-3's, 1 h 45 min 31 s; hand-off release-5 equal to handoff-4
     - +0.695 (ECO), +0.821 (partition)
     - 0.000
     - +0.070 (ECO), +0.081 (partition)
     - 0
     - 0
     - 923,455 and 566,985
     - release.rst
   * - p14-route-1
     - 0da0b7a (flow of 7593bd2, uncommitted)
     - partition
     - GDS; ring of sixteen entries in place, first attempt; 54% of the unchanged core
     - +0.768 (flow)
     - 0
     - +0.079 (flow)
     - 0
     - 0
     - 599,937
     - power14.rst
   * - p14-power-1
     - 0da0b7a (flow of 7593bd2, uncommitted)
     - partition
     - sign-off's power check alone on p14-route-1: 22.24 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - signoff-partition14-0
     - 7593bd2
     - partition
     - whole sign-off of p14-route-1, stopped after 16 checks had passed (frozen among them), since the layout was replaced
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - top14-slack-1
     - 7593bd2
     - top
     - frozen, slack and electrical with the views of p14-route-1: slack +0.695 / +0.070; FAIL frozen (start layout equal to the final one) and capacitance at u_antenna3/rb_data[7] 313.3 of 300 fF
     - +0.695
     - 0
     - +0.070
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - p14-route-2
     - e9e6632 (flow of 7593bd2)
     - partition
     - GDS; ring in four banks; 52.65% of the core, over the band
     - +0.717 (flow)
     - 0
     - +0.077 (flow)
     - 0
     - 0
     - 577,906
     - power14.rst
   * - p14-route-3
     - 931a490
     - partition
     - GDS; outputs sized for 0.2 pF, clock leaves buf_4; 52.40%
     - +0.741 (flow)
     - 0
     - +0.079 (flow)
     - 0
     - 0
     - 574,758
     - power14.rst
   * - p14-power-3
     - 931a490
     - partition
     - sign-off's power check alone on p14-route-3: 20.54 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - top14-slack-3
     - 931a490
     - top
     - slack and electrical with the views of p14-route-3: PASS
     - +0.695
     - 0
     - +0.070
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - top14-frozen-2
     - 931a490 (DEF header in flow/release14.mk uncommitted)
     - top
     - frozen alone against 1.3's routed top: 19 of 19 items, 0 changes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - bench-rel14-1
     - e9e6632
     - both
     - release 1.3's twelve bench runs on the new RTL, by hand: all BENCH PASS in the bench simulator, and with seed 1 in the team's simulator (0.8 to 26 s a run)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - formal-rel14-1
     - e9e6632
     - partition
     - proofs of the banked ring and the March engine's gate against 1.3's at their ports: PASS (rotator 94 to 114 s, engine under 1 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests/formal/README.rst
   * - formal-rel14-self-test-1
     - e9e6632
     - partition
     - the same proofs on damaged copies: both FAIL from reset, as they must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests/formal/README.rst
   * - signoff-partition14-1
     - 931a490
     - partition
     - whole sign-off of the new partition, PASS (30 checks), --record; 33 min 35 s at 10 jobs; frozen outline, pins and pin order 0 changes; power 20.539 mW
     - +0.722
     - 0
     - +0.052
     - 0
     - 0
     - 574,758
     - power14.rst
   * - own-checks-rel14-0
     - 931a490 (layout of p14-route-3)
     - both
     - own checks on the layout of p14-route-3, all but the top's equivalence: PASS (scan, reset, MBIST, utilization 52.40%, channels, taps, flat timing +0.741 / +0.216 setup, +0.079 hold; grid 0.765% / 0.620%); the antenna deck was stopped when the layout was replaced
     - +0.741 (flat)
     - 0.000
     - +0.079 (flat)
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - signoff-top14-1
     - 931a490
     - top
     - whole sign-off of 1.3's top with the partition of p14-route-3, FAIL (31 of 32): gatesim, test=registers+resets, MBIST_RESULT after overlapping starts, with the first gate of the March engine; power 127.24 mW
     - +0.695
     - 0
     - +0.070
     - 0
     - 0
     - 923,455
     - power14.rst
   * - gatesim-rel14-probe-1
     - 931a490, with cs_antenna changed by hand
     - top
     - the top's gate-level simulation of signoff-top14-1 rebuilt by hand with the partition's RTL without the engine's gate and with its enable from registers on the free-running clock: both pass test=registers+resets with seeds 1 and 2, the second all twelve runs with seed 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - p14-route-4
     - 772016c
     - partition
     - GDS; the released layout, the engine's gate enable from registers on the free-running clock; 52.24%
     - +0.766 (flow)
     - 0
     - +0.076 (flow)
     - 0
     - 0
     - 572,712
     - power14.rst
   * - formal-rel14-2
     - 772016c
     - partition
     - proofs of the banked ring and the engine's new gate against 1.3's: PASS in 1 min 18 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests/formal/README.rst
   * - formal-rel14-self-test-2
     - 772016c
     - partition
     - the same on damaged copies: both FAIL from reset, as they must, in 5 min 55 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests/formal/README.rst
   * - signoff-partition14-2
     - 772016c
     - partition
     - whole sign-off of the released partition, PASS (30 checks), --record; 34 min 22 s at 11 jobs beside ci-13; frozen outline, pins and pin order 0 changes; power 20.973 mW
     - +0.732
     - 0
     - +0.068
     - 0
     - 0
     - 572,712
     - power14.rst
   * - ci-13
     - 772016c
     - both
     - CI, passed in 34 min 22 s beside signoff-partition14-2: the newest RTL's bench, coverage and mutants at both levels, the new partition through placement, equivalence, early sign-off at both levels, floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - p14-lef-diff-1
     - 772016c
     - partition
     - make p14-lef-diff: the new LEF against release 1.1's, only antenna statements of pins differ (runs/power14.rst, section Abstract)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - p14-grid-compare-1
     - 772016c
     - partition
     - by hand: supply pins and Metal5 and TopMetal1 supply wiring of the routed DEF against release 1.1's, equal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - signoff-top14-2
     - 772016c
     - top
     - whole sign-off of 1.3's top with the released partition, PASS (32 checks), --record; 42 min 38 s at 12 jobs; frozen 19 items 0 changes, goals 0 cells added, removed, moved, resized, 0 nets rerouted; 5 of 5 faults; power 128.97 mW, static drop 0.591%
     - +0.695
     - 0
     - +0.070
     - 0
     - 0
     - 923,455
     - power14.rst
   * - own-checks-rel14-1
     - 772016c
     - both
     - own checks on 1.3's top with the released partition, all PASS: scan shift, reset values, MBIST and TAP on the netlists, utilization 52.24%, channels, taps, flat timing, stricter antenna deck (worst 199.4, none at 200), the top's equivalence proof, grid 0.774% / 0.628% with the worst current 31.4%; 23 min 13 s and 1 min for the grid after signoff-top14-2's drop
     - +0.766 (flat)
     - 0.000
     - +0.091 (flat)
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - handoff-5
     - 772016c (documents uncommitted)
     - both
     - make handoff-rel14: 20 files; the top's netlist and SPEF equal 1.3's, its LEF and SDC release-3's; the partition's files are new
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power14.rst
   * - release-6
     - 294472d (v1.4)
     - both
     - make signoff --release from a clean clone: SIGNOFF PASS for the new partition (31, record compared) and 1.3's top with it (33, record compared, frozen 19 items 0 changes, goals met, 5 of 5 faults), own checks PASS, proofs PASS, 1.1's, 1.2's and 1.3's GDS equal their release runs'; 1 h 43 min 40 s; hand-off release-6 equal to handoff-5
     - +0.695 (top), +0.732 (partition)
     - 0.000
     - +0.070 (top), +0.068 (partition)
     - 0
     - 0
     - 923,455 and 572,712
     - release.rst
   * - ci-14
     - 67bad4e
     - both
     - CI, passed in 28 min 12 s with nothing else running: the newest RTL's bench, coverage and mutants at both levels, the new partition through placement, equivalence, early sign-off at both levels, floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - p153-place-1
     - 343a101
     - partition (153.6 MHz)
     - detailed placement, 19,461 cells synthesized at 6.510 ns
     - +0.150 (flow, ring read)
     - n/a
     - n/a
     - n/a
     - n/a
     - 531,929 (synthesis)
     - grade153.rst
   * - p153-route-1
     - 343a101
     - partition (153.6 MHz)
     - routed, 52.16% of the core
     - +0.275 (flow)
     - 0.000
     - +0.094 (flow)
     - 0
     - 0
     - 571,645
     - grade153.rst
   * - p153-timing-1
     - 343a101
     - partition (153.6 MHz)
     - sign-off's timing groups alone
     - +0.257
     - 0.000
     - +0.076
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - t153-place-1
     - 343a101
     - top (153.6 MHz)
     - detailed placement, 43,714 logic cells synthesized
     - -1.681 (before repair)
     - -212.1
     - -0.360
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - t153-route-1
     - 343a101
     - top (153.6 MHz)
     - routed in release 1.1's die
     - +0.144 (flow)
     - 0.000
     - +0.093 (flow)
     - 0
     - 0
     - n/a
     - grade153.rst
   * - t153-timing-1
     - 343a101
     - top (153.6 MHz)
     - sign-off's timing groups alone, result SRAM read binds
     - +0.068
     - 0.000
     - +0.078
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - t153-route-2
     - 343a101 (floorplan uncommitted)
     - top (153.6 MHz)
     - result SRAM beside the channel, dropped
     - +0.351 (flow)
     - n/a
     - n/a
     - 7 (Metal3)
     - 0
     - n/a
     - grade153.rst
   * - t153-route-3
     - 343a101 (floorplan uncommitted)
     - top (153.6 MHz)
     - report_data fenced beside the SRAM, dropped
     - -0.013 (flow)
     - -0.013
     - +0.101 (flow)
     - 0
     - 0
     - n/a
     - grade153.rst
   * - t153-route-4
     - 0f78546
     - top (153.6 MHz)
     - SRAM clock pins two tree levels up, kept
     - +0.368 (flow)
     - 0.000
     - +0.106 (flow)
     - 2
     - 0
     - n/a
     - grade153.rst
   * - t153-timing-2
     - 0f78546
     - top (153.6 MHz)
     - sign-off's timing groups alone
     - +0.320
     - 0.000
     - +0.087
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - flat-153-1
     - b2b01c2
     - both (153.6 MHz)
     - flat timing, own check, reset pins reported: PASS; with the reset bound at 5.0 ns it fails (flat-153-bad-1)
     - +0.275 (func), +0.489 (shift)
     - 0.000
     - +0.104
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - scan-153-1
     - 07a2e0f
     - both (153.6 MHz)
     - scan shift, 33 chains PASS, flush flop on chain 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - locked-p153-1
     - 07a2e0f
     - partition (153.6 MHz)
     - locked bench at 6.510 ns: bench 15 of 15, gatesim 24 of 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - locked-t153-1
     - 07a2e0f
     - top (153.6 MHz)
     - locked bench at 6.510 ns: bench 18 of 18, gatesim 24 of 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - signoff-partition153-1
     - 81ed189
     - partition (153.6 MHz)
     - whole sign-off: 30 passed, record failed (no row yet)
     - +0.257
     - 0.000
     - +0.076
     - 0
     - 0
     - 571,640
     - grade153.rst
   * - t153-route-6
     - 0887f9b
     - top (153.6 MHz)
     - SRAM clock pins only onto nets within the fanout limit, final layout
     - +0.331 (flow)
     - 0.000
     - +0.103 (flow)
     - 2
     - 0
     - n/a
     - grade153.rst
   * - signoff-top153-1
     - 0f78546
     - top (153.6 MHz)
     - whole sign-off: electrical (fanout 9 on an SRAM clock net) failed; drc, lvs, power, ir and levels without the partition's report
     - +0.320
     - 0.000
     - +0.087
     - 2
     - 0
     - 931,640
     - grade153.rst
   * - signoff-partition153-2
     - 81ed189
     - partition (153.6 MHz)
     - whole sign-off with --record: SIGNOFF PASS, 30 checks, 21.85 mW
     - +0.257
     - 0.000
     - +0.076
     - 0
     - 0
     - 571,645
     - grade153.rst
   * - signoff-top153-2
     - 0887f9b
     - top (153.6 MHz)
     - whole sign-off with --record: 31 checks pass, 5 of 5 faults, 136.9 mW; levels fails on the partition's RTL comment change after its run
     - +0.296
     - 0.000
     - +0.073
     - 2
     - 0
     - 937,920
     - grade153.rst
   * - own-checks-153-2
     - 0887f9b
     - both (153.6 MHz)
     - own checks on the final layouts: scan (flush flop on chain 4), reset, MBIST, TAP, utilization, channels, flat timing, taps, stricter antenna 197.4, full equivalence, grid VDD 0.823% / VSS 0.662%, 33.6% of the DC limit: all PASS
     - +0.275 (flat)
     - 0.000
     - +0.103 (flat)
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - clock-gate-153-1
     - d0c689a
     - partition (153.6 MHz)
     - March gate enable check: setup +4.594 / +5.608 ns, hold +1.076 / +0.418 ns at slow / fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - bench15-cs_antenna153, bench15-livorno_cs153
     - 776b7ab (files uncommitted)
     - both (153.6 MHz)
     - the grade's bench at 40 cycles a sample with the locked bench as extra bench: lock, design, bench, coverage and mutants PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco/bench_runs15.rst
   * - probe-k1-1 to probe-k1-17
     - working tree
     - top (1.4 RTL)
     - probe runs of the first March gate's gate-level failure
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - k1_mbist_gate.rst
   * - handoff-153-1
     - ccadfe1 (documents uncommitted)
     - both (153.6 MHz)
     - make handoff-153 with HANDOFF_UNSIGNED=allow, a trial of the grade's hand-off marked not signed off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - t153-route-5
     - 48d8c40
     - top (153.6 MHz)
     - the layout of t153-route-4 built again after a comment change of its scripts: DEF equal by sha256
     - +0.368 (flow)
     - 0.000
     - +0.106 (flow)
     - 2
     - 0
     - n/a
     - grade153.rst
   * - p153-equiv-1, p153-check-1, p153-early-1
     - 07a2e0f (equivalence, floorplan) and 776b7ab (early sign-off)
     - partition (153.6 MHz)
     - placed netlist proven equal to the RTL, floorplan check and its self-test, early sign-off: all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - flat-153-bad-1
     - b2b01c2
     - both (153.6 MHz)
     - flat timing with the reset bound lowered to 5.0 ns in a copy of the constraints: FAIL in shift at slow, -1.711 ns, as it must
     - -1.711 (shift)
     - -2606.3
     - +0.278
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - p153-layout-1, t153-layout-1
     - 0f78546
     - both (153.6 MHz)
     - sign-off's layout and logic checks alone before the bench was ready: partition 13 passed; top failed drc, lvs and goals for want of the partition's report and bench figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - signoff-partition153-3
     - 49d45cd
     - partition (153.6 MHz)
     - whole sign-off on the corrected RTL text, stopped at the bench check before the session's end: no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade153.rst
   * - t153-early-1
     - 28ca25e
     - top (153.6 MHz)
     - signoff run --early on the synthesized top of the mended RTL: lock, constrained, exceptions and sdc pass in 79 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mend153.rst
   * - t153-route-7
     - 28ca25e
     - top (153.6 MHz)
     - mended RTL, synthesis to GDS (45,518 cells synthesized)
     - +0.423
     - 0.000
     - +0.101
     - 0
     - 0
     - n/a
     - mend153.rst
   * - t153-pre-1
     - 28ca25e
     - top (153.6 MHz)
     - sign-off's layout and logic checks on t153-route-7: 15 pass; electrical fails on six sample3_iq ports whose buffers the repair removed; frozen, drc, lvs, power and ir could not run (no partition report, no release 1.1 DEF, bench cases not yet written again)
     - +0.371 (sign-off)
     - n/a
     - +0.094 (sign-off)
     - n/a
     - n/a
     - n/a
     - mend153.rst
   * - t153-route-8
     - f694c84
     - top (153.6 MHz)
     - mended RTL with the port buffers kept, synthesis to GDS; final layout
     - +0.410
     - 0.000
     - +0.102
     - 1 (global route), cleared
     - 0
     - n/a
     - mend153.rst
   * - t153-elec-1
     - f694c84
     - top (153.6 MHz)
     - sign-off's electrical, slack and routing checks on t153-route-8: all pass (28, 69, 6 items)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mend153.rst
   * - release-gds15-2
     - 9b65146
     - tops 1.1 to 1.4, partition 1.4
     - make check-release-gds15-self-test from an empty build folder: the five GDS equal their released checksums, and a damaged list is refused
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mend153.rst
   * - crossing-153-1
     - 38fdc1b
     - top (153.6 MHz)
     - make check-crossing-153-self-test: the crossing checker passes on the mended RTL (160 resets, 2,074 requests, 2,051 responses) and fails on release 1.4's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ../eco/bench_runs16.rst
   * - locked-p153-2, locked-t153-2
     - 38fdc1b
     - both (153.6 MHz)
     - release 1.3's locked bench alone on the mended RTL at 6.510 ns: 10 of 12 runs pass; skew+lanes and restart+restart_phases fail on the bench's own tables of three-point fractions (listed misses)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ../eco/bench_runs16.rst
   * - clock-gate-153-2
     - 38fdc1b
     - partition (153.6 MHz)
     - the March gate's enable check on the grade's partition (unchanged layout): setup +4.594 / +5.608 ns, hold +1.076 / +0.418 ns at slow / fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mend153.rst
   * - signoff-partition153-4
     - 38fdc1b
     - partition (153.6 MHz)
     - whole sign-off of the unchanged layout on the mended bench: SIGNOFF PASS, 30 checks
     - +0.257
     - 0.000
     - +0.076
     - n/a
     - 0
     - 571,645
     - mend153.rst
   * - own-checks-153-3
     - ed6e04b
     - both (153.6 MHz)
     - make own-checks-153 on t153-route-8: all pass, the grid check after the top's sign-off files were written
     - +0.275 (flat, func)
     - 0.000
     - +0.102 (flat)
     - n/a
     - n/a
     - n/a
     - mend153.rst
   * - signoff-top153-3
     - 7156612
     - top (153.6 MHz)
     - whole sign-off of t153-route-8: 30 of 32 pass; faults fails on two faults naming the renamed run aligned, levels on a left-over pending row
     - +0.341
     - 0.000
     - +0.093
     - n/a
     - 0
     - 923,240
     - mend153.rst
   * - signoff-top153-4
     - ec1fc31
     - top (153.6 MHz)
     - whole sign-off of t153-route-8 with the fault table and pending list mended: SIGNOFF PASS, 32 checks, 5 of 5 faults
     - +0.341
     - 0.000
     - +0.093
     - n/a
     - n/a
     - n/a
     - mend153.rst
   * - bench16-faulty-1, bench16-corrected-1, bench16-corrected-36, bench16-sim-1, bench16-locked-1, bench16-bad-1
     - ed6e04b
     - both (153.6 MHz)
     - the grade's bench with the five new tests: each new test fails on release 1.4's RTL and passes on the mended one; all twelve runs pass at 40 cycles a sample in Verilator and the simulator; new checks seen failing on bad inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ../eco/bench_runs16.rst
   * - ft-study-1, ft-study-old-1
     - 476a70b
     - model
     - model/fine_timing_study.py, 40 random scenes of each kind: reports within 2/16 for every cell alone and every site on a sample, 54 of 60 for sites between samples; with the larger-neighbour rule put back for the run, 56, 68 of 75 and 45 of 60
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fine153.rst
   * - t153-route-9
     - 476a70b
     - top (153.6 MHz)
     - fine timing by the difference of the neighbours, synthesis to GDS; the result SRAM's clock pins stayed one level up
     - +0.176
     - 0.000
     - +0.095
     - 0
     - 0
     - n/a
     - fine153.rst
   * - t153-route-10
     - 6394c54
     - top (153.6 MHz)
     - as t153-route-9 with A_CLK moved to the wanted level alone; final layout
     - +0.335
     - 0.000
     - +0.092
     - 0
     - 0
     - n/a
     - fine153.rst
   * - t153-pre-2
     - dd31061
     - top (153.6 MHz)
     - sign-off's layout and timing checks on t153-route-10: 13 pass (lock, design, structure, frozen, placement, macros, routing, antenna, electrical, slack, corners, parasitics, clocks)
     - +0.276 (sign-off)
     - 0.000
     - +0.082 (sign-off)
     - n/a
     - n/a
     - n/a
     - fine153.rst
   * - bench16-cosited-1, bench16-corrected-2, bench16-locked-2
     - 6c35bdf
     - both (153.6 MHz)
     - cosited fails on the larger-neighbour rule and passes on the difference; the grade's twelve runs pass at 40 cycles a sample and release 1.3's locked twelve at 36, reading the model's fine timing files
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ../eco/bench_runs16.rst
   * - signoff-partition153-5
     - 6c35bdf
     - partition (153.6 MHz)
     - whole sign-off of the unchanged layout on the bench with cosited: SIGNOFF PASS, 30 checks
     - +0.257
     - 0.000
     - +0.076
     - n/a
     - 0
     - 571,645
     - fine153.rst
   * - locked-p153-3, locked-t153-3
     - 6c35bdf
     - both (153.6 MHz)
     - make locked-bench-153: release 1.3's locked bench passes at both levels on the RTL and both netlists (bench 15 of 15 and 18 of 18, gatesim 24 of 24 each)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fine153.rst
   * - own-checks-153-4
     - dd31061, grid 6c35bdf
     - both (153.6 MHz)
     - make own-checks-153 on t153-route-10: all pass, the grid check after the top's sign-off files were written
     - +0.275 (flat, func)
     - 0.000
     - +0.092 (flat)
     - n/a
     - n/a
     - n/a
     - fine153.rst
   * - crossing-153-2, clock-gate-153-3, release-gds15-3
     - 6c35bdf
     - top, partition (153.6 MHz), tops 1.1 to 1.4
     - APB crossing checker with its self-test passes; the March gate's enable check passes at both corners; the GDS of releases 1.1 to 1.4 in the build equal their released checksums
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fine153.rst
   * - signoff-top153-5
     - 6c35bdf
     - top (153.6 MHz)
     - whole sign-off of t153-route-10 with release 1.3's locked bench as the extra bench: SIGNOFF PASS, 32 checks, 5 of 5 faults
     - +0.276
     - 0.000
     - +0.082
     - n/a
     - 0
     - 925,199
     - fine153.rst
   * - t153-early-2
     - 0205aa8
     - top (153.6 MHz)
     - make t153-early on the synthesized top with the difference rule: lock, constrained, exceptions and sdc pass (4 checks) in 40 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fine153.rst
   * - ft-study-2
     - acf418d
     - model
     - model/fine_timing_study.py, 100 random scenes of each kind, seed 2027: reports within 2/16 for every cell alone (worst 1.94/16) and every site on a sample; 148 of 163 for sites between samples, the worst 3.79/16; CAND_i between samples worst 6.23/16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fine153.rst
   * - ft-study-3, ft-study-4
     - 57cf811
     - model
     - the same study with Rayleigh gains: 100 scenes of each kind (seed 2027), cells alone within 2/16, sites between samples worst 3.80/16; 400 scenes between samples (seed 2028), 560 of 592 reports within 2/16, the worst 6.42/16 for a cell 2.2 dB below the strongest of its site
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fine153.rst
   * - bench16-mutants-1, bench16-mutants-probe-1, bench16-mutants-engine-1, bench16-mutants-hand-1
     - 0a30725
     - top (153.6 MHz)
     - the top's four mutant survivors read against the RTL: the grade's twelve runs pass (302 s of CPU); counters in a scratch copy show no listing in consecutive cycles and no rewritten ring word read; with the four mutants applied by hand all twelve still pass; the March engine with its drain count changed misses a wrong read in the last two of 2,560
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ../eco/bench_runs16.rst
   * - ci-16
     - 0a30725
     - both
     - CI dry run (bash .ci/run from a clean clone, empty HOME), passed in 65 min 52 s at THREADS=5 beside release-7: the newest RTL's bench, coverage and mutants at both levels, the grade's partition through placement, equivalence, early sign-off at both levels, floorplan check, APB crossing checker
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci.rst
   * - handoff-153-2
     - 0a30725
     - both (153.6 MHz)
     - make handoff-153 in the working build after signoff-partition153-5 and signoff-top153-5: 26 files and MANIFEST.txt, signed off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release.rst
   * - release-7
     - 0a30725
     - both (153.6 MHz), tops 1.1 to 1.4
     - make signoff --release from a clean clone: SIGNOFF PASS for the partition (31, record compared) and the top (33, record compared, 5 of 5 faults), own checks PASS, locked bench PASS at both levels, crossing checker and clock gate check PASS, GDS of releases 1.1 to 1.4 equal their checksums; 3 h 30 min 1 s; GDS equal to the working build's; hand-off release-7 equal to handoff-153-2
     - +0.276
     - 0.000
     - +0.082
     - n/a
     - 0
     - 925,199
     - release.rst
