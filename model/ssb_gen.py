#!/usr/bin/env python3
"""NR SS burst test signals for the top-level testbench."""

import argparse
import copy
import math
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

SAMPLE_RATE = 3.84e6
SYMBOL = 128
CP = 9
CYCLES_PER_SAMPLE = 36
IQ_MAX = (1 << 13) - 1

# Case file layout: 64-bit words addressed by $readmemh
CONFIG_BASE = 0x000
TRUTH_BASE = 0x040
CAND_BASE = 0x080
COUNT_BASE = 0x0A0
REPORT_BASE = 0x0C0
REPORT_MAX = 0x140
FFT_BASE = 0x200
CHAN_BASE = 0x300
TRACK_BASE = REPORT_MAX
TRACK_MAX = 16
CASE_WORDS = 0x400
MAX_CELLS = 12
MAX_DROPS = 4

CONFIG_FIELDS = [
    "lanes", "loop", "run", "window", "burst_period", "threshold", "qshift", "carrier_mhz",
    "skew0", "skew1", "skew2", "skew3", "drops", "drop0", "drop1", "drop2", "drop3",
    "cells", "model", "seed", "reset_end", "drift", "cycles",
]
COUNT_FIELDS = [
    "miss0", "miss1", "miss2", "miss3", "overrun", "list_drop", "burst_skip", "report_drop", "cell_count",
]


# Sequences of 3GPP TS 38.211, 7.4.2.2 and 7.4.2.3

def m_sequence(taps, start):
    x = list(start)
    for i in range(127 - 7):
        x.append(sum(x[i + t] for t in taps) % 2)
    return x


def d_pss(nid2):
    x = m_sequence((4, 0), [0, 1, 1, 0, 1, 1, 1])
    return np.array([1 - 2 * x[(n + 43 * nid2) % 127] for n in range(127)], dtype=float)


def d_sss(nid1, nid2):
    x0 = m_sequence((4, 0), [1, 0, 0, 0, 0, 0, 0])
    x1 = m_sequence((1, 0), [1, 0, 0, 0, 0, 0, 0])
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    return np.array([(1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127]) for n in range(127)],
                    dtype=float)


def ofdm_symbol(bins):
    """128 time samples of a symbol from bins -64..63 (index 0 is bin -64), CP in front."""
    spectrum = np.zeros(SYMBOL, dtype=complex)
    for k, value in enumerate(bins):
        spectrum[(k - 64) % SYMBOL] = value
    body = np.fft.ifft(spectrum) * SYMBOL
    return np.concatenate([body[-CP:], body])


def ssb_bins(pci, rng):
    """Bins -64..63 of the four SSB symbols: PSS, PBCH, SSS, PBCH, with PBCH as random QPSK over the whole band."""
    nid1, nid2 = divmod(pci, 3)
    pss = np.append(d_pss(nid2), 0.0)
    sss = np.append(d_sss(nid1, nid2), 0.0)
    qpsk = lambda: (rng.choice([-1.0, 1.0], SYMBOL) + 1j * rng.choice([-1.0, 1.0], SYMBOL)) / math.sqrt(2)
    return [pss, qpsk(), sss, qpsk()]


def ssb(pci, rng):
    return np.concatenate([ofdm_symbol(bins) for bins in ssb_bins(pci, rng)])


# Channel

def delayed(signal, delay):
    """Circular delay by a real number of samples, exact for a signal that repeats every loop."""
    n = len(signal)
    freqs = np.fft.fftfreq(n)
    return np.fft.ifft(np.fft.fft(signal) * np.exp(-2j * np.pi * freqs * delay))


def cell_waveform(cell, loop, rng):
    """One cell as received before the antenna channels: SSBs at integer positions, unit RMS."""
    burst = ssb(cell["pci"], rng)
    burst = burst / np.sqrt(np.mean(np.abs(burst) ** 2))
    x = np.zeros(loop, dtype=complex)
    whole = int(math.floor(cell["pos"]))
    for start in range(whole, whole + loop, cell.get("every", loop)):
        for k, value in enumerate(burst):
            x[(start - CP + k) % loop] += value
    return x, cell["pos"] - whole


