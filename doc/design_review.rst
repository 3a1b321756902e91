Design review
=============

The plan was reviewed before design work by reading concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
A second reading of the plan against the requirements added the cases S1 to S5. Each row names the testbench run
(``+test=NAME`` of the top-level testbench) or the flow run that covers it. The test plan in the testbench's own
README says which checks of a run are still open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The peak list kept the eight largest metrics. One strong cell then fills it with its own neighbouring
       positions and hypotheses (a 10 kHz error costs only 1.6 dB), and a second cell 2 to 6 dB weaker with
       another N_ID2 is never listed. There was no tie rule.
     - high
     - ``cs_peak`` lists local maxima per sequence within two samples over all five hypotheses. Ties go to the
       earlier position, then the lower hypothesis.
     - ``multicell`` (two cells 2 and 6 dB apart, exact-tie case)
   * - R2
     - Without frequency correction before the FFT, up to 5 kHz left after the hypothesis turns the phase by
       128 degrees between PSS and SSS and breaks a channel estimate taken from the PSS.
     - high
     - ``cs_readback`` measures the residual frequency from the two PSS halves and derotates PSS and SSS by
       hypothesis plus residual from one phase origin. The SSS match is scored by squared magnitude.
     - ``workload`` (-20 and +20 kHz), ``multicell`` (+5, -5 and +15 kHz), ``track`` (-15 kHz)
   * - R3
     - With one sample counter per partition, one missing or late valid put an antenna a sample behind for good.
     - high
     - ``cs_sample_stage`` sends one common strobe. A missing antenna gives a zero sample, counted and flagged.
     - ``skew`` (skew of 1, 3 and 17 cycles, a dropped valid)
   * - R4
     - MBIST could start while searching or tracking, overwrite queued reports and send March words as cell
       reports.
     - high
     - MBIST starts only from idle, otherwise it is refused with a status bit. ``report_valid`` and
       ``fcw_strobe`` stay low during a run, and the state is cleared after it.
     - ``track`` (refused from APB and TAP while tracking with reports queued, then passing from idle on all 11
       SRAMs), ``registers`` (starts from both interfaces), MBIST simulation on the netlist
   * - R5
     - A registered ``scan_en`` at the partition drops the enable every other shift cycle, and a registered
       ``rst_n`` cannot assert with the clock stopped.
     - high
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan ports are not registered. ``rst_n`` enters
       each partition through its own reset synchronizer.
     - scan shift simulation of every chain (0101 and all-zero), four-state run with ``clk`` stopped in reset
   * - R6
     - A rotator taking one segment sum per cycle overruns above 16 lanes.
     - medium
     - ``cs_rotator`` takes ceil(LANES/16) sums per cycle.
     - ``lanes`` (PSS at lane offsets LANES-4 to LANES-1, overrun counter zero)
   * - R7
     - A burst period of a few hundred samples holds neither an SSB nor a whole secondary step.
     - medium
     - The shortest burst period is 2,048 samples, and the specification states the step's cycle count.
     - ``track`` (every burst measured at 2,048 samples, one ``fcw_strobe`` per burst)
   * - R8
     - The TAP had no TDO enable and no access to a boundary register.
     - medium
     - ``tdo_en`` high only in Shift-IR and Shift-DR, ``tdo`` on the falling edge, mandatory instructions,
       boundary register control through the ``bsr_`` ports.
     - ``tap``, TAP simulation on the final netlist
   * - R9
     - Sizing from synthesized area routes the partition at 58 to 60% instead of 52%.
     - medium
     - Both levels are sized from 1.2 times the synthesized area, and the outline is fixed after a partition has
       run through the clock tree and repair.
     - floorplan check at placement, routed utilization check
   * - R10
     - A valid/ready read-back registered at both ends loses or repeats the three or four words in flight when the
       top drops ready.
     - medium
     - Read-back is request and response with credits and a fixed latency of 3 cycles at the partition.
     - ``workload`` (FFT and channel buffer reads refused while the step runs, both SRAM images equal the model's
       after it), assertions on the credit rule in ``cs_readback``
   * - R11
     - The ``cells`` ceilings were read as above sign-off's 1.5 times the estimate.
     - none
     - No fault: ``cells`` is twice the estimate and sign-off allows 1.5 times that.
     - sign-off size check at both levels
   * - S1
     - A 35-cycle slot can lock one antenna a full sample off. Antenna 0 valid at 0, 36, 72, the others at 10, 46,
       82, core reset ending at cycle 5: the slot opened at 10 takes antenna 0's sample of 36, and every later
       slot repeats the pairing with nothing counted.
     - high
     - The slot closes 17 cycles after its first valid, and the interface specification requires the four valids
       of one sample period to lie within 17 cycles.
     - ``aligned`` (this exact case)
   * - S2
     - A new candidate list overwrote the working copy that the secondary step was still using, so with aligned
       cells and a window equal to the burst period the second candidate is never identified.
     - high
     - The list is copied only when every entry of the previous copy has been processed. Otherwise that window's
       list is dropped and counted in LIST_DROP_COUNT.
     - ``aligned`` (window equal to the burst period, second list dropped and counted, copy unchanged)
   * - S3
     - The sample clock shares the reference's error, so a capture several bursts after the search lies samples off
       the listed position and pass 1 measures noise.
     - high
     - The predicted position is corrected by hypothesis over carrier times the elapsed samples, and pass 1
       correlates the PSS over plus and minus 4 samples and uses the strongest.
     - ``aligned`` (a +20 kHz cell drifting 5.85 samples by its capture, at a 14 MHz carrier setting so that a
       short run drifts as far as a real carrier does over many bursts)
   * - S4
     - A release synchronizer on ``trst_n`` holds the TAP in reset for the first two TCK edges, so TMS = 0, 1, 0, 0
       after release ends in Run-Test/Idle instead of Shift-DR.
     - medium
     - The TAP is reset straight from ``trst_n``.
     - ``tap`` (release with TCK stopped, then 0, 1, 0, 0 and IDCODE)
   * - S5
     - Tracking and candidate identification need the ring for overlapping bursts, and the plan did not say which
       wins.
     - medium
     - Conflicting bursts alternate between tracking and identification, and a request answered with a skip keeps
       the tracker's turn, so at most two bursts pass between two measurements while candidates wait. The tracker
       holds its frequency word and predicts timing across a skipped burst.
     - ``sharing`` (four cells while tracking, at most two bursts between two measurements), ``track`` (search
       during tracking, burst skip counted)

