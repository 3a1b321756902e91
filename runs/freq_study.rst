Accuracy of the reported frequency offset
=========================================

A report's freq_hz is the frequency that pass 1 derotated by plus the residual it measured from the angle between
the two half sums of the PSS correlation. For a cell alone that angle holds only the offset and the noise. The other
cells of a site send their PSS on the same samples at the same offset, so they are derotated with the wanted cell,
and their part in each half sum depends only on the channel. The residual of a cell of a site therefore carries a
bias that stays the same from burst to burst. The tracker adds every residual to its f and derotates the next burst
by it, so f reaches the measured offset within a few bursts and keeps the bias for as long as the channel holds.

Run freq-study-1 measured both with ``model/freq_study.py`` as commit a4d1790 holds it, on the model of that commit
(its ``model/ssb_gen.py`` then differed only in the ``drift_lead`` case, which no scene here uses). Each scene is one loop as long as the run, with a burst every 2,048 samples, so every burst has its own
noise. The PSS lies on a whole sample between 200 and 1,499, and the offset is drawn within 15 kHz, the same for
every cell of a site. A site has three cells, one on each N_ID2. Amplitudes are 110 to 150, every cell has a complex
Gaussian gain of unit mean power on each antenna and there is no antenna delay. The sum is scaled to 600 LSB rms
per part, and noise is added after the scaling. The chain runs at 40 cycles a sample with WINDOW 2000,
BURST_PERIOD 2048, THRESHOLD 3000, QSHIFT 8 and CARRIER 3500.

For the reports, the search runs for seven burst periods and identifies every entry of every copy, as in the bench's
expected results, and we take the error of every report whose PCI is one of the scene's cells. For tracking, the
same search runs on a loop of 48 periods, for at most seven of them, and the tracker locks through TRACK_PCI on the
weakest cell that the search identified, by power summed over the antennas. The search is cleared at the lock, and
the copy's later entries are not identified. The tracker and the secondary step's tracking jobs then run as in the
chain model's tracking after a lock. We drop the first 10 measured bursts and take the mean error of the next 20
tracking reports' freq_hz, which equals the tracker's f after each burst. ``fcw_word`` is not read because it
integrates f. With no clock loop closed in the model it ramps, so it says nothing about the offset.

.. code-block:: text

   python3 model/freq_study.py --site 96 --alone 32 --track-site 24 --track-alone 16 --seed 2026 --jobs 4
   python3 model/freq_study.py --site 0 --alone 32 --track-site 0 --track-alone 16 --noise 30 --seed 2026 --jobs 4
   python3 model/freq_study.py --site 96 --alone 0 --track-site 24 --track-alone 0 --noise 30 --seed 2026 --jobs 4

The three commands took 619 s, 161 s and 476 s at 4 jobs, with ``OPENBLAS_NUM_THREADS=1``. Each group of scenes has
its own generator, so the scenes at 30 LSB are those at 150 LSB with less noise.

Results
-------

====== ===== ====== =========== ======= ========== ======= =========
Noise  Kind  Scenes Cells found Reports Worst (Hz) > 1 kHz > 1.5 kHz
====== ===== ====== =========== ======= ========== ======= =========
150    site  96     213 of 288  484     -1,637     16      1
150    alone 32     32 of 32    125     -328       0       0
30     site  96     215 of 288  485     -1,426     12      0
30     alone 32     32 of 32    125     -148       0       0
====== ===== ====== =========== ======= ========== ======= =========

Every report named one of the scene's cells. The reports more than 1 kHz off came from cells 0 to 4.5 dB below the
strongest of their site, and the strongest cells' own 249 reports read up to 1,059 Hz off at 150 LSB. The cells that
were never reported are the weaker ones. At the first burst of the 150 LSB scenes, 78 of the 288 cells of a site
peaked below THRESHOLD in the search's combined metric, every cell more than 4.5 dB below the strongest of its site
among them (a check run once beside this record, with ``ssb_gen.cell_peaks`` on the same scenes).

====== ===== ====== ================================= ============= ========================
Noise  Kind  Scenes Settled error, smallest to worst  Over 300 Hz   Spread over the 20 bursts
====== ===== ====== ================================= ============= ========================
150    site  24     +51 to +1,760 Hz                  15            120 to 232 Hz rms
150    alone 16     +2 to -28 Hz                      0             62 to 116 Hz rms
30     site  24     +13 to +1,740 Hz                  16            24 to 70 Hz rms
30     alone 16     0 to -21 Hz                       0             13 to 26 Hz rms
====== ===== ====== ================================= ============= ========================

The settled errors of a site hardly move when the noise falls from 150 to 30 LSB, which is what a bias fixed by the
channel gives. The worst scene's cell, 2.9 dB below the strongest of its site, read these lines at 150 LSB and 30 LSB:

.. code-block:: text

   kind   scene  pci rank dB below lock Hz  mean Hz    min    max   std
   site      12  840    0      2.9   +1611  +1760.2  +1536  +2133 147.0
   site      12  840    0      2.9   +1697  +1740.3  +1657  +1828  45.0

The tracked cell was the weakest of its site in 9 of 24 scenes at 150 LSB and 10 of 24 at 30 LSB, because the
search did not report the weaker ones in the others. The error at the lock and the settled error agree to a few
hundred hertz, and the settled one can be the larger, because pass 1 of an identification derotates by the
hypothesis frequency and tracking by f.

What was not checked
--------------------

The figures come from the model alone; no scene was simulated on the RTL. Sites between samples, antenna delays,
channels that vary across the band or in time, the sample clock's drift, cells of different sites at other offsets
and offsets beyond 15 kHz were not played. Tracking ran with the search off, not with identification taking every
other burst. The counts come from about a hundred scenes of each kind and bound nothing, and a channel less
favourable than those drawn can bias a cell of a site further.