def clock_rate(cell, case):
    """Our sample clock against the cell's, when it drifts with the cell's offset."""
    if not case.get("drift"):
        return 1.0
    return 1.0 - cell.get("freq_hz", 0.0) / (case["carrier_mhz"] * 1e6)


def burst_positions(cell, case):
    """First useful PSS sample of every burst of the cell inside the loop, as we count samples."""
    every = cell.get("every", case["loop"])
    if not case.get("drift"):
        return [cell["pos"] + e for e in range(0, case["loop"], every)]
    rate = clock_rate(cell, case)
    positions = []
    nominal = 0
    while cell["pos"] + nominal * rate < case["loop"]:
        positions.append(cell["pos"] + nominal * rate)
        nominal += every
    return positions


def drifting_waveform(cell, case, bins, delay):
    """One cell with its bursts drawn at any real time, stretched by the clock rate, or at the nominal rate when the
    case's drift is "bursts". Nothing wraps around the loop's end, so the loop is played once."""
    loop = case["loop"]
    stretch = 1.0 if case["drift"] == "bursts" else clock_rate(cell, case)
    scale = np.sqrt(np.mean(np.abs(np.concatenate([ofdm_symbol(b) for b in bins])) ** 2))
    offsets = np.arange(SYMBOL) - 64
    n = np.arange(loop)
    x = np.zeros(loop, dtype=complex)
    for start in burst_positions(cell, case):
        elapsed = (n - start - delay) / stretch
        for symbol, spectrum in enumerate(bins):
            t = elapsed - symbol * (SYMBOL + CP)
            inside = (t >= -CP) & (t < SYMBOL)
            phases = np.exp(2j * np.pi * np.outer(t[inside], offsets) / SYMBOL)
            x[inside] += phases @ spectrum
    return x / scale


def antenna_streams(case, rng):
    loop = case["loop"]
    k = np.arange(loop)
    out = np.zeros((4, loop), dtype=complex)
    for cell in case["cells"]:
        if case.get("drift"):
            bins = ssb_bins(cell["pci"], rng)
        else:
            x, frac = cell_waveform(cell, loop, rng)
        amplitude = cell.get("amplitude", 10 ** (cell.get("power_db", 0.0) / 20))
        rotation = np.exp(2j * np.pi * cell.get("freq_hz", 0.0) * k / SAMPLE_RATE)
        for a in range(4):
            gain = cell["gains"][a] if "gains" in cell else np.exp(2j * np.pi * rng.random())
            spread = cell["spread"][a] if "spread" in cell else 0.3 * rng.random()
            if case.get("drift"):
                received = drifting_waveform(cell, case, bins, spread)
            else:
                received = delayed(x, frac + spread)
            out[a] += amplitude * gain * received * rotation
    noise_db = case.get("noise_db")
    if noise_db is not None:
        sigma = 10 ** (noise_db / 20) / math.sqrt(2)
        out += sigma * (rng.standard_normal((4, loop)) + 1j * rng.standard_normal((4, loop)))
    return out


def to_words(streams, scale):
    i = np.clip(np.round(streams.real * scale), -IQ_MAX - 1, IQ_MAX).astype(np.int64)
    q = np.clip(np.round(streams.imag * scale), -IQ_MAX - 1, IQ_MAX).astype(np.int64)
    return ((i & 0x3FFF) << 14) | (q & 0x3FFF)


# Port timing

def lost_valids(case):
    """Valids the core never sees: the case's drops, and those driven before the core reset ends."""
    lost = set(tuple(d) for d in case.get("drop", []))
    skew = case.get("skew", [0, 0, 0, 0])
    cycles = case.get("cycles", CYCLES_PER_SAMPLE)
    for a in range(4):
        n = 0
        while n * cycles + skew[a] < case.get("reset_end", 0):
            lost.add((n, a))
            n += 1
    return lost


