Livorno-CS specification
========================

Livorno-CS is the NR network-listen cell searcher of the repeater sync chip. It takes four decimated antenna
streams at 3.84 Msps, finds the NR cells around the repeater, reports each cell's identity, timing and frequency
offset, and then follows the chosen cell's SS bursts to steer the repeater's reference clock through a 24-bit
frequency control word. The repeater's 136-bit forward IQ bus passes through the block on its own clock. The
design is built in IHP SG13G2 and runs at 138.24 MHz, which is 36 core cycles per sample.

The ports and registers are specified in the interface specification. This document gives the architecture, the
clocking, the floorplan and the arithmetic of every unit, exactly enough for the reference model in ``model/`` to
follow it bit for bit.

RTL freeze
----------

The RTL is frozen at commit c150a96. Both levels pass the whole sign-off on it, with 99.5% of lines and 98.3% of
branches covered at the partition and 98.6% and 97.3% at the top. A later RTL change needs a reason from a report, a
review or a failing test, given in its commit message and in the run records, and every landing runs the coverage
check at both levels.

Structure
---------

The design is a top level (``livorno_cs``) and one hardened partition (``cs_antenna``) that is placed four times.
Each partition serves one antenna: it quantizes the stream, correlates it with the three PSS sequences under five
frequency hypotheses, and keeps a 512-sample ring of full-resolution samples for the secondary step. The top
combines the four metric streams, keeps a list of candidate cells, identifies each candidate from its captured
PSS and SSS, reports it, and tracks one cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - partition
     - ``cs_sample_in``
     - port registers, sample count, quantizer, ring write
   * - partition
     - ``cs_history``, ``cs_pss_coeff``, ``cs_lane``
     - quantized history, PSS sign table and the LANES correlator lanes
   * - partition
     - ``cs_rotator``, ``cs_metric``
     - rotation of the segment sums under five hypotheses, squared magnitude
   * - partition
     - ``cs_ring``, ``cs_mbist``
     - 512-sample ring in two SRAMs, March engine for them
   * - top
     - ``cs_sample_stage``, ``cs_combine``, ``cs_peak``, ``cs_fine_timing``
     - common sample strobe, combining, candidate list, interpolation
   * - top
     - ``cs_readback``, ``cs_fft128``, ``cs_chan_est``, ``cs_sss_gen``, ``cs_sss_match``
     - the secondary step: capture, read-back, FFT, channel estimate and SSS match
   * - top
     - ``cs_track``, ``cs_report``
     - tracking loop and frequency control word, report queue
   * - top
     - ``cs_apb_regs``, ``cs_mbist_ctrl``, ``cs_tap``, ``cs_fwd_pipe``
     - registers, memory BIST, 1149.1 TAP, forward bus

All eleven memories are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind ``cs_sram_256x32``: two ring halves in each
partition, and the FFT buffer, the channel estimate and the result memory in the top. Clock gates are
``cs_clock_gate`` around ``sg13g2_slgcp_1``, and the synchronizers are ``cs_sync`` and ``cs_reset_sync``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 7.233 ns (138.24 MHz)
     - everything but the three below
   * - APB
     - ``pclk``
     - 20 ns
     - APB side of the register block
   * - forward
     - ``fwd_clk``
     - 8.138 ns (122.88 MHz)
     - the forward bus
   * - JTAG
     - ``tck``
     - 40 ns
     - the TAP

The four clocks are asynchronous to each other, and there are no divided or generated clocks besides the clock
gates. Every crossing uses one of three schemes: a two-flop synchronizer on a single control bit, a
request/acknowledge handshake around held data (APB to core, TAP to core), or a reset synchronizer. The minimum
reset lengths and what a reset of one domain alone does are given in the interface specification, section Resets.
The TAP is reset straight from ``trst_n``, without a release synchronizer, so that it leaves Test-Logic-Reset at
the first TCK edge that 1149.1 expects. This is safe because TMS is held high while ``trst_n`` is released.

.. list-table::
   :header-rows: 1

   * - Mode
     - Set by
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - as above
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - every scan clock at 40 ns (25 MHz)
   * - ``mbist``
     - ``scan_en`` = 0, ``test_mode`` = 0, SRAM BIST select = 1
     - as ``func``, SRAMs on their BIST ports at the core clock

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - sample port to spine register
     - 7.233 - 2.9 - 0.2 = 4.1 ns, over about 1 mm of channel
   * - report and fcw register to port
     - 7.233 - 3.6 - 0.2 = 3.4 ns
   * - APB
     - 8 ns each way in 20 ns
   * - forward bus port to stage 1, stage 2 to port
     - 8.138 - 4.0 - 0.2 = 3.9 ns
   * - forward bus stage 1 to stage 2
     - one 8.138 ns cycle over about 2 mm
   * - partition boundary
     - flop to flop, inputs and outputs each at most half the period (3.6 ns)
   * - every crossing between clocks
     - set_max_delay of at most 7.2 ns, hold not checked

