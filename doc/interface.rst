Livorno-CS interface specification
====================================

Livorno-CS takes four antenna streams at 3.84 Msps, lists the NR cells it finds as 64-bit reports, and steers the
repeater's reference clock through a frequency control word while it tracks one cell. It is configured and observed
over APB4, tested through a 1149.1 TAP and scan, and carries the repeater's forward bus through on its own clock.
This document gives what is seen at the top ports and in the registers. The numbers and rules here are the ones a
testbench checks against. The data path inside is given in the specification.

Clocks
------

The four clocks are asynchronous to each other. Every port belongs to exactly one of them. Both grades take samples
at 3.84 Msps, so a sample period is about 260.4 ns in either.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.233 ns (138.24 MHz, 36 cycles per sample), or 6.510 ns (153.6 MHz, 40 cycles per sample) in the 153.6 MHz
       grade
     - samples, reports, control word, every core register
   * - ``pclk``
     - 20 ns
     - APB4 port, ID and BUILD
   * - ``fwd_clk``
     - 8.138 ns
     - forward bus
   * - ``tck``
     - 40 ns
     - TAP and boundary register control

Top ports
---------

Every data and control port is registered next to its pin, on the clock in the table. There are two exceptions.
``report_ready`` drives the enable of the report output register directly, because a registered ready would repeat
or lose a report, and ``bsr_scan_out`` is ``tdi`` passed through to the pad ring. ``clk``, the resets, ``scan_en``,
``test_mode`` and the scan ports are not registered.

.. list-table::
   :header-rows: 1

   * - Interface (edge)
     - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - samples (north)
     - ``sample0_iq`` .. ``sample3_iq``
     - in
     - 28
     - clk
     - antenna a sample, I in [27:14], Q in [13:0], both signed
   * -
     - ``sample0_valid`` .. ``sample3_valid``
     - in
     - 1
     - clk
     - one cycle per sample period for each antenna
   * - reports (south)
     - ``report_data``
     - out
     - 64
     - clk
     - report word (see Reports)
   * -
     - ``report_valid``
     - out
     - 1
     - clk
     - a report is offered
   * -
     - ``report_ready``
     - in
     - 1
     - clk
     - the receiver takes the report in a cycle with ``report_valid`` high
   * - frequency control (south)
     - ``fcw_word``
     - out
     - 24
     - clk
     - frequency control word
   * -
     - ``fcw_strobe``
     - out
     - 1
     - clk
     - one cycle, with a new ``fcw_word``
   * - APB4 (south)
     - ``pclk``, ``presetn``
     - in
     - 1
     - 
     - APB clock and active-low reset
   * -
     - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * -
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB4 control
   * -
     - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * -
     - ``apb_pstrb``
     - in
     - 4
     - pclk
     - byte strobes of a write
   * -
     - ``apb_pprot``
     - in
     - 3
     - pclk
     - not used
   * -
     - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * -
     - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer end and error
   * - JTAG (south)
     - ``tck``, ``trst_n``
     - in
     - 1
     - 
     - test clock and asynchronous TAP reset
   * -
     - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - sampled on the rising edge
   * -
     - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck
     - change on the falling edge
   * - boundary register control (south)
     - ``bsr_capture``, ``bsr_shift``, ``bsr_update``, ``bsr_mode``
     - out
     - 1
     - tck
     - control of the pad ring's boundary register
   * -
     - ``bsr_scan_out``
     - out
     - 1
     - tck
     - serial data to the ring (equal to ``tdi``)
   * -
     - ``bsr_scan_in``
     - in
     - 1
     - tck
     - serial data from the ring
   * - core clock and reset (south)
     - ``clk``, ``rst_n``
     - in
     - 1
     - 
     - core clock and active-low reset
   * - test (south)
     - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - scan shift enable and test mode (both 0 in use)
   * -
     - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - each chain's
     - scan chain ends (see Scan)
   * - forward bus (west in, east out)
     - ``fwd_clk``, ``fwd_rst_n``
     - in
     - 1
     - 
     - forward clock and active-low reset
   * -
     - ``fwd_in``, ``fwd_out``
     - in, out
     - 136
     - fwd_clk
     - forward IQ bus, ``fwd_out`` equals ``fwd_in`` two fwd_clk cycles earlier