def valid_cycles(case):
    """Port cycles of every antenna's valids, relative to the first sample period."""
    lost = lost_valids(case)
    spacing = case.get("cycles", CYCLES_PER_SAMPLE)
    cycles = []
    for a in range(4):
        skew = case.get("skew", [0, 0, 0, 0])[a]
        cycles.append([n * spacing + skew for n in range(case["run"]) if (n, a) not in lost])
    return cycles


def presented(words, case):
    """Per antenna, the sample that each strobe carries: the loop played over the run, zero for a lost valid.
    A valid lost in reset does not shift the others, because the antenna's next valid opens the next slot."""
    n = np.arange(case["run"]) % case["loop"]
    streams = words[:, n].copy()
    for sample, antenna in lost_valids(case):
        streams[antenna, sample] = 0
    return streams


# Cases

def lanes_of_package():
    text = open(os.path.join(ROOT, "rtl", "cs_pkg.sv")).read()
    return int(re.search(r"LANES\s*=\s*(\d+)", text).group(1))


def random_pci(rng, nid2):
    return 3 * int(rng.integers(0, 336)) + nid2


def build_cases(lanes):
    """Cases in run order. A loop of 2048 samples turns a 15 kHz offset by whole cycles, so only
    cells at +-15 kHz may have an SSB across the loop's end; the others keep clear of it."""
    rng = np.random.default_rng(2024)
    cases = {}

    # Peak load: two cells identified back to back at +-20 kHz
    cases["workload"] = dict(
        loop=2048, run=4150, window=1616, burst_period=2048, noise_db=-6.0,
        cells=[dict(pci=random_pci(rng, 0), pos=150.0, freq_hz=-20000.0),
               dict(pci=random_pci(rng, 2), pos=1600.5, freq_hz=20000.0, power_db=-3.0)])

    # R1: cell A with two SSBs at a half-sample offset, B 2 dB and C 6 dB weaker on the other
    # sequences. The slots are 1,450 samples apart and are given in list order, so that every
    # capture takes the burst right after the previous step.
    pci_a = random_pci(rng, 1)
    cases["multicell"] = dict(
        loop=2048, run=7020, window=1616, burst_period=2048, noise_db=-10.0,
        slots=[150, 1600, 1002, 404],
        cells=[dict(pci=pci_a, frac=0.5, freq_hz=5000.0),
               dict(pci=pci_a, frac=0.5, freq_hz=5000.0, power_db=-1.0),
               dict(pci=random_pci(rng, 2), freq_hz=-5000.0, power_db=-2.0),
               dict(pci=random_pci(rng, 0), freq_hz=15000.0, power_db=-6.0)])

    # Exact tie: two identical noiseless SSBs of one cell give equal metrics
    cases["tie"] = dict(
        loop=2048, run=2400, window=2048, burst_period=2048, noise_db=None,
        cells=[dict(pci=random_pci(rng, 0), pos=150.0, freq_hz=0.0, every=1024,
                    gains=[1, 1j, -1, -1j], spread=[0, 0, 0, 0])])

    # R3: antennas 1 to 3 late by 1, 3 and 17 cycles, antenna 2 drops a valid inside the PSS
    cases["skew"] = dict(
        loop=2048, run=1350, window=1024, burst_period=2048, noise_db=-8.0,
        skew=[0, 1, 3, 17], drop=[(650, 2)],
        cells=[dict(pci=random_pci(rng, 2), pos=600.0, freq_hz=1000.0)])

    # R6: the PSS at lane offsets LANES-4 .. LANES-1 of a batch
    cases["lanes"] = dict(
        loop=2048, run=2400, window=2048, burst_period=2048, noise_db=-8.0,
        cells=[dict(pci=random_pci(rng, k % 3), pos=float(lanes * (4 + 30 * k) + lanes - 4 + k),
                    freq_hz=2000.0 * (k - 1.5))
               for k in range(4)])

    # R7 and R4: one cell tracked at the shortest burst period
    cases["track"] = dict(
        loop=2048, run=12900, window=128, burst_period=2048, noise_db=-8.0,
        cells=[dict(pci=random_pci(rng, 1), pos=60.25, freq_hz=-15000.0)])

    # Restart after a core reset: one cell in the first window
    cases["restart"] = dict(
        loop=2048, run=1400, window=1024, burst_period=2048, noise_db=-8.0,
        cells=[dict(pci=random_pci(rng, 0), pos=500.0, freq_hz=0.0)])

    # Review cases S1 to S3 in one run. Antenna 0 leads the others by 10 cycles and its first valid
    # falls into the core reset. Two cells about 3 samples apart share every window of one burst
    # period, so the second window ends while the copy is still in process. The sample clock drifts
    # with each cell's offset at a 14 MHz carrier, so the +20 kHz cell's capture 4,096 samples on
    # moves 5.9 samples, beyond the 4-sample span of pass 1.
    cases["aligned"] = dict(
        loop=4870, run=4870, window=2048, burst_period=2048, noise_db=-8.0, carrier_mhz=14, drift=True,
        skew=[0, 10, 10, 10], reset_end=5,
        cells=[dict(pci=random_pci(rng, 0), pos=300.0, freq_hz=-10000.0, every=2048),
               dict(pci=random_pci(rng, 1), pos=303.0, freq_hz=20000.0, every=2048, power_db=-2.0)])

    # Three cells of one site, one on each N_ID2, with their PSS on the same sample and no noise. In every PSS bin
    # of one cell lie the PSS bins of the other two, which the channel estimate has to average out. Seed 299 draws
    # antenna gains for which an estimate taken element by element reports PCI 260 as 815.
    cases["cotimed"] = dict(
        loop=2048, run=8450, window=2000, burst_period=2048, noise_db=None, threshold=3000, seed=299,
        cells=[dict(pci=36, pos=1000.0, freq_hz=0.0, spread=[0, 0, 0, 0]),
               dict(pci=148, pos=1000.0, freq_hz=0.0, power_db=-0.3, spread=[0, 0, 0, 0]),
               dict(pci=260, pos=1000.0, freq_hz=0.0, power_db=-0.6, spread=[0, 0, 0, 0])])

    # Fine timing between samples: one cell 0.24 of a sample early and one 0.24 late, with no antenna delay and
    # 30 LSB of noise added after the scaling. The second cell's first list is dropped while the first is
    # identified, and its next one comes after that identification.
    cases["fraction"] = dict(
        loop=2048, run=7300, window=200, burst_period=2048, noise_db=None, noise_lsb=30.0, threshold=3000,
        cells=[dict(pci=random_pci(rng, 1), pos=600.0 - 0.24, freq_hz=0.0, spread=[0, 0, 0, 0]),
               dict(pci=random_pci(rng, 2), pos=1900.0 + 0.24, freq_hz=0.0, spread=[0, 0, 0, 0])])

    # Bursts shared by tracking and identification: four cells 420 samples apart without noise, so that every list
    # holds four candidates and candidates wait while the first cell is tracked. Their amplitudes fall from 170 to
    # 110, and the level is raised to an RMS of 1,000 so that the weakest peak still clears THRESHOLD 3000. Only the
    # last PBCH symbol of the fourth cell runs over the loop's end, where its offset turns the phase.
    cases["sharing"] = dict(
        loop=2048, run=18 * 2048, window=2000, burst_period=2048, noise_db=None, threshold=3000, rms=1000.0,
        cells=[dict(pci=random_pci(rng, 0), pos=300.0, freq_hz=3000.0, amplitude=170.0),
               dict(pci=random_pci(rng, 1), pos=720.0, freq_hz=-7000.0, amplitude=150.0),
               dict(pci=random_pci(rng, 2), pos=1140.0, freq_hz=11000.0, amplitude=130.0),
               dict(pci=random_pci(rng, 0), pos=1560.0, freq_hz=-12000.0, amplitude=110.0)])

    # Three cells of one site, one on each N_ID2, with their PSS on the same whole sample, a random gain for each
    # cell on each antenna and 30 LSB of noise. The other two cells' PSS lay a floor of a few percent of the peak
    # under both neighbours of each cell's peak, which fine timing must not read as an offset.
    cases["cosited"] = dict(
        loop=2048, run=7 * 2048, window=2000, burst_period=2048, noise_db=None, noise_lsb=30.0, threshold=3000,
        cells=[dict(pci=126, pos=1000.0, freq_hz=-14632.0, amplitude=150.0, spread=[0, 0, 0, 0]),
               dict(pci=238, pos=1000.0, freq_hz=-14632.0, amplitude=130.0, spread=[0, 0, 0, 0]),
               dict(pci=350, pos=1000.0, freq_hz=-14632.0, amplitude=110.0, spread=[0, 0, 0, 0])])

    # The sample clock drifts at a 1 MHz carrier, so the +20 kHz cell's bursts come 41 samples early per period. At
    # 40 cycles a sample that cell is taken right after the first entry's result, 105 samples ahead of the burst two
    # periods on before the correction and 23 samples ahead of it after the correction of 82, less than the 64-sample
    # lead, so the step waits for the burst after it. A take up to 40 samples earlier or 41 samples later still falls
    # in that gap. The bursts are placed by the clock model but drawn at the nominal rate, because a 2% stretch smears
    # the PSS below THRESHOLD.
    cases["drift_lead"] = dict(
        loop=7300, run=7300, window=2000, burst_period=2048, noise_db=None, noise_lsb=30.0, threshold=3000,
        carrier_mhz=1, drift="bursts",
        cells=[dict(pci=417, pos=1500.0, freq_hz=-10000.0, every=2048, amplitude=150.0, spread=[0, 0, 0, 0]),
               dict(pci=689, pos=781.0, freq_hz=20000.0, every=2048, amplitude=120.0, spread=[0, 0, 0, 0])])

    for seed, (name, case) in enumerate(cases.items()):
        case["name"] = name
        case.setdefault("seed", 100 + seed)
        case["cycles"] = CYCLES_PER_SAMPLE
        case.setdefault("skew", [0, 0, 0, 0])
        case.setdefault("drop", [])
        case.setdefault("carrier_mhz", 3500)
    return cases


