Correlator
==========

Each antenna partition (``cs_antenna``) correlates its antenna's 3.84 Msps stream with the three PSS sequences,
under five frequency hypotheses, and sends one metric record per timing position and sequence to the top. It also
keeps the last 512 full-resolution samples in a ring that the top freezes and reads back for the secondary step.
The four partitions take the same strobe and run in lockstep, so their records of one position leave in the same
cycle. ``model/partition.py`` follows this section bit for bit: ``correlate(samples, qshift, lanes)`` gives the
record stream and ``ring_content(samples, cap_count)`` the ring after a capture.

The correlation works on quantized 4-bit samples and sign coefficients, so every tap is an add or a subtract. We
split the 128 taps into eight segments of 16, rotate each segment sum by the phase that a frequency offset turns
in that segment, and add up the rotated sums. This keeps the metric close to a coherent correlation up to
+-20 kHz without a multiplier per tap.

Partition ports
---------------

Every data and control port is registered next to its pin. ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the
scan ports are the exceptions: ``rst_n`` enters through the partition's own reset synchronizer, ``scan_en`` and
``test_mode`` are only buffered, and ``scan_out`` is tied low in the RTL because the layout stitches the chains.
Cycles below are counted at the partition's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the core reset (active low)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 6, 6
     - scan controls and chain ends
   * - ``sample_iq``, ``sample_strobe``
     - in
     - 28, 1
     - common sample ``{I[13:0], Q[13:0]}`` and its one-cycle strobe
   * - ``cfg_search_en``, ``cfg_qshift``, ``cfg_clear``
     - in
     - 1, 4, 1
     - search enable (static during a search), quantizer shift, clear pulse
   * - ``metric_valid``, ``metric_pos``, ``metric_seq``, ``metric_value``
     - out
     - 1, 24, 2, 80
     - metric record: position, N_ID2, metric of hypothesis ``h`` in bits ``[16h+15:16h]``
   * - ``metric_busy``, ``metric_overrun``
     - out
     - 1, 1
     - batch in progress, one-cycle pulse per dropped batch
   * - ``cap_arm``, ``cap_count``, ``cap_release``, ``cap_frozen``
     - in, in, in, out
     - 1, 24, 1, 1
     - capture command and ring state
   * - ``rb_req``, ``rb_addr``, ``rb_valid``, ``rb_data``
     - in, in, out, out
     - 1, 9, 1, 32
     - ring read-back
   * - ``mbist_start``, ``mbist_busy``, ``mbist_done``, ``mbist_fail``
     - in, out, out, out
     - 1, 1, 1, 2
     - March test of the two ring SRAMs (``mbist_fail[0]`` even half, ``[1]`` odd half)

Sample count and quantizer
--------------------------

The partition counts strobes exactly as ``cs_sample_stage`` does: the first strobe after the core reset carries
count 0, and each strobe adds one, wrapping at 2^24. ``cfg_clear`` does not touch the count.

The quantizer takes ``I = sample_iq[27:14]`` and ``Q = sample_iq[13:0]`` as signed 14-bit numbers and forms

    qI = sat(I >>> qshift),   qQ = sat(Q >>> qshift)

with an arithmetic shift (a floor) by ``cfg_qshift`` and saturation to -8..7. With ``qshift`` = 8, for example,
``I`` = 1000 gives 3, -1000 gives -4, and 3000 saturates to 7. The quantized sample is ``r = qI + j qQ``.

PSS coefficients
----------------

The PSS of N_ID2 ``q`` is ``d_q(n) = 1 - 2 x((n + 43 q) mod 127)`` for ``n`` = 0..126, with
``x(i+7) = (x(i+4) + x(i)) mod 2`` and ``[x(6) .. x(0)] = [1 1 1 0 1 1 0]`` (3GPP TS 38.211, clause 7.4.2.2).
Element ``n`` sits on subcarrier ``n - 64`` of the 128-point FFT, so the time-domain symbol is

    p_q[t] = sum over n of d_q(n) exp(+j 2 pi (n - 64) t / 128),   t = 0..127

The correlator uses the signs ``c_q[t] = sgn(Re p_q[t]) + j sgn(Im p_q[t])`` with ``sgn(0) = +1``. Note that
``Im p_q[0]`` is exactly 0, so the model rounds before taking the sign. ``cs_pss_coeff`` holds the 3 x 128 signs as
constant logic.

Batches and the broadcast
-------------------------

The search steps through timing positions in batches of LANES. A position is the sample count of the first sample
of a candidate PSS. The batch grid starts at the first sample that belongs to the search, and batch ``b`` covers
positions ``P0 = first + b LANES`` to ``P0 + LANES - 1``. A sample belongs to the search when ``cfg_search_en`` is
1 in the cycle after its strobe, and after a clear when it was strobed in the cycle of ``cfg_clear`` or later.
After a core reset with the search enabled, the grid therefore starts at count 0. Positions whose samples came
before the search started are never computed.