Samples
-------

Each antenna delivers one sample per period of 36 clk cycles, or 40 in the 153.6 MHz grade. The sample stage groups
the four valids of one period into a slot, and the four partitions then take the slot's samples in the same cycle. A
slot opens at the first valid of any antenna while no slot is open (cycle t0). Valids in cycles t0 to t0+17 join it,
and the slot closes when all four antennas have delivered or after cycle t0+17, whichever is first. The user's rule
is therefore that the four valids of one sample period lie within 17 cycles of the first one, in either grade.

An antenna that has not delivered when the slot closes contributes a zero sample, its MISS_COUNT increments and the
miss sticky flag (STATUS[7]) sets. A second valid of an antenna that has already delivered into the open slot is
discarded and counted as a miss of that antenna. A valid in cycle t0+18 or later opens the next slot.

Example, at 36 cycles a sample: antenna 0 is valid in cycles 0, 36 and 72, and antennas 1 to 3 in cycles 10, 46 and
82. Every slot closes at its antenna-3 valid (10, 46, 82) with all four samples and no miss. With antennas 1 to 3 at
18, 54 and 90 instead, every slot closes after cycle 17 with only antenna 0, and the next slot opens at cycle 18
with antennas 1 to 3 alone. Every antenna then counts one miss per period, and the sample count advances twice per
period.

The first slot after the core reset is sample count 0, and every slot adds one (24 bits, wrapping). Timing positions
in reports are these counts.

Reports
-------

A report is offered on ``report_data`` with ``report_valid`` high and stays unchanged until a cycle in which
``report_ready`` is also high. ``report_valid`` can rise in any cycle, independent of ``report_ready``. Reports
leave in the order in which their results were formed.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - kind
     - 01 identified cell, 10 tracking measurement
   * - [61:52]
     - pci
     - physical cell identity, 3 N_ID1 + N_ID2
   * - [51:28]
     - pos
     - sample count of the first useful PSS sample
   * - [27:23]
     - frac
     - fine timing, signed, 1/16 sample, -8 to 8: the true timing is about pos + frac/16 (accuracy below)
   * - [22:7]
     - freq_hz
     - frequency offset, signed, Hz
   * - [6:0]
     - quality
     - index of the leading one of the winning score (0 when the score is 0), capped at 127

A tracking report (kind 10) carries the tracked cell's PCI, the measured position and fine timing, the frequency the
burst was derotated by plus the measured residual, and the leading-one index of the pass-1 metric.

The fine timing of a report comes from pass 1 of the secondary step, by the rule of the specification's search
section (Fine timing). On a main lobe of the shape ``sinc^2`` it reads within 2/16 of a sample, and offsets below
0.124 of a sample read 0 (an offset of 0.25 of a sample reads 3/16). The other cells of a site, whose PSS lie on the
same samples, put a floor under both neighbours of the peak. Equal floors cancel, and floors that differ by up to 1.5%
of the peak move the reading by at most 2/16. Between samples, with other cells of a site present, the reading has no
such bound: the other cells raise the two neighbours unequally, and a cell weaker than the others of its site can
read more than a quarter of a sample off. The fraction in CAND_i word 2 comes from the search's coarser metrics, by
the same rule, and with other cells of a site present it has no such bound either.