GRADE_CYCLES = 40


def grade_cases(lanes):
    """Cases of the 153.6 MHz grade, 40 cycles a sample, named NAME_40, with expected values formed at 40 cycles.
    Each takes the cells and seed of its 36-cycle case, and three differ from it.

    multicell_40: the step takes 29,961 cycles from the freezing sample to the next job, 832 samples at 36 cycles
    and 749 at 40. A candidate takes the first burst at least 64 samples after that, so a burst that comes about
    1,310 samples after the previous entry's (456 + 749 + 64 = 1,269 at the least, 456 + 832 + 64 = 1,352 at 36) is
    taken at 40 cycles and missed at 36, by about 41 samples either way. Entries 1 and 2 follow that rule, entry 3
    lies well clear of it.
    skew_40: antenna 1 leads, and antennas 3, 0 and 2 follow 5, 11 and 17 cycles later, the last one at the end of
    the 17-cycle slot.
    track_40: also holds the first three bursts that the tracker measures after its lock."""
    base = build_cases(lanes)
    cases = {}
    for name, case in base.items():
        grade = copy.deepcopy(case)
        grade["name"] = f"{name}_{GRADE_CYCLES}"
        grade["cycles"] = GRADE_CYCLES
        cases[grade["name"]] = grade
    cases["multicell_40"].update(run=7650, slots=[100, 1410, 672, 1000])
    cases["skew_40"].update(skew=[11, 0, 17, 5])
    cases["track_40"].update(track_bursts=3)
    return cases


