Secondary step
==============

The secondary step takes one candidate of the working copy (position, N_ID2, hypothesis, fraction and metric), waits for the next SS burst of that cell, captures it in the four rings and reads it back. From the captured PSS it measures the exact timing and the residual frequency, and from the PSS and SSS of the four antennas it estimates the channel and finds N_ID1 by a coherent match of the 336 SSS candidates. It then reports the cell. The same unit also serves the tracking loop, which asks for the timing and residual frequency of a predicted burst.

The units are ``cs_readback`` (sequencer, burst prediction, capture and read-back, pass 1), ``cs_fft128`` (FFT and the shared complex multiplier), ``cs_chan_est`` (channel estimate and combining), ``cs_sss_gen`` (sequence generators) and ``cs_sss_match``. ``cs_readback`` holds the other four and the two SRAMs, so the top instantiates only ``cs_readback``. Every number format below is exact, and ``model/secondary.py`` follows it bit for bit.

Burst prediction and capture
----------------------------

A candidate at position ``pos`` repeats every burst period ``T`` (the BURST_PERIOD register, 2,048 or more). When the unit takes a candidate it samples the sample count ``now``, the count of the last sample strobed before the cycle that follows the take, and looks for the first whole multiple ``E = kT`` (k of 1 or more) for which ``pos + E - now`` and the corrected position ``Q - now`` (below), each taken as a signed 24-bit number, are at least 64 samples. This lead leaves time to arm the capture before the burst arrives, and it keeps every sample from ``Q - 55`` on after the take, so the rings write all of them after their last release.

The reference clock of the repeater is off by the same fraction as the carrier, so the sample clock drifts with the frequency offset. A cell seen at ``+f`` Hz means our clock runs slow by ``f / f_c``, and ``E`` nominal samples are counted as ``E (1 - f / f_c)``. We correct the predicted position by the hypothesis frequency ``f_h = (hyp - 2) 10`` kHz and the carrier ``C`` in MHz (CARRIER register):

.. code-block:: text

   corr = floor((2 E |h| + 100 C) / (200 C))     h = hyp - 2, corr = 0 when h = 0 or C = 0
   Q    = pos + E - sign(h) corr                 (mod 2^24)

For example, at 3,500 MHz, hypothesis 4 (+20 kHz) and ``E`` = 76,800 the correction is ``floor((307,200 + 350,000) / 700,000) = 0``, while at 700 MHz it is 2 samples. The division runs as a 28-step restoring division.

For hypotheses 0 to 2, ``Q`` is never earlier than ``pos + E``, so the first condition decides. For hypotheses 3 and 4 the correction moves ``Q`` earlier, and it can exceed the spare lead when ``E`` is large against the carrier: at 463 MHz and hypothesis 4 it is 86 samples for ``E`` = 2,000,000. The unit therefore finds the first ``E`` by ``pos + E - now`` alone, computes the correction, and while ``Q - now`` is below 64 it takes the next ``E`` and divides again. Each such step moves ``Q`` on by ``T`` less a correction that grows by at most ``T / 50 + 1``, so the search ends.

The capture is then armed with ``cap_count = Q + 456``, the same for all four partitions. When all four report ``cap_frozen``, each ring holds the samples ``Q - 55`` to ``Q + 456``. The step uses only ``Q - 4`` to ``Q + 405``.

Read-back
---------