The freq_hz of an identification report is the hypothesis frequency plus the residual of pass 1 (see the
specification's secondary step section, Timing and residual frequency). In random scenes a cell alone read within
350 Hz of its offset, or 150 Hz at 30 LSB of noise. With other cells of a site present there is no such bound. They share the
wanted cell's offset and enter both half sums of pass 1, so they bias the residual by an amount that is fixed for a
given channel. In random scenes of a site, 16 of 484 reports read more than 1 kHz off and one more than 1.5 kHz, the
worst 1.64 kHz. The cells that read furthest off are mostly weaker than the others of their site, but the strongest
can also read 1 kHz off. These figures come from the whole-chain model at amplitudes of 110 to 150 before the
scaling to 600 LSB rms, 150 LSB rms of noise, a complex Gaussian gain of unit mean power for each cell on each
antenna, CARRIER 3500, offsets within 15 kHz and the PSS on a whole sample.

With the queue empty, ``report_valid`` rises 6 clk cycles after an identification result and 8 after a tracking
result, whose history words are written first. A tracking result comes 5,882 clk cycles after the strobe of the
sample that froze the rings, or 5,879 when pass 1 ends its fraction after one step (see the specification's secondary
step section, Cycle count). A RESULT_BUF read can delay both by a cycle (see Where requests meet).

The queue holds 64 reports, counted from the cycle after a result is formed until the cycle after its report is
taken at the port (the output register included). A result formed while 64 are held is dropped, REPORT_DROP_COUNT
increments, and the queued reports are kept in order. Every identified cell increments CELL_COUNT whether its report
is queued or dropped.

Frequency control word
----------------------

``fcw_word`` changes only in a cycle in which ``fcw_strobe`` is high, and ``fcw_strobe`` is high for one cycle per
measured burst while a cell is tracked, 6 clk cycles after the tracking result. A skipped burst gives no strobe,
holds the word and increments BURST_SKIP_COUNT. ``fcw_word`` is 0 after the core reset.

Tracking starts at the first identified cell after CTRL.track_en is set, or at the first identified cell whose PCI
is TRACK_PCI when CTRL.track_pci_en is also set. The tracker keeps the cell's frequency offset f (16-bit signed Hz,
initially the report's freq_hz), an integrator I (32-bit signed, 0 at the start) and the predicted position of the
next burst (the report's pos plus BURST_PERIOD). For a measured burst with residual r, position p, integral shift ki
and proportional shift kp (TRACK_LOOP), the tracker computes, in this order and with arithmetic shifts:

.. code-block:: text

   f    = sat16(f + r)
   I    = sat32(I + ((f << 8) >>> ki))
   fcw  = clamp(FCW_INIT + (I >>> 8) + (f >>> kp), 0, 2^24 - 1)
   next = (p + BURST_PERIOD) mod 2^24

A positive f raises ``fcw_word``. For a skipped burst the tracker keeps f, I and the word, and predicts ``next =
(next + BURST_PERIOD) mod 2^24``. The tracker asks the secondary step for one burst at a time, right after it locks
and right after each answer. RESIDUAL holds r of the last measured burst. Clearing CTRL.track_en ends tracking and
returns the tracker to its initial state, and ``fcw_word`` keeps its last value. The MBIST clear ends tracking in the
same way.

Once tracking has ended, no kind-10 report is formed, and no ``fcw_strobe`` or skip count comes, for the cell that
was tracked. A request that the secondary step holds at that moment is dropped, and a tracking job that is already
running goes to its end but gives neither a report nor an answer. When tracking ends between a tracking result and
its ``fcw_strobe``, the result's report is queued and RESIDUAL takes its r, but no strobe comes and ``fcw_word``
keeps its value. We drop the request rather than run it late because its position
and frequency belong to a lock that no longer exists. Run after the end of tracking, it would give a report that
nobody asked for, and if the tracker had locked on another cell in the meantime, that cell would take the old cell's
measurement as its own. When tracking and identification
want the same burst they take bursts in turn, as the specification's secondary step section states. A request
answered with a skip measured no burst, so it keeps the tracker's turn: after an identification the next burst
measured is the tracker's, and at most two bursts pass between two strobes while candidates wait. With the search
running, the tracked cell is usually found again in every window, so it gets a measurement and a strobe on every
other burst and the bursts in between count as skipped. For a strobe at every burst, clear CTRL.search_en once
STATUS[1] is set. A candidate copy that is already waiting then takes one more burst.

Example: with f = 1,000 Hz, r = -200, ki = 6, kp = 4 and FCW_INIT = 0x800000, the first measured burst gives f =
800, I = 204,800 >>> 6 = 3,200, and fcw = 0x800000 + 12 + 50 = 0x80003E.

Every residual is measured on a burst derotated by f, so f reaches the cell's measured offset within the first few
measured bursts and then moves only with the noise. Under the conditions given for freq_hz (Reports), the tracking
reports' frequency averaged over 20 bursts settles within 30 Hz of the offset for a cell alone. A cell of a site
keeps the bias of its reports, because the other cells are derotated with it, so no bound holds there either. Locked
on the weakest cell of its site that the search identified, the loop settled up to 1.8 kHz off in those scenes, and
more than 300 Hz off in 15 of 24.

Registers
---------

The register block is an APB4 slave. Addresses are byte addresses of 32-bit words. ID and BUILD live in the pclk
domain, and they, every write of a read-only register and every transfer that ends in an address error take one
wait state. Every other register is held in the core domain and is reached through a request and acknowledge
handshake. PREADY stays low until the core has answered, which takes 5 to 7 wait states, back-to-back accesses
included. In the 153.6 MHz grade an access to an SRAM window that is refused because MBIST runs can take 4, since
the core answers it a cycle sooner than a register read. A RESULT_BUF read that meets the writes of a result can
take up to 10 (see Where requests meet). ``apb_pprot`` is ignored. ``apb_penable``
is not read: the slave takes a transfer from ``apb_psel`` in its setup phase and raises PREADY no earlier than the
access phase. Writes honour ``apb_pstrb`` byte by byte on RW registers, and bits outside a field read 0 and ignore
writes; since no RW field lies above bit 23, ``apb_pstrb[3]`` and ``apb_pwdata[31:24]`` are not read either.

A transfer completes with PSLVERR, and changes nothing, when:

* the address is not mapped, or ``apb_paddr[1:0]`` is not 0,
* it writes a read-only register,
* it reads FFT_BUF or CHAN_BUF while the secondary step runs, or FFT_BUF, CHAN_BUF or RESULT_BUF while MBIST runs,
* it addresses a core register while the core domain is in reset (see Resets).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C435301
     - [31:0] identifier
   * - 0x004
     - BUILD
     - RO
     - 0x0000206E
     - [4:0] correlator lanes (14), [7:5] antennas minus 1 (3), [15:8] scan chains (32)
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] search_en, [1] track_en, [2] track_pci_en, [8] mbist_start (write 1 to start, reads 0)
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] searching (the search enable in effect, so 0 while MBIST runs with CTRL.search_en set), [1] tracking,
       [2] secondary step busy, [3] candidate copy waiting (from the end of fine timing over a copy until the result
       of its last entry), [4] MBIST busy, [5] MBIST done, [6] MBIST refused, [7] sample miss sticky, [8] overrun
       sticky
   * - 0x010
     - WINDOW
     - RW
     - 76800
     - [23:0] search window in positions, at least BURST_PERIOD: a shorter window lists only the cells whose
       bursts fall into it, and the secondary step, taking the first list that ends once it is free, can take the
       same cell's list every time
   * - 0x014
     - BURST_PERIOD
     - RW
     - 76800
     - [23:0] SS burst period in samples, must be 2048 or more
   * - 0x018
     - THRESHOLD
     - RW
     - 0
     - [17:0] combined metric threshold of the candidate list
   * - 0x01C
     - QSHIFT
     - RW
     - 8
     - [3:0] quantizer shift, written only while CTRL.search_en is 0, since the partitions take it at every sample
   * - 0x020
     - CARRIER
     - RW
     - 3500
     - [15:0] carrier frequency in MHz, for the sample clock drift correction
   * - 0x024
     - TRACK_LOOP
     - RW
     - 0x64
     - [3:0] proportional shift kp, [7:4] integral shift ki
   * - 0x028
     - FCW_INIT
     - RW
     - 0x800000
     - [23:0] control word at zero correction
   * - 0x02C
     - TRACK_PCI
     - RW
     - 0
     - [9:0] PCI to track when CTRL.track_pci_en is set
   * - 0x030
     - MBIST_RESULT
     - RO
     - 0
     - [10:0] fail (see MBIST), [16] done, [17] busy, [18] refused
   * - 0x040 + 4a
     - MISS_COUNT0 .. MISS_COUNT3
     - RO
     - 0
     - [15:0] samples of antenna a missed
   * - 0x050
     - OVERRUN_COUNT
     - RO
     - 0
     - [15:0] correlator overruns, any antenna
   * - 0x054
     - BUSY_MAX
     - RO
     - 0
     - [15:0] longest correlator busy run in clk cycles, any antenna
   * - 0x058
     - LIST_DROP_COUNT
     - RO
     - 0
     - [15:0] candidate lists dropped because the previous copy was not finished
   * - 0x05C
     - BURST_SKIP_COUNT
     - RO
     - 0
     - [15:0] tracked bursts skipped
   * - 0x060
     - REPORT_DROP_COUNT
     - RO
     - 0
     - [15:0] results dropped at a full report queue
   * - 0x064
     - CELL_COUNT
     - RO
     - 0
     - [15:0] identified cells
   * - 0x068
     - RESIDUAL
     - RO
     - 0
     - [15:0] residual frequency of the last tracking measurement, signed Hz
   * - 0x080 + 16i
     - CAND_i word 0
     - RO
     - 0
     - [17:0] metric of working-copy entry i (i = 0 to 7)
   * - 0x084 + 16i
     - CAND_i word 1
     - RO
     - 0
     - [23:0] position
   * - 0x088 + 16i
     - CAND_i word 2
     - RO
     - 0
     - [1:0] seq (N_ID2), [4:2] hypothesis, [9:5] frac, [31] entry valid; with bit 31 at 0, words 0 to 2 of the
       entry have no meaning
   * - 0x08C + 16i
     - CAND_i word 3
     - RO
     - 0
     - [17:0] metric of live list entry i
   * - 0x400 .. 0x7FC
     - FFT_BUF
     - RO
     - 
     - FFT buffer SRAM words 0 to 255
   * - 0x800 .. 0xBFC
     - CHAN_BUF
     - RO
     - 
     - channel estimate SRAM words 0 to 255: word 64a + g holds antenna a's estimate of subcarrier group g
       (0 to 15) as the specification's secondary step section gives it; words 64a + 16 to 64a + 63 are not written
   * - 0xC00 .. 0xFFC
     - RESULT_BUF
     - RO
     - 
     - result SRAM words 0 to 255 (0 to 127 report queue, 128 to 255 tracking history)