# Expected values

def model_expectation(case, streams, lanes):
    """Results of the whole-chain model, or None when it cannot run."""
    try:
        import chain
    except ImportError as error:
        print(f"  {case['name']}: no chain model ({error}), expected results not written")
        return None
    runner = getattr(chain, "run_bench_case", None)
    if runner is None:
        print(f"  {case['name']}: chain model has no run_bench_case(), expected results not written")
        return None
    return runner(streams=streams, valid_cycles=valid_cycles(case), lanes=lanes, qshift=case["qshift"],
                  window=case["window"], threshold=case["threshold"], burst_period=case["burst_period"],
                  carrier_mhz=case["carrier_mhz"], cycles_per_sample=case["cycles"],
                  track_bursts=case.get("track_bursts", 0))


def cell_peaks(case, streams, lanes):
    """Each cell's best combined metric near its position, and the largest metric away from every
    cell, from the partition model. None without the model."""
    try:
        import partition
    except ImportError:
        return None, None
    loop = case["loop"]
    span = streams[:, np.arange(loop + SYMBOL + lanes) % loop]
    combined = {}
    for a in range(4):
        for pos, seq, values in partition.correlate(span[a], case["qshift"], lanes):
            key = (pos, seq)
            combined[key] = [c + v for c, v in zip(combined.get(key, [0] * 5), values)]
    best = {key: max(values) for key, values in combined.items()}
    peaks = []
    for cell in case["cells"]:
        seq = cell["pci"] % 3
        centre = int(round(cell["pos"])) % loop
        peaks.append(max(best.get(((centre + d) % loop, seq), 0) for d in (-1, 0, 1)))
    near = {(int(round(p)) + d) % loop for c in case["cells"] for d in range(-3, 4)
            for p in burst_positions(c, case)}
    off_peak = max((v for (pos, seq), v in best.items() if pos not in near), default=0)
    return peaks, off_peak