Reading of the first full pass
------------------------------

The first full pass was read against the requirements once both levels had passed sign-off on it. The findings
F1 to F8 follow, each with the run or check that shows it closed, or marked open. The runs are in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Shown by
   * - F1
     - The partition was routed at 47.85% utilization against the specification's 52%, and its utilization check
       treated 52% as a ceiling.
     - medium
     - The core is sized from the routed partition's own growth (1.095 times the synthesized cells) and comes
       out at 51.80%. The check now fails outside 51.5% to 52.5%, and it fails on the 47.85% layout.
     - closed: ``make check-utilization`` on run route-6, whole sign-off signoff-partition-5
   * - F2
     - The die, 2,548.8 x 3,454.9 um (8.81 mm2), was larger than the outline that 52% gives on the frozen RTL.
     - medium
     - The partition is 1,139.04 x 1,171.80 um (1.335 mm2, goal 1.345 mm2) and the spine is sized from the top's
       routed growth, so the die is 2,458.56 x 3,322.62 um (8.17 mm2, goal 8.35 mm2).
     - closed: goals of signoff-partition-5 and signoff-top-4
   * - F3
     - Hold was +5 ps at the FFT SRAM's data pins, because the tree clocked the SRAM 76 ps after the flops that
       launch into it and the SRAM asks for 0.30 ns of hold.
     - high
     - A stage after the tree repairs hold at the SRAM inputs alone against 0.15 ns of uncertainty at their
       clock pins, and the top's SRAM clock pins move one tree level earlier, which also shortens their read
       paths. Worst hold is now +0.081 ns at the partition and +0.089 ns at the top, at the fast corner in
       every mode.
     - closed: signoff-partition-5, signoff-top-4
   * - F4
     - The sign-off records showed only the check lines, so a reader could not see where the margin was.
     - low
     - Each final sign-off record lists the five worst setup and five worst hold paths, generated from the run's
       timing tables by ``scripts/timing_excerpt.py``.
     - closed: runs/closure.rst
   * - F5
     - The stricter antenna deck had not been run on the final top GDS.
     - medium
     - ``make check-antenna-strict`` runs it on the top's merged GDS as one of the own checks and reports the
       worst metal ratio and every gate above 200.
     - closed: own-checks-2
   * - F6
     - The supply tap coordinates were typed by hand into the sign-off configuration.
     - medium
     - The floorplan's tap step writes them, ``make power-sources`` copies them into the configuration, and
       ``make check-taps`` compares them with the tap pins and the plan's places. It fails on a source moved by
       30 um.
     - closed: own-checks-2
   * - F7
     - The hand-off had no views of the partition of its own, and no grid, MBIST or TAP reports.
     - medium
     - ``make handoff`` writes both levels' views, the grid reports, the MBIST and TAP logs and a manifest.
     - closed: handoff-1
   * - F8
     - The top's own logic is 44,490 cells (signoff-top-4), three times the estimate and 99% of the sign-off
       ceiling. The secondary step (26,957 cells, run step-cells-1) uses 41% of the shortest burst period.
     - medium
     - Release 1.1 recovers area at the step's 1.0 cycle count: three real products for each complex product
       and shared registers in the read-back sequencer take the step to 25,307 cells and the top's logic to
       42,868 (step-cells-2). A slower step of half the cells fits the specification's budget, but the bench's
       cases were generated for the 1.0 step and fail once it is 4,000 cycles longer (step-timing-1).
     - partly closed: 1,622 cells recovered, aim of 32,000 missed