The counters saturate at 0xFFFF. Every counter and sticky flag (MISS_COUNT, STATUS[7], STATUS[8], OVERRUN_COUNT,
BUSY_MAX, LIST_DROP_COUNT, BURST_SKIP_COUNT, REPORT_DROP_COUNT, CELL_COUNT) is cleared when a search starts, and by
the core reset. A search starts when CTRL.search_en goes from 0 to 1, or when MBIST ends with it set. STATUS[6] is
cleared by an accepted MBIST start. A busy run for BUSY_MAX is a run of cycles in which at least one partition
reports its correlator busy. BUSY_MAX follows a run while it grows, so a read during a run can show its length so far,
and a run under way when a search starts is counted from that start. The search load is BUSY_MAX / (C LANES), with LANES from BUILD and C the clk cycles per
sample (36, or 40 in the 153.6 MHz grade).

RESULT_BUF holds a report as two words: the low word (report bits 31:0) at 2k and the high word at 2k+1, for queue
slot k (0 to 63). The queue slots are used in turn from slot 0 after the core reset and after the MBIST clear. The
tracking history keeps the last 64 tracking reports in the same layout at 128 + 2k, written in turn from k = 0 after
the core reset or the MBIST clear. A result that the full queue drops is written nowhere, the tracking history
included.