A batch that is running when ``cfg_search_en`` falls goes on through all three sequences, and the partition sends
its records. They belong to no search. The top discards every record of a batch that began before the search was
last enabled, including those that arrive after the search is enabled again (search specification, section Resets
and search enable), so the first window of a new search judges only positions of its own grid.

This is the partition's contract with the top: a batch, once begun, runs to its end, and the top discards the records
of a batch that began before the search was enabled. The top's flush rests on it, since the last record of a batch
reaches ``comb_valid`` exactly when the registered ``metric_busy`` falls. Stopping a batch inside ``cs_history`` on a
low ``search_en`` would break that alignment, and it would save nothing at the workload, where the search runs
throughout.

The last sample that a batch needs is ``P0 + LANES + 126``. Its strobe starts the batch, which then runs the three
sequences one after the other, 128 + LANES broadcast cycles each. In broadcast cycle ``k`` of sequence ``q`` the
quantized sample ``r[P0 + k]`` goes to every lane, and lane ``i`` adds ``r[P0 + k] conj(c_q[k - i])`` for
``0 <= k - i <= 127``. Lane ``i`` thus computes position ``P0 + i``.

The quantized samples wait in a history of the last 128 + 2 LANES samples (``cs_history``). It is a shift
register, newest first, so the read index follows both the broadcast and the samples that arrive during the batch.
The read takes two register stages, and the broadcast is copied into one register per group of four lanes. The
lane's tap index and coefficient travel from lane to lane one cycle apart.

.. list-table::
   :header-rows: 1

   * - LANES
     - Broadcast cycles per batch, 3 (128 + LANES)
     - Arrival cycles, 36 LANES
     - Load
     - ``metric_busy`` cycles per batch
   * - 14 (built)
     - 426
     - 504
     - 84.5%
     - 440
   * - 16
     - 432
     - 576
     - 75.0%
     - 446
   * - 20
     - 444
     - 720
     - 61.7%
     - 458

Segment sums
------------

With ``r = a + j b`` and ``c = cr + j ci``, a tap adds ``a cr + b ci`` to the real part and ``b cr - a ci`` to
the imaginary part. Each lane forms the eight segment sums

    S_s = sum over t = 16 s .. 16 s + 15 of r[P + t] conj(c_q[t]),   s = 0..7

A tap is at most 16 in magnitude (``|r| |c| <= sqrt(128) sqrt(2)``), so ``|S_s| <= 256`` and the 10-bit signed
real and imaginary parts are exact. Lane ``i`` finishes segment ``s`` in broadcast cycle ``i + 16 s + 15``.

Rotation
--------

The hypotheses ``h`` = 0..4 are -20, -10, 0, +10 and +20 kHz. A segment lasts 16 samples (4.17 us), so hypothesis
``h`` turns by ``theta_h = (h - 2) 15`` degrees per segment, and segment ``s`` is rotated by
``W_hs = exp(-j theta_h s)``. The weights are 9-bit integers,

    Wc = floor(256 cos(theta_h s) + 0.5),   Ws = floor(-256 sin(theta_h s) + 0.5)

and the rotated sum is rounded to the nearest, halves upward:

    R_I = (S_I Wc - S_Q Ws + 128) >>> 8,   R_Q = (S_I Ws + S_Q Wc + 128) >>> 8

For ``h`` = 2 the weights are 256 and 0, so ``R = S``. Hypotheses ``4 - h`` take the same ``Wc`` and the negated
``Ws`` (no value of ``256 sin`` ends in exactly one half), so each pair shares the same four products.

.. list-table:: Weights Wc, Ws of hypothesis 0 (-20 kHz) and 1 (-10 kHz)
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - h = 0, Wc
     - 256
     - 222
     - 128
     - 0
     - -128
     - -222
     - -256
     - -222
   * - h = 0, Ws
     - 0
     - 128
     - 222
     - 256
     - 222
     - 128
     - 0
     - -128
   * - h = 1, Wc
     - 256
     - 247
     - 222
     - 181
     - 128
     - 66
     - 0
     - -66
   * - h = 1, Ws
     - 0
     - 66
     - 128
     - 181
     - 222
     - 247
     - 256
     - 247

Lanes finish their segments in turn, at most one per cycle for each group of 16 lanes, so ``cs_rotator`` has
ceil(LANES/16) ports that each take one segment sum per cycle. A port forms the multiples 66, 181, 222 and 247 of
``S_I`` and ``S_Q`` by constant multipliers, picks and signs the four products of each pair, and rounds, in five
register stages. The multiples are built from sums of two terms, one sum per stage (181 as 4 x 45 + 1 and 45 as
5 x 9). The rounding adder is split at bit 8. One stage keeps the carry out of the low byte, and the next adds it to
the upper bits, which form the result.

Accumulation and metric
-----------------------