The ring of antenna ``a`` is read with ``rb_req[a]`` and the shared ``rb_addr`` (sample count mod 512). Only one antenna is read at a time, one request per cycle. The partition answers 3 cycles after the request at its pins. We take every response into the multiplier pipeline in the cycle it arrives, and that pipeline never stalls, so the response slot is always free. A credit counter still limits the requests in flight to 8, so the full rate holds with a register stage each way at the top, and more stages only slow the read. A sample word is ``{4'b0, I[13:0], Q[13:0]}``.

Oscillator and derotation
-------------------------

Derotation uses a 20-bit phase accumulator. A frequency ``f`` (signed Hz, 16 bits) gives the increment

.. code-block:: text

   inc = floor((f 17896 + 32768) / 65536)

which is ``f 2^20 / 3.84e6`` to within 0.002%. The phase of sample ``m`` after the phase origin is ``(inc m) mod 2^20``, and its table index is ``((phase + 2048) >> 12) mod 256``, so the phase is quantized to 1/256 of a turn. The sine table holds ``S[r] = floor(16384 sin(2 pi r / 256) + 0.5)`` for r = 0 to 64 (65 entries, Q1.14), and cosine and sine of every index follow from the quadrant symmetry. A sample ``x`` is derotated to

.. code-block:: text

   w = cos(2 pi i / 256) - j sin(2 pi i / 256)        (Q1.14, from the table)
   z = (x w + 8192) >> 14                             (each part, arithmetic shift)

The 14-bit sample gives ``z`` within 16 bits.

Timing and residual frequency
-----------------------------

Pass 1 derotates by the hypothesis frequency ``f_h`` and correlates with the sign coefficients ``c_q[t]`` of the Correlator section. It takes the nine offsets ``j = 0..8`` (position ``Q - 4 + j``) one after the other, and for each offset the four antennas in turn. Each such read covers the 128 samples from ``Q - 4 + j``, with the phase origin at the first of them:

.. code-block:: text

   C_a(j) = sum_{t=0..127} z[t] conj(c_q[t])                        (24-bit I and Q)
   M(j)   = sum_a (C_aI(j) >> 8)^2 + (C_aQ(j) >> 8)^2               (34 bits, unsigned)

A constant phase does not change ``M``, so the phase origin of each read does not matter here. Reading the ring 36 times costs about 5,000 cycles, but we need only one correlator instead of nine.

The best offset ``j*`` is the largest ``M``, a tie going to the lower ``j``, and the measured position is ``P = Q - 4 + j*``. The fraction is found as in fine timing (search section), from ``M`` at ``j*`` and the difference of ``M-`` and ``M+``, the metrics at ``j* - 1`` and ``j* + 1``. It is 0 when ``j*`` is 0 or 8 or when ``M- = M+``. The four threshold tests run one a cycle, q = 8 first: when ``j*`` is 0 or 8, when ``M- = M+`` or when the q = 8 test passes (the clamp), the fraction is found after one step instead of four, and the result comes 3 cycles sooner (see Cycle count).

A second read of 128 samples from ``P`` (phase origin at ``P``) gives the two half sums of each antenna at that one offset. ``A_a`` covers t = 0 to 63 and ``B_a`` covers t = 64 to 127 (23 bits each). With ``a = A >> 7`` and ``b = B >> 7`` (16 bits each part) we form

.. code-block:: text

   Z = sum_a conj(a_a) b_a            (35-bit I and Q)

The angle of ``Z`` is the phase turned in 64 samples, plus a fixed angle that the sign coefficients put between the two halves of a clean PSS. It is taken by a CORDIC in vectoring mode with 14 iterations. When ``Z_I < 0`` the vector is first turned by half a turn (``Z = -Z``, angle 32768). Iteration ``i`` turns by ``+-atan(2^-i)``, toward ``y = 0``, with ``y >= 0`` counted as positive, and adds the table value ``round(atan(2^-i) 65536 / (2 pi))`` (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1). The CORDIC angle is 16-bit signed, 65536 to the turn. We subtract the fixed angle of the sequence, ``bias_q`` = 1419, 515 and -2750 for N_ID2 = 0, 1 and 2 (the angle of ``conj(A) B`` for the clean PSS, rounded), and wrap the result to 16 bits as ``theta``. Without this step the residual is off by +1.3, +0.5 and -2.5 kHz. One turn in 64 samples is 60 kHz, so

.. code-block:: text

   residual_hz = floor((theta 30000 + 16384) / 32768)        (-30,000 to +30,000)
   f_2         = sat16(f_h + residual_hz)

The largest raw sample part seen in pass 1 over the four antennas sets the channel scaling. ``L`` is its bit length (0 to 14, where the part -8192 gives 14).

Pass 2 and the FFT
------------------

Pass 2 derotates at ``f_2`` with a single phase origin at ``P``. The PSS samples ``P + t`` get phase ``inc_2 t`` and the SSS samples ``P + 274 + t`` get ``inc_2 (274 + t)``, so both symbols see the same phase reference. Each symbol of each antenna is written into the lower half of the FFT buffer SRAM (words 0 to 127), sample ``t`` at word ``bitrev7(t)``, as ``{I[15:0], Q[15:0]}``.

The FFT is a radix-2 decimation-in-time transform, done in place in those 128 words. Stage ``s`` (0 to 6, half span ``h = 2^s``) runs butterflies ``k = 0..63`` in order on the words

.. code-block:: text

   a = ((k >> s) << (s + 1)) | (k mod h)      b = a + h
   twiddle index 2 ((k mod h) << (6 - s))     (the oscillator table, so W = exp(-j 2 pi k' / 128))
   t  = (X[b] w + 8192) >> 14                 (17 bits)
   X[a] = sat16((X[a] + t + 1) >> 1)          X[b] = sat16((X[a] - t + 1) >> 1)

The halving in every stage makes the output ``Y[k] = (1/128) sum z[t] exp(-j 2 pi k t / 128)`` in natural order, so sequence element ``n`` is found in word ``n xor 64``. For a clean PSS of per-subcarrier amplitude ``g`` this gives ``Y = g d(n)``.

The FFT takes 66 slots of 4 cycles per stage (two reads and two writes of the single-port SRAM, with the writes two slots behind the reads), 1,848 cycles in all. Its complex multiplier is also the only one of the step. Pass 1, the combining, the match scores and the few conversions above all use it when the FFT is idle. It takes 17-bit operands and has a latency of 5 cycles (operand, partial product, whole product, sum and rounding registers). The complex product ``x w`` is formed from three real products instead of four:

.. code-block:: text

   k1 = (x_I + x_Q) w_I      k2 = x_I (w_Q - w_I)      k3 = x_Q (w_I + w_Q)
   (x w)_I = k1 - k3         (x w)_Q = k1 + k2

which give the same exact sums as the direct form, so the rounding that follows is unchanged. The three pre-sums (18 bits) are formed in the operand stage. Each 17 x 18 product is formed from three partial products, one for the signed top five bits of its 17-bit factor and one for each of that factor's two six-bit parts, and the next stage shifts them together. A whole product left almost no slack at the slow corner in a first synthesis, and two 17 x 9 partial products with the four-term sum in one stage still missed the clock in the placed top. The butterfly result is ready in the first cycle of the slot two slots later, so the FFT schedule does not depend on the fifth stage.

Channel estimate
----------------

The PSS FFT of every antenna is turned into the channel estimate before any SSS is read. With the common shift ``sh = max(0, L - 10)`` (at most 4) and ``d(n)`` the PSS of N_ID2 ``q``:

.. code-block:: text

   S_a[g] = sum_{n = 8g .. min(8g + 7, 126)} Y_a[n xor 64] d(n)       g = 0..15  (20 bits)
   H_a[n] = sat8(round(S_a[n >> 3] >> (sh + 3)))                        n = 0..126, H_a[127] = 0
   round(v >> s) = (v + 2^(s-1)) >> s                                  (arithmetic shift)

The estimate is the mean over each group of eight adjacent subcarriers. The other cells of a site send their PSS at the same time, and another cell's PSS times ``d(n)`` changes sign from subcarrier to subcarrier, so the mean suppresses it, while a flat or slowly varying channel passes. Taken subcarrier by subcarrier, the estimate would carry every other cell's PSS as an error as large as the wanted channel, and the combining would weigh the other cells' SSS with it. Element 127 is not in the sum, and group 15 sums seven elements and is still divided by 8. The shift is common to all four antennas, so the weights of the combining keep the ratios between antennas. For full-scale samples (``L`` = 14) a typical ``|H|`` is about 18, which leaves a factor of seven for frequency-selective peaks before saturation.

The channel SRAM holds one word per group. Word ``64 a + g`` of antenna ``a`` holds group ``g`` (0 to 15) in both halves, and words ``64 a + 16`` to ``64 a + 63`` are not written. The group's word is written in the cycle after its eighth element:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [31:24]
     - H_I of group g
   * - [23:16]
     - H_Q of group g
   * - [15:8]
     - H_I of group g
   * - [7:0]
     - H_Q of group g

Combining
---------

After the four channel estimates, the SSS of every antenna goes through the FFT and is combined into ``U`` in the upper half of the FFT buffer (word ``128 + n``, ``{U_I[15:0], U_Q[15:0]}``):

.. code-block:: text

   U[n] = sat16(U[n] + round((conj(H_a[n]) Y_a[n xor 64]) >> (sh + 2)))     n = 0..127, U starts at 0

Element ``n`` reads word ``64 a + (n >> 3)`` and takes ``H = 0`` for n = 127, so word 255 (n = 127) is always written as 0. Each element takes a slot of 3 cycles (read Y, read U, write U), 384 cycles for an antenna.

SSS match
---------

The match scores every N_ID1 (0 to 335) with the known N_ID2:

.. code-block:: text

   Z(N_ID1) = sum_{n=0..126} U[n] d_sss(n)                 (23-bit I and Q)
   score    = (Z_I >> 7)^2 + (Z_Q >> 7)^2                   (31 bits, unsigned)

Eight candidates are matched at once, those with the same ``m0`` and ``m1 = 8g`` to ``8g + 7``, in 42 passes in ascending N_ID1. The x0 bit comes from a 7-bit generator and the eight x1 bits from an 8-bit window that is advanced by ``x1(k + 8) = x1(k + 2) + x1(k + 1)``, both loaded from constant start states. The winner is the largest score, and a tie goes to the lower N_ID1. ``cs_sss_gen`` also steps the PSS sequence for the channel estimate.

Results
-------

Each candidate ends in one result pulse:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Cell (kind 01)
     - Tracking (kind 10)
   * - res_pci
     - 10
     - 3 N_ID1 + N_ID2
     - trk_pci
   * - res_pos
     - 24
     - P
     - P
   * - res_frac
     - 5
     - frac
     - frac
   * - res_freq_hz
     - 16
     - f_2
     - sat16(trk_freq_hz + residual_hz)
   * - res_quality
     - 7
     - leading-one index of the winning score
     - leading-one index of M(j*)

The leading-one index is 0 for a value of 0 and is capped at 127. The 64-bit report word is ``{kind[1:0], pci[9:0], pos[23:0], frac[4:0], freq_hz[15:0], quality[6:0]}`` from bit 63 down.

Tracking measurement
--------------------

The tracker asks for one burst at a time. The unit runs the capture and pass 1 of that burst with ``Q = trk_pos``, ``f_h = trk_freq_hz`` and N_ID2 = ``trk_pci mod 3``, and answers on the ``trk_resp`` signals and with a kind 10 result. The request must reach the unit at least 64 samples before ``trk_pos``. A request that waits behind another job and finds its burst too close or past is answered at once with ``trk_resp_skip``, and the tracker then holds its frequency word for that burst.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - trk_active
     - in
     - 1
     - the tracker holds a cell (bursts are shared, see below)
   * - trk_req
     - in
     - 1
     - pulse, request a measurement
   * - trk_pos
     - in
     - 24
     - predicted position of the burst's PSS
   * - trk_freq_hz
     - in
     - 16
     - current frequency of the cell, signed Hz
   * - trk_pci
     - in
     - 10
     - tracked cell
   * - trk_resp_valid
     - out
     - 1
     - pulse, measurement done or skipped
   * - trk_resp_skip
     - out
     - 1
     - with trk_resp_valid, the burst was not measured
   * - trk_meas_pos
     - out
     - 24
     - measured position P
   * - trk_meas_frac
     - out
     - 5
     - fraction, 1/16 sample
   * - trk_residual_hz
     - out
     - 16
     - residual frequency, signed Hz

Sharing bursts
--------------

The unit runs one job at a time. While ``trk_active`` is low, candidates are taken as they come. While it is high, identification and tracking take bursts in turn: after an identification the unit waits for the next tracking request before it takes another candidate, and after a tracking job a waiting candidate goes first. A request answered with a skip measured no burst and keeps the tracker's turn, so after an identification the next measured burst is the tracker's, and at most two bursts pass between two measurements while candidates wait (an identification that takes the tracker's burst, the skip, then the measurement). A request that arrives during a job is held (one deep). The held request is dropped when ``trk_active`` falls, and a tracking job that ends after ``trk_active`` has fallen raises neither ``res_valid`` nor ``trk_resp_valid``, as the interface specification states in its section on the frequency control word. ``trk_active`` can rise again only on an identification result, which no tracking job gives, so its level at the job's end tells whether tracking ended during the job. Note that a candidate then captures the burst after the one the tracker was given, because its prediction needs the 64-sample lead.

The rings are released (``cap_release``) as soon as the last sample of the job has been read, that is after the SSS of antenna 3 or after the second read of pass 1 for tracking. The partitions go on searching while their rings are frozen.

Candidates are taken in list order, entry 0 first, and ``cand_done`` is pulsed after the result of the last entry. Two entries of the same cell are both reported.

Debug reads
-----------

The register block reads the two SRAMs through ``dbg_req`` with ``dbg_sel`` (0 FFT buffer, 1 channel) and ``dbg_addr``. The data come with ``dbg_ack`` two cycles later. While a job is in progress the request is acknowledged in the next cycle with ``dbg_refused`` and no data, which the register block turns into PSLVERR.

Cycle count
-----------

Counted from the frozen rings to the result, as measured in simulation of the RTL with one register stage at the top on the read-back responses (run step-timing-1, ``make step-timing``):

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - pass 1, nine offsets by four antennas, second read, CORDIC
     - 5,889
   * - four PSS (load, FFT, channel estimate)
     - 8,488
   * - four SSS (load, FFT, combining)
     - 9,524
   * - match, 42 passes of 144 cycles, and the result
     - 6,051
   * - total for a candidate
     - 29,952
   * - total for a tracking measurement
     - 5,876

The step does not run a fixed count. When pass 1's fraction is found after one step (``j*`` at 0 or 8, ``M- = M+``, or the clamp), the result comes 3 cycles sooner: 29,949 and 5,873 cycles. Counted from the strobe of the sample that froze the rings, a candidate's result comes 29,958 cycles later, or 29,955, and a tracking result 5,882, or 5,879.

The budget is one whole step between two bursts at the shortest burst period of 2,048 samples, 73,728 cycles, with at least 10% of it to spare, so a step may take at most 66,355 cycles. A candidate takes 29,952 cycles (about 832 samples, 40.6% of the period) and a tracking measurement 5,876 (8.0%). The rings are released 21,659 cycles after they froze. The capture itself waits for the burst, which is up to one burst period.

The step's duration also decides which burst the next candidate of a list captures, since the unit samples ``now`` when it takes the candidate, and every report carries the captured burst's position. The testbench's cases were generated for a step of this length. With the step stalled after the match by 1,000, 2,000, 3,000 or 3,500 cycles all their runs pass; with 4,000 or more the cases ``multicell`` and ``workload`` report fewer cells than their model, because a candidate then captures a later burst (run step-timing-1). A slower, smaller step that the budget above allows therefore needs new bench cases. (With 1,500 the ``workload`` run fails as well, on its busy probe: a debug read falls in the few idle cycles between two jobs, and the next job has started before the bench reads the status. The test plan lists this as a weakness of the bench.)