Where requests meet
-------------------

* APB write against a core update. No RW register is changed by the core, so a write always leaves the written
  value. CTRL.mbist_start is a request and never holds a 1. A read of a counter or status bit returns its value in
  the core cycle in which the read is performed, before any update in that cycle.
* Ring writes against read-back. The partition honours a read-back request only while its ring is frozen, and a
  frozen ring takes no writes, so they never meet.
* A capture while frozen. The partition ignores an arm while its ring is frozen, and the ring stays frozen until the
  release. A second arm while armed replaces the capture count. A release and an arm in the same cycle release the
  ring and drop the arm.
* MBIST against functional traffic. MBIST starts only from idle (see MBIST). While it runs, the search and tracking
  enables given to the core are held at 0 while CTRL keeps its written value, and they take effect again after the
  clear that ends the run. APB access to core registers works normally, the SRAM windows answer PSLVERR, and
  ``report_valid`` and ``fcw_strobe`` stay low.
* A full report queue with ``report_ready`` low. The result is dropped and counted, and nothing queued is lost.
* Two results in the same cycle cannot occur, because the secondary step forms one result at a time.
* A RESULT_BUF read against a result's writes. The result SRAM serves a result's writes first (two words, four for a
  tracking report with its history entry), then the fetch of the next report into the output register (three
  cycles), then the read. A read that meets a result therefore waits up to 7 clk cycles more, and takes up to 10
  wait states (8 or 9 were seen in simulation). A result formed while a read is being served is written one cycle
  later, and its report and ``fcw_strobe`` come one cycle later.