Every partition data and control port is registered next to its pin, and every top-side end is registered in the
spine, so no combinational path crosses the boundary. The exceptions are ``clk``, ``rst_n``, ``scan_en``,
``test_mode`` and the scan ports.

Main sizes and margins
----------------------

Throughput. A correlator batch covers LANES positions. One sequence takes 128 + LANES broadcast cycles, so the three
sequences take 3 (128 + LANES) cycles, against the 36 LANES cycles in which the batch's samples arrive. At the built
LANES = 14 that is 426 of 504 cycles (84.5%). The workload run measures this share at the ports as
``search_load_pct``, which must stay at or below 100; it read 87.3 on the RTL of 72e46a7, the batch's turn-around
cycles included.

Secondary step. The secondary step section below derives its cycle count, 29,952 core cycles (about 832 samples)
for a candidate, which is 40.6% of the shortest burst period of 2,048 samples (73,728 core cycles), against a budget
of 66,355 cycles that leaves 10% of the period to spare. The burst period is programmable down to 2,048 samples
and never below, because PSS start to SSS end is 402 samples and one whole step has to fit between bursts.

Size. The plan estimated 16,000 placed instances for the partition and 15,000 cells of the top's own. The first
synthesis (run synth-1 in the table of runs) gave 18,354 cells at LANES = 14, 18,895 at 16 and 25,813 at 20, so LANES
is set to 14, the setting nearest the estimate. The fixed parts dominate: each lane below 16 is worth only about 270
cells, and above 16 the rotator needs a second port of about 7,000 cells. After pipelining for the clock the partition
synthesized to 18,916 cells (18,318 logic cells, buffers and ties aside, and 6,207 registers) and placed at 21,889
instances in run place-2; the final RTL synthesizes to 19,083 cells (18,436 logic cells) and is routed at 23,673
instances, fill aside (run signoff-partition-5). In release 1.0 the top's own logic synthesized to 44,490 logic
cells and 7,986 registers (run signoff-top-4), 3 times its estimate, because the secondary step alone took 26,957
cells and the candidate list 7,633 (each synthesized by itself, run step-cells-1). The planned sizes are therefore
corrected to 24,000 routed instances for the partition and 45,000 cells for the top's own logic. Release 1.1 takes
the step to 25,307 cells at the same cycle count, and the top's own logic to 42,868 cells and 7,661 registers (run
step-cells-2), 2,132 under sign-off's ceiling of 1.5 times 30,000 logic cells; any growth of the top's logic needs
that ceiling reviewed first.

Partition area. The partition is sized so that its routed utilization (cells and SRAMs over the core, without
fill) is 52%, within half a point. Scan, the clock tree, repair and diodes grow the cells by about 9.5% on this
design, a figure taken from the routed partition, so the core is sized from 1.095 times the synthesized cell area:

    core = (1.095 A_synth + 2 x 49,488 um2) / 0.52

With the plan's first estimate of A_synth = 360,000 um2 and its factor of 1.2 this gave about 1,025,000 um2
(1,000 x 1,025 um). The frozen RTL has 518,946 um2 of cells with the flops counted as scan flops, which gives a
core of 1,118.88 x 1,149.12 um (1.286 mm2) and a partition of 1,139.04 x 1,171.80 um, routed at 51.80%, as the
partition floorplan section derives.

Spine. The plan's 1.2 times 300,000 um2 of top cells at 55%, plus the three SRAMs with 40 um halos (3 x 496.6 x
198.8 um2), over a spine about 2,050 um wide, gave a spine about 450 um high. The top of release 1.0 had 865,939
um2 of its own cells, which grow by 1.091 to routing, and that made the spine 843.2 um high; release 1.1 has 834,134
um2 and a spine of 816.7 um.

Die. Two partitions, a 30 um central channel and two 40 um side corridors give the width, and two partition rows, the
spine and two 30 um corridors to the core ring give the height. The plan's estimate was 2,110 x 2,580 um. With the
partition at 52% and the spine above, the die is 2,458.56 x 3,296.16 um (8.10 mm2) in release 1.1 (2,458.56 x
3,322.62 um, 8.17 mm2, in release 1.0), within the outline goal of 8.35 mm2, as the top floorplan section derives. The side corridors are 40 um because the south edge needs 261
signals and three 30 um channels give only 252 usable tracks.

Channels. A 30 um channel gives about 120 vertical tracks on Metal2 and Metal4 together (0.48 um pitch). Each
channel or corridor is planned to carry at most 70% of that, about 84 signals.