def estimate_threshold(case, streams, lanes):
    """Half the weakest cell's combined peak, or a fixed guess without the partition model."""
    peaks, off_peak = cell_peaks(case, streams, lanes)
    if peaks is None:
        return 2000
    threshold = min(peaks) // 2
    if threshold <= off_peak:
        print(f"  {case['name']}: warning, threshold {threshold} not above off-peak metric {off_peak}")
    return min(threshold, (1 << 18) - 1)


def hex_line(value, digits):
    return format(int(value) & ((1 << (4 * digits)) - 1), f"0{digits}x")


def sampled(case):
    """14-bit words of the case, scaled to an RMS of 600 per component (or the case's rms). Noise given in LSB
    (noise_lsb, per component) is added after the scaling."""
    rng = np.random.default_rng(case["seed"])
    analog = antenna_streams(case, rng)
    rms = np.sqrt(np.mean(np.abs(analog) ** 2) / 2)
    scale = case.get("rms", 600.0) / rms
    if "noise_lsb" in case:
        noise = case["noise_lsb"] * (rng.standard_normal(analog.shape) + 1j * rng.standard_normal(analog.shape))
        return to_words(analog * scale + noise, 1.0)
    return to_words(analog, scale)


def place_in_list_order(case, lanes):
    """Give the cells the case's slots in the order the candidate list will hold them (largest
    metric first), so that the secondary step meets each next burst in time."""
    order = list(range(len(case["cells"])))
    for _ in range(4):
        for slot, index in zip(case["slots"], order):
            cell = case["cells"][index]
            cell["pos"] = slot + cell.get("frac", 0.0)
        peaks, _ = cell_peaks(case, sampled(case), lanes)
        if peaks is None:
            return
        ranked = sorted(order, key=lambda index: -peaks[index])
        if ranked == order:
            return
        order = ranked
    print(f"  {case['name']}: warning, list order did not settle")