* TAP and APB both starting MBIST, in the same cycle or while a run started by the other is in progress. There is
  exactly one run, and both interfaces show its busy, done and fail bits. A start that meets a busy run is neither
  refused nor counted.
* APB accesses against each other. There is one transfer at a time, and a core access is performed once.

Resets
------

Every domain has its own active-low reset, and each asserts asynchronously. ``rst_n``, ``presetn`` and ``fwd_rst_n``
are released through a two-flop synchronizer on their own clock, so the logic behind them leaves reset on the second
rising clock edge after the pin rises. While ``test_mode`` is 1 these synchronizers are bypassed. ``trst_n`` resets
the TAP directly. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 80 ns (4 pclk cycles, more than 11 clk cycles)
     - the APB side must see the core in reset through its two-flop synchronizer, within 3 pclk cycles of any phase
   * - ``presetn``
     - 40 ns (2 pclk cycles)
     - the core side must finish an access it has already taken and lower its acknowledge (at most 8 clk cycles)
       before the APB side, which waits 2 pclk cycles after its own release, can ask again
   * - ``fwd_rst_n``
     - 17 ns (2 fwd_clk cycles)
     - both stages of its release synchronizer must be cleared
   * - ``trst_n``
     - 40 ns (1 tck cycle)
     - the TAP is reset directly from the pin

What a reset of one domain alone does:

* ``rst_n`` returns every core register, counter and unit to its reset value, empties the report queue (queued
  reports are lost), and stops any MBIST run. Meanwhile ``report_valid`` and ``fcw_strobe`` are low, ``fcw_word`` is
  0, the sample ports are ignored, and APB accesses to core registers complete with PSLVERR. An APB access in
  flight whose answer the core has not yet sent when ``rst_n`` asserts completes with PSLVERR (a write may or may
  not have been applied, and the reset returns the register to its reset value either way). One whose answer is
  already on its way completes with that answer, whole, with PREADY within 3 pclk cycles of the assertion, since
  the core's held answer has no reset. ID and BUILD still answer. A TAP MBIST start that the core has not yet taken
  is acknowledged after the release and runs nothing. The TAP, the forward bus and the APB side are unaffected.
* ``presetn`` clears the APB side only. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 meanwhile. A core
  access in flight is performed at most once, as the master set it up, depending on whether the core had already
  seen it, and its answer is discarded: the held address, data and strobes have no reset, and the next request can
  be raised only 3 pclk cycles after the release, long after the core has taken or missed the old one. Core
  registers keep their values.