Speed grade review
------------------

The plan of the 153.6 MHz grade (6.510 ns, 40 core cycles a sample) was read against the built design before its
layouts. The findings T1 to T4 follow, each with the run or check that shows it closed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Shown by
   * - T1
     - The bench and the model fixed 36 cycles a sample, so at 6.510 ns the bench never simulated the grade, and
       the model's step of 700 samples decided which burst the next candidate of a list captures.
     - serious
     - Cycles a sample are a bench setting (``eco/tb15.patch``) and a model argument. The model derives the step's
       samples from its measured 29,961 cycles (749 samples at 40, 832 at 36). Eight cases are generated at 40,
       ``multicell_40`` among them with bursts that only the 40-cycle step captures. The locked bench runs unchanged
       at 6.510 ns and 36 cycles a sample as the bench of both levels (``make locked-bench-153``) and in the top's
       coverage and mutant checks, with its fine timing fractions read from files that the model writes.
     - closed: the grade's twelve runs at both levels (signoff-partition153-5, signoff-top153-5); the locked
       bench at 6.510 ns passes its twelve runs on the RTL and both netlists of both levels (locked-p153-3,
       locked-t153-3)
   * - T2
     - Both levels bounded the reset pins by one core period, and the shift-mode path from ``rst_n`` through a
       partition's reset bypass would miss the plan's 6.5 ns.
     - serious
     - The reset pins are not crossings. Both levels keep their 7.2 ns bound, with the reason written in the
       constraints, and flat timing reports the reset pins by themselves in every mode.
     - closed: flat-153-1 (shift +0.489 ns against 7.2 ns), flat-153-bad-1 (fails at 5.0 ns)
   * - T3
     - The SRAM read budget left out the 1.05 derate on the access time, and two reads end in port registers far
       from their SRAMs.
     - minor
     - The partition's ``rb_data`` is placed beside the ring SRAMs. At the top the result and channel SRAMs' clock
       pins move two tree levels up, where the nets stay within the fanout limit, and the SRAM inputs pay for it,
       after a fence for ``report_data`` and a moved result SRAM were tried and dropped.
     - closed: signoff-partition153-2 (setup +0.257 ns, ring read +0.275 ns in the flow), signoff-top153-2 (setup
       +0.296 ns, every top SRAM read +0.331 ns or more in the flow)
   * - T4
     - The partition core left 0.26 points below the band's 52.5% after release 1.4.
     - minor
     - The grade's synthesis came out 63 cells smaller, and no closure step added area beyond 1.4's.
     - closed: 52.16% routed, ``make check-utilization`` on p153-route-1