def write_case(case, lanes, command, out_root):
    case["qshift"] = 8
    if "slots" in case:
        place_in_list_order(case, lanes)
    words = sampled(case)
    if "threshold" not in case:
        case["threshold"] = estimate_threshold(case, words, lanes)
    streams = presented(words, case)
    expected = model_expectation(case, streams, lanes)

    folder = os.path.join(out_root, case["name"])
    os.makedirs(folder, exist_ok=True)
    header = f"// Generated by {command}, do not edit\n"

    with open(os.path.join(folder, "samples.hex"), "w") as f:
        f.write(header)
        for n in range(case["loop"]):
            f.write("".join(hex_line(words[a, n], 7) for a in (3, 2, 1, 0)) + "\n")

    image = [0] * CASE_WORDS
    config = dict(lanes=lanes, loop=case["loop"], run=case["run"], window=case["window"],
                  burst_period=case["burst_period"], threshold=case["threshold"], qshift=case["qshift"],
                  carrier_mhz=case["carrier_mhz"], drops=len(case["drop"]), cells=len(case["cells"]),
                  model=0 if expected is None else 1, seed=case["seed"], reset_end=case.get("reset_end", 0),
                  drift=int(bool(case.get("drift", False))),
                  cycles=0 if case["cycles"] == CYCLES_PER_SAMPLE else case["cycles"])
    for a in range(4):
        config[f"skew{a}"] = case["skew"][a]
    for k, (sample, antenna) in enumerate(case["drop"][:MAX_DROPS]):
        config[f"drop{k}"] = (antenna << 24) | sample
    for k, field in enumerate(CONFIG_FIELDS):
        image[CONFIG_BASE + k] = config.get(field, 0)

    for k, cell in enumerate(case["cells"][:MAX_CELLS]):
        freq = int(round(cell.get("freq_hz", 0.0)))
        position = int(round(cell["pos"] * 16))
        image[TRUTH_BASE + 4 * k] = cell["pci"]
        image[TRUTH_BASE + 4 * k + 1] = position & 0xFFFFFFFF
        image[TRUTH_BASE + 4 * k + 2] = freq & 0xFFFFFFFF
        image[TRUTH_BASE + 4 * k + 3] = cell.get("every", case["loop"])

    if expected is not None:
        copies = expected.get("copies") or [expected.get("candidates", [])]
        for k, entry in enumerate(copies[0][:8]):
            image[CAND_BASE + 3 * k] = entry["metric"]
            image[CAND_BASE + 3 * k + 1] = entry["pos"]
            image[CAND_BASE + 3 * k + 2] = ((1 << 31) | ((entry["frac"] & 0x1F) << 5)
                                            | (entry["hyp"] << 2) | entry["seq"])
        for k, field in enumerate(COUNT_FIELDS):
            image[COUNT_BASE + k] = expected.get("counters", {}).get(field, 0)
        reports = expected.get("reports", [])[:REPORT_MAX - REPORT_BASE - 1]
        image[REPORT_BASE] = len(reports)
        for k, word in enumerate(reports):
            image[REPORT_BASE + 1 + k] = word
        for k, word in enumerate(expected.get("fft_image", [])[:256]):
            image[FFT_BASE + k] = word
        for k, word in enumerate(expected.get("chan_image", [])[:256]):
            image[CHAN_BASE + k] = word
        tracked = expected.get("tracked", [])[:TRACK_MAX]
        if tracked:
            image[TRACK_BASE] = len(tracked)
            for k, burst in enumerate(tracked):
                image[TRACK_BASE + 1 + 2 * k] = burst["word"]
                image[TRACK_BASE + 2 + 2 * k] = ((burst["residual_hz"] & 0xFFFF) << 24) | burst["fcw"]

    with open(os.path.join(folder, "case.hex"), "w") as f:
        f.write(header)
        for k, value in enumerate(image):
            f.write(hex_line(value, 16) + "\n")

    cells = ", ".join(f"pci {c['pci']} at {c['pos']} {c.get('freq_hz', 0.0):+.0f} Hz" for c in case["cells"])
    print(f"  {case['name']}: {case['loop']} samples, threshold {case['threshold']}, {cells}")


# Fine timing tables of release 1.3's bench