Power. The static drop limit is 2% per rail at 1.25 times the peak power. The drops of the two levels add, so at
the peak workload itself, which is what sign-off simulates, the budget is 1.6%: 1.0% for the top and 0.6% for the
partition. Current density on every strap, via and tap stays within 70% of the technology LEF's DC limit at 1.25
times the peak power. The peak workload is acquisition with all four partitions searching, the FFT and SSS match
running, and random data on the forward bus.

153.6 MHz grade
---------------

The second grade runs at 153.6 MHz (6.510 ns), which is 40 core cycles per sample instead of 36. No unit
counts the cycles of a sample period. Four things are counted in cycles, and each of them holds at 40 cycles a
sample:

.. list-table::
   :header-rows: 1

   * - Counted in cycles
     - 36 cycles a sample
     - 40 cycles a sample
   * - sample slot, from its first valid
     - 17
     - 17
   * - correlator batch of 14 positions (``metric_busy``), against the cycles in which its samples arrive
     - 440 of 504
     - 440 of 560
   * - secondary step, from the freezing sample's strobe to the next job (3 fewer when pass 1's fraction ends after
       one step)
     - 29,961 (832 samples)
     - 29,961 (749 samples)
   * - MBIST run (busy)
     - 5,137
     - 5,137

Slot window. A slot opens at a valid, takes the valids of the next 17 cycles and closes at the fourth valid or after
cycle t0+17. It never looks at the period, so the user's rule stays that the four valids of one period lie within 17
cycles of the first. At 40 cycles a period leaves 23 cycles between the last valid of one period and the first of the
next, where 36 leaves 19.

Search load. A batch broadcasts for 3 (128 + LANES) cycles, 426 at LANES 14, and keeps ``metric_busy`` high for 440.
Its 14 samples arrive over 40 x 14 = 560 cycles, so the broadcast takes 76.1% of them and the load BUSY_MAX / (40
LANES) is 78.6%, which the workload run reads at the ports (``search_load_pct`` 78.57). A batch overruns only when it
is ready 441 cycles or less after the one before, which would take samples 31.5 cycles apart or closer.

Secondary step. Once the rings are frozen the step runs on its own cycle count, 29,952 cycles for a candidate and
5,876 for a tracking measurement (secondary step section, Cycle count). In simulation the result comes 29,958
cycles after the strobe of the sample that froze the rings, and the step takes its next job 3 cycles later. When
pass 1's fraction is found after one step instead of four (``j*`` at 0 or 8, equal neighbours, or the clamp), the
result comes 3 cycles sooner, 29,955 cycles after the strobe, and a tracking result 5,879 instead of 5,882. At 40
cycles a sample the count has then moved 749 samples past the freezing sample, where it moves 832 at 36. A tracking
measurement ends 147 samples after the freeze (163 at 36). The shortest burst period of 2,048 samples is 81,920
cycles at 40 cycles a sample, so a candidate's step takes 36.6% of it, within the budget of 90% (73,728 cycles).

Burst capture. The step samples the count when it takes a candidate and captures the first burst whose position,
after the drift correction, is at least 64 samples ahead. After an entry whose burst came at sample B, the next entry
therefore captures a burst at B + D only when D is at least 456 + 749 + 64 = 1,269 samples at 40 cycles a sample,
against 1,352 at 36 (plus the correction for hypotheses 3 and 4), and otherwise the same cell's burst one period
later. A list can thus report other bursts of its cells at 40 cycles than at 36, each one still
correct. The model takes the step's length in cycles and derives the samples from it. The grade's case
``multicell_40`` places two entries about 1,310 samples after the one before, so that they capture at 40 cycles a
sample the bursts that they would miss at 36 (Testbench runs of the 153.6 MHz grade). For tracking the 64-sample
lead is never short: an identification ends 456 + 749 = 1,205 samples after its burst, and the tracker's first burst
is one period, at least 2,048 samples, after it.

MBIST. A run lasts 5,137 core cycles at either grade (33.4 us at 6.510 ns), and the search and tracking are held off
while it runs. The reset lengths of the interface specification are given in nanoseconds, and a shorter core period
only leaves more cycles within them.

.. include:: spec/correlator.rst

.. include:: spec/search.rst

.. include:: spec/secondary.rst

Tracking
--------

Once a cell is identified and tracking is enabled, ``cs_track`` asks the secondary step for one pass-1
measurement per burst at the predicted position, which is the last measured position plus the burst period. Each
answer gives the measured position and the residual frequency, and the tracker folds the residual into its
frequency estimate through a proportional and integral loop with shifts from TRACK_LOOP. It then writes
``fcw_word`` with one ``fcw_strobe``. A burst that identification takes, or that passes before it can be
captured, is skipped: the word is held, the position is predicted one period on, and BURST_SKIP_COUNT counts it.
The loop arithmetic and its order are given in the interface specification, section Frequency control word, and
``model/track.py`` follows it bit for bit.

.. include:: spec/test.rst

.. include:: spec/floorplan.rst

.. include:: spec/floorplan_partition.rst