* ``fwd_rst_n`` clears both forward stages, so ``fwd_out`` is 0 from the assertion. The first word taken after the
  release is ``fwd_in`` at the third rising ``fwd_clk`` edge after ``fwd_rst_n`` rises, and ``fwd_out`` stays 0
  until that word reaches it. Nothing else changes.
* ``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE as the instruction, ``tdo_en`` and every ``bsr_`` control
  low. An MBIST run already started goes on.

The first cycles after a reset:

* After ``rst_n`` rises, the first slot after the release is sample count 0. APB accesses to core registers complete
  with PSLVERR until the core's ready state has reached the APB side, which takes at most 6 clk cycles and 3 pclk
  cycles (about 105 ns) after ``rst_n`` rises. An access whose setup phase begins later completes normally.
* The core takes a TAP MBIST start only once it has seen the request low after ``rst_n`` rises (from the third clk
  cycle on). A request held through the reset, or raised within the first clk cycles after it, is acknowledged, so
  the TAP drops it, and nothing runs.
* After ``presetn`` rises, a transfer that the master starts while the APB side is still in reset is held with
  ``apb_pready`` low and then completes normally. The APB side waits two more pclk cycles for its view of the core
  to settle, so the first core access after ``presetn`` completes normally.
* After ``trst_n`` rises the TAP stays in Test-Logic-Reset while TMS is high, and IDCODE is read by the usual
  sequence (TMS 0, 1, 0, 0 to Shift-DR).

Reset values of the outputs: ``report_valid``, ``fcw_strobe``, ``fcw_word``, ``report_data``, ``apb_pready``,
``apb_pslverr``, ``apb_prdata``, ``tdo_en``, the ``bsr_`` controls and ``fwd_out`` are 0 while their domain is in
reset. ``tdo`` is 0.

Partition ports
---------------