def shifted_word(word, shift):
    """A sample word with both 14-bit parts shifted right arithmetically, as the mirrored search presents them."""
    def part(value):
        return ((value - (1 << 14) if value & (1 << 13) else value) >> shift) & 0x3FFF
    return (part(word >> 14) << 14) | part(word & 0x3FFF)


def fine_timing_tables(lanes, root):
    """The fine timing fractions that release 1.3's bench reads from files beside the lanes and restart cases.

    lanes/mirror_frac.hex: the first copy of the mirrored search, antenna 0 of the lanes case shifted right by 8 on
    all four antennas, QSHIFT 2, THRESHOLD 1 and WINDOW 128.
    restart/restart_frac.hex and restart/restart_report.hex: the first copy of a search of the restart case from
    sample 496 with QSHIFT 8, THRESHOLD 1 and WINDOW 0, and the report of its entry 0 from the secondary step that
    takes it at sample 660. Returns {relative path: list of (value, hex digits)}."""
    import chain
    cases = os.path.join(root, "tests", "cases")
    antenna0 = [shifted_word(w, 8) for w in chain.read_samples(os.path.join(cases, "lanes", "samples.hex"), 320)[0]]
    records = chain.combined_records([antenna0] * 4, 2, lanes)
    peak, _ = chain.run_search(records, 1, 128, lanes, lambda copy, now: 1 << 30)
    mirror = [entry[6] for entry in peak.copies[0]]

    streams = chain.read_samples(os.path.join(cases, "restart", "samples.hex"), 3200)
    records = chain.combined_records([stream[:700] for stream in streams], 8, lanes, 496)
    peak, _ = chain.run_search(records, 1, 0, lanes, lambda copy, now: 1 << 30)
    restart = [entry[6] for entry in peak.copies[0]]
    found, _ = chain.identify_copy(peak.copies[0][:1], 660, streams, 2048, 3500, [None, None])
    return {
        os.path.join("lanes", "mirror_frac.hex"): [(value, 8) for value in mirror],
        os.path.join("restart", "restart_frac.hex"): [(value, 8) for value in restart],
        os.path.join("restart", "restart_report.hex"): [(found[0]["word"], 16)],
    }


def write_fine_timing_tables(lanes, command, out_root):
    header = f"// Generated by {command}, do not edit\n"
    for path, values in fine_timing_tables(lanes, ROOT).items():
        with open(os.path.join(out_root, path), "w") as f:
            f.write(header)
            for value, digits in values:
                f.write(hex_line(value, digits) + "\n")
        print(f"  {path}: " + " ".join(hex_line(value, digits) for value, digits in values))


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Each case is one loop of samples that the testbench plays over and over. Expected results "
               "come from the whole-chain model when it can be imported.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--list", action="store_true", help="list the cases and stop")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--cycles-per-sample", type=int, default=CYCLES_PER_SAMPLE,
                        choices=[CYCLES_PER_SAMPLE, GRADE_CYCLES],
                        help="core cycles per sample: 36 for the cases of 138.24 MHz, 40 for the NAME_40 cases of "
                             "the 153.6 MHz grade")
    args = parser.parse_args()

    lanes = lanes_of_package()
    if args.cycles_per_sample == CYCLES_PER_SAMPLE:
        cases = build_cases(lanes)
        option = ""
    else:
        cases = grade_cases(lanes)
        option = f" --cycles-per-sample {args.cycles_per_sample}"
    if args.list:
        print("\n".join(cases))
        return
    chosen = args.cases or list(cases)
    for name in chosen:
        if name not in cases:
            parser.error(f"unknown case {name}")
    command = "model/ssb_gen.py" + option + ("" if not args.cases else " " + " ".join(args.cases))
    print(f"LANES {lanes}, {args.cycles_per_sample} cycles a sample")
    for name in chosen:
        write_case(cases[name], lanes, command, args.out)
    if args.cycles_per_sample == CYCLES_PER_SAMPLE and {"lanes", "restart"} & set(chosen):
        write_fine_timing_tables(lanes, command, args.out)


if __name__ == "__main__":
    main()