The five totals are ``T_h = sum over s of R_hs``. Each port keeps its partial totals in a ring of 16 entries that
moves one entry per active cycle, so a lane's partial total comes back exactly 16 cycles later, when its next
segment sum arrives. The ring is built as four banks of four entries that take turns: entry ``k`` lies in bank
``k mod 4``, and in each cycle only the bank whose head is read shifts, taking the new total at its back. Each bank
is thus clocked once in four cycles, where a plain ring of 2,080 flops would be clocked in every cycle of a search. ``|R| <= 257`` and ``|T| <= 2056``, so the 13-bit totals cannot overflow. The metric is

    M_h = min((T_hI^2 + T_hQ^2) >> 8, 65535)

The bound on ``T`` keeps ``M_h`` at or below 16,512, so the limit never acts and the RTL has no saturation.

Metric stream
-------------

A batch sends its records in the order sequence 0, positions ``P0`` to ``P0 + LANES - 1``, then sequence 1, then
sequence 2. Records of one sequence leave in consecutive cycles. Let ``n`` be the cycle in which the strobe of
sample ``P0 + LANES + 126`` is high at the pins. The record of lane ``i`` and sequence ``q`` then has
``metric_valid`` high in cycle

    n + 147 + q (128 + LANES) + i

``metric_busy`` is high from cycle ``n + 5`` through the cycle of the batch's last record, 3 (128 + LANES) + 14
cycles in all.

Example: with the built LANES = 14 and the search running from count 0, the first batch covers positions 0 to 13
and needs samples 0 to 140. If the strobe of sample 140 is in cycle 5,200, positions 0 to 13 of sequence 0 leave in
cycles 5,347 to 5,360, sequence 1 in 5,489 to 5,502 and sequence 2 in 5,631 to 5,644, and ``metric_busy`` is high
from 5,205 to 5,644.

A batch overruns when its last sample arrives while the previous batch is still busy, that is when its starting
strobe follows the previous batch's starting strobe by 3 (128 + LANES) + 15 cycles or less. At the nominal 36
cycles per sample this never happens. An overrun batch is dropped, its positions are never computed,
``metric_overrun`` pulses once, and the grid goes on with the next batch. ``cs_peak`` sees the gap in positions.

Sample ring
-----------

Every strobed sample is written as the word ``{4'b0, sample_iq}`` at ring index ``count mod 512``. Even indices
are in SRAM 0 and odd indices in SRAM 1, at word address ``index[8:1]``.

``cap_arm`` with ``cap_count = N`` arms a capture. The ring writes sample ``N`` and then stops writing, and
``cap_frozen`` goes high four cycles after that sample's strobe. The arm must reach the pins no later than the
strobe of sample ``N``, or the ring freezes only when the count comes round again. The frozen ring holds the 512
samples ``N - 511`` to ``N``. Searching goes on while the ring is frozen. ``cap_release`` unfreezes and disarms the
ring, and the next sample strobed in that cycle or later is written.

.. list-table:: Capture commands that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - ``cap_arm`` while armed
     - the new ``cap_count`` replaces the old one
   * - ``cap_arm`` while frozen
     - ignored
   * - ``cap_arm`` and ``cap_release`` in one cycle
     - the release wins and the arm is ignored
   * - ``rb_req`` while not frozen
     - ignored, no response

``rb_req`` with ``rb_addr`` (the ring index) reads one word. The response has ``rb_valid`` high exactly three
cycles after the request at the pins, with the word on ``rb_data``, so requests can come in every cycle and the
responses keep their order. A request is answered when the ring is frozen in the cycle after it, which holds for
every request made while ``cap_frozen`` is high and up to the cycle of ``cap_release``. The partition never holds a
response back, so the top may keep as many requests in flight as it has free response slots.

Clear, MBIST and reset
----------------------

``cfg_clear`` ends the batch in progress and drops its records still in the pipeline. The last record can leave two
cycles after the pulse. ``metric_busy`` falls, the batch grid restarts as described above, and the ring is
unfrozen and disarmed. Read requests from the cycle of the pulse on are not answered. The sample count, the ring's
contents and the MBIST result are kept.

``mbist_start`` starts the March C- test of both ring SRAMs at the core clock (``cs_mbist``). ``mbist_busy``,
``mbist_done`` and ``mbist_fail`` are the engine's outputs, one cycle late. The test overwrites the ring, so the top
starts it only while the partition is idle and sends ``cfg_clear`` afterwards.

``rst_n`` is the same core reset as the top's. It is asserted asynchronously, also with the clock stopped, it must
stay low for at least one core clock period, and it is released through two flops, so the port registers take their
first inputs at the third rising edge after ``rst_n`` rises. While in reset, every port register is cleared and no
input is taken. A reset clears the count (the next strobe carries 0), the batch grid, the pipeline, the capture
state and the MBIST result. The SRAM contents are kept. In the chip the partitions are never reset alone. A
partition reset alone, as in a test of the partition, restarts its count at 0, so its positions differ from the
top's count until the next core reset.