The antenna partition ``cs_antenna`` is placed four times (``u_antenna0`` to ``u_antenna3``). All its ports are
registered at the pin except ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan ports, and all are on clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, reset through the partition's own reset synchronizer (bypassed by test_mode)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - buffered only
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - chain ends
   * - ``sample_iq``
     - in
     - 28
     - common sample of the slot
   * - ``sample_strobe``
     - in
     - 1
     - one cycle per slot, in the same cycle in all four partitions
   * - ``cfg_search_en``
     - in
     - 1
     - correlator runs while 1
   * - ``cfg_qshift``
     - in
     - 4
     - quantizer shift
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle pulse after MBIST: clears the correlator, ring freeze and arm, and overrun state, not the sample
       count
   * - ``metric_valid``
     - out
     - 1
     - one position per cycle at most
   * - ``metric_pos``
     - out
     - 24
     - position
   * - ``metric_seq``
     - out
     - 2
     - N_ID2
   * - ``metric_value``
     - out
     - 80
     - hypothesis h in [16h+15:16h]
   * - ``metric_busy``
     - out
     - 1
     - correlator batch in progress
   * - ``metric_overrun``
     - out
     - 1
     - one-cycle pulse per overrun
   * - ``cap_arm``
     - in
     - 1
     - one-cycle pulse: arm a capture
   * - ``cap_count``
     - in
     - 24
     - sample count of the last sample written before freezing
   * - ``cap_release``
     - in
     - 1
     - one-cycle pulse: unfreeze and disarm
   * - ``cap_frozen``
     - out
     - 1
     - the ring is frozen
   * - ``rb_req``
     - in
     - 1
     - read one ring word, honoured only while frozen
   * - ``rb_addr``
     - in
     - 9
     - ring index (sample count mod 512)
   * - ``rb_valid``
     - out
     - 1
     - response, exactly 3 cycles after ``rb_req`` at the partition's ports
   * - ``rb_data``
     - out
     - 32
     - ring word {4'b0, sample}
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse
   * - ``mbist_busy``
     - out
     - 1
     - the partition's MBIST runs
   * - ``mbist_done``
     - out
     - 1
     - set at the end of a run, cleared by the next start
   * - ``mbist_fail``
     - out
     - 2
     - bit 0 even ring SRAM, bit 1 odd, valid with done

The top keeps no more read-back requests in flight than it has free response slots.

MBIST
-----

MBIST runs a March C- test over all eleven SRAMs at the core clock. It is started by writing 1 to CTRL[8] or by
updating a 1 into the TAP's MBIST_CTRL register. A start is accepted only while the core is idle: CTRL.search_en and
CTRL.track_en are 0 and no correlator batch, tracking, secondary step, waiting candidate copy or queued report
remains. CTRL is judged both before and after the write that carries the start, so a write that sets CTRL[8]
together with search_en or track_en (0x101, say) is refused, and its enables take effect as written. Any other start
is refused in the same way, so nothing runs and the refused bit sets. A start while a run is in progress is
ignored. At the end of the run the fail bits settle first. In the last busy cycle one clear pulse empties the report
queue, resets the tracker and clears every partition's ring and correlator state, and done rises as busy falls. The
specification's test section gives the cycle count of a run.

.. list-table::
   :header-rows: 1

   * - Fail bit
     - SRAM
   * - 0
     - FFT buffer
   * - 1
     - channel estimate
   * - 2
     - results
   * - 3 + 2a
     - antenna a ring, even half
   * - 4 + 2a
     - antenna a ring, odd half

TAP
---

The TAP is the chip's 1149.1 controller. The instruction register is 4 bits and captures 0001. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high only in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0000
     - EXTEST
     - boundary register in the pad ring
   * - 0001
     - SAMPLE/PRELOAD
     - boundary register in the pad ring
   * - 0010
     - IDCODE (reset instruction)
     - 32 bits, 0x1A5C5001 (version 1, part 0xA5C5, manufacturer 0x000, bit 0 is 1)
   * - 1000
     - MBIST_CTRL
     - 1 bit, a 1 in Update-DR starts MBIST
   * - 1001
     - MBIST_STATUS
     - 14 bits captured as [10:0] fail, [11] done, [12] busy, [13] refused, bit 0 shifted out first
   * - 1111 and every other code
     - BYPASS
     - 1 bit, captures 0

The MBIST status is crossed into the tck domain by synchronizers. It is read after the run's done has been set, when
it no longer changes.

Boundary register control
-------------------------

While EXTEST or SAMPLE/PRELOAD is the current instruction, the TAP drives the pad ring's boundary register:

.. list-table::
   :header-rows: 1

   * - Controller state
     - Output
   * - Capture-DR
     - ``bsr_capture`` high for that tck cycle
   * - Shift-DR
     - ``bsr_shift`` high in every Shift-DR cycle, ``bsr_scan_out`` follows ``tdi``, and ``tdo`` takes ``bsr_scan_in``
   * - Update-DR
     - ``bsr_update`` high for that tck cycle

``bsr_capture``, ``bsr_shift`` and ``bsr_update`` are registered on the rising edge of ``tck`` and are high during
the tck cycle in which the controller is in that state. ``bsr_mode`` is high while EXTEST is the current
instruction. Like the instruction itself, it changes on the falling edge of ``tck`` in Update-IR, and it falls when
the TAP is reset. A usual EXTEST sequence is: shift 0001 into IR and preload the ring through Shift-DR and
Update-DR, then shift 0000 into IR, after which ``bsr_mode`` rises and the ring drives the preloaded values.

Scan
----

The chains are ``scan_in[k]`` to ``scan_out[k]``, each on one clock.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
   * - [5:0]
     - top, clk
   * - [6]
     - top, pclk
   * - [7]
     - top, fwd_clk
   * - [8+6a+5:8+6a]
     - antenna partition a (a = 0 to 3), clk

During shift ``scan_en`` and ``test_mode`` are 1 and every clock runs at 40 ns. The TAP is not on a chain.
