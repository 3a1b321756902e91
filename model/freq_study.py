"""Frequency offset of reports and of the tracking loop in random scenes of the whole-chain model."""

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import chain  # noqa: E402
import partition  # noqa: E402
import search  # noqa: E402
import secondary  # noqa: E402
import ssb_gen  # noqa: E402
import track  # noqa: E402

PERIOD = 2048
CYCLES = 40
CARRIER_MHZ = 3500
SEARCH_PERIODS = 7
SETTLE = 10
MEASURED = 20
TRACK_PERIODS = 48

# Every scene is one loop as long as the run with a burst every period, so that every burst has its own noise. The
# SSB ends before the last period does, because the loop's end turns the phase of any offset that is not a multiple
# of 1,875 Hz.
FIRST = 200
LAST = 1500

LANES = ssb_gen.lanes_of_package()


def scene(kind, rng):
    whole = float(rng.integers(FIRST, LAST))
    freq = float(rng.uniform(-15000, 15000))
    seqs = [int(rng.integers(0, 3))] if kind == "alone" else [0, 1, 2]
    cells = []
    for seq in seqs:
        gains = [complex(rng.standard_normal(), rng.standard_normal()) / np.sqrt(2) for _ in range(4)]
        cells.append(dict(pci=3 * int(rng.integers(0, 336)) + seq, pos=whole, freq_hz=freq, every=PERIOD,
                          amplitude=float(rng.uniform(110, 150)), spread=[0, 0, 0, 0], gains=gains))
    return cells, int(rng.integers(1, 10000))


def power(cell):
    return cell["amplitude"] ** 2 * sum(abs(g) ** 2 for g in cell["gains"])


def below_strongest(cell, cells):
    return 10 * np.log10(max(power(c) for c in cells) / power(cell))


def case_of(cells, seed, noise, periods):
    return dict(name="freq", loop=periods * PERIOD, run=periods * PERIOD, window=2000, burst_period=PERIOD,
                noise_db=None, noise_lsb=noise, threshold=3000, seed=seed, cells=cells, cycles=CYCLES,
                skew=[0, 0, 0, 0], drop=[], carrier_mhz=CARRIER_MHZ, qshift=8)


# Identification reports

def report_errors(job):
    kind, noise, cells, seed = job
    case = case_of(cells, seed, noise, SEARCH_PERIODS)
    words = ssb_gen.sampled(case)
    expected = ssb_gen.model_expectation(case, ssb_gen.presented(words, case), LANES)
    by_pci = {cell["pci"]: cell for cell in cells}
    found = []
    others = 0
    for result in expected["results"]:
        cell = by_pci.get(result["pci"])
        if cell is None:
            others += 1
            continue
        found.append((result["freq_hz"] - cell["freq_hz"], cell["pci"], below_strongest(cell, cells)))
    return kind, noise, found, others, len({f[1] for f in found}), len(cells)


# Tracking

def identified(streams):
    """Search for SEARCH_PERIODS periods with every entry identified. Returns (result, sample count after it)."""
    span = SEARCH_PERIODS * PERIOD
    records = chain.combined_records([stream[:span] for stream in streams], 8, LANES)
    peak = search.PeakSearch(3000, 2000)
    images = [None, None]
    found = []
    done_at = None
    for pos, seq, values in records:
        now = chain.record_time(pos, LANES)
        if done_at is not None and now > done_at:
            peak.done()
            done_at = None
        copies = len(peak.copies)
        peak.record(pos, seq, values)
        if len(peak.copies) == copies:
            continue
        for entry in peak.copies[-1]:
            results, now = chain.identify_copy([entry], now, streams, PERIOD, CARRIER_MHZ, images, CYCLES)
            if now is None:
                return found
            found.append((results[0], now))
        done_at = now
    return found


def tracking_error(job):
    kind, noise, cells, seed = job
    case = case_of(cells, seed, noise, TRACK_PERIODS)
    words = ssb_gen.presented(ssb_gen.sampled(case), case)
    streams = [[int(word) for word in stream] for stream in words]

    # Lock on the weakest cell that the search finds. Up to the lock the search runs as it would without TRACK_PCI,
    # and the search is cleared at the lock, so the entries of the copy after it are not identified.
    found = identified(streams)
    pcis = {result["pci"] for result, _ in found}
    candidates = sorted((cell for cell in cells if cell["pci"] in pcis), key=power)
    if not candidates:
        return kind, noise, None, None, None, None, None
    target = candidates[0]
    rank = sorted(cells, key=power).index(target)
    result, now = next((r, n) for r, n in found if r["pci"] == target["pci"])
    tracker = track.Tracker(track.LoopConfig(burst_period=PERIOD, track_pci_en=True, track_pci=target["pci"]))
    request = tracker.on_result(result["kind"], result["pci"], result["pos"], result["freq_hz"])
    lock_error = result["freq_hz"] - target["freq_hz"]
    base = (kind, noise, target["pci"], below_strongest(target, cells), rank, lock_error)

    readings = []
    while len(readings) < SETTLE + MEASURED:
        position, freq_hz, pci = request
        if secondary.signed(position - now, 24) < secondary.LEAD:
            request = tracker.on_skip()
            continue
        cap_count = (position + secondary.FREEZE_OFFSET) & chain.COUNT_MASK
        if cap_count >= len(streams[0]):
            return base + (None,)
        rings = [partition.ring_content(stream, cap_count) for stream in streams]
        measured = secondary.track(rings, position, track.to_signed(freq_hz, 16), pci)
        _, request = tracker.on_measurement(measured["pos"], measured["residual_hz"] & 0xFFFF)
        readings.append(track.unpack_report(measured["word"])["freq_hz"] - target["freq_hz"])
        now = cap_count + chain.step_samples(CYCLES, chain.TRACK_STEP_CYCLES, measured["pass_one"]["early"])
    settled = readings[SETTLE:]
    return base + ((float(np.mean(settled)), min(settled), max(settled), float(np.std(settled))),)


def draw(kind, count, seed, group):
    rng = np.random.default_rng([seed, group])
    return [scene(kind, rng) for _ in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--site", type=int, default=64, help="site scenes for the reports")
    parser.add_argument("--alone", type=int, default=16, help="scenes of a cell alone for the reports")
    parser.add_argument("--track-site", type=int, default=16, help="site scenes tracked on the weakest cell")
    parser.add_argument("--track-alone", type=int, default=16, help="scenes of a cell alone tracked")
    parser.add_argument("--noise", type=float, default=150.0, help="noise in LSB rms per part, after the scaling")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # Each group has its own generator, so a scene is the same whatever the other groups' counts
    reports = [("site", args.noise) + s for s in draw("site", args.site, args.seed, 0)]
    reports += [("alone", args.noise) + s for s in draw("alone", args.alone, args.seed, 1)]
    tracked = [("site", args.noise) + s for s in draw("site", args.track_site, args.seed, 2)]
    tracked += [("alone", args.noise) + s for s in draw("alone", args.track_alone, args.seed, 3)]
    with multiprocessing.Pool(args.jobs) as pool:
        report_results = pool.map(report_errors, reports, chunksize=1)
        track_results = pool.map(tracking_error, tracked, chunksize=1)

    print(f"frequency study: seed {args.seed}, noise {args.noise:g} LSB, Rayleigh gains, {CYCLES} cycles a sample, "
          f"search {SEARCH_PERIODS} periods, tracking settles {SETTLE} bursts and is read over {MEASURED}")
    print()
    print(f"{'kind':6s} {'scenes':>6s} {'cells':>7s} {'reports':>7s} {'others':>6s} {'worst Hz':>8s} {'> 1 kHz':>7s} "
          f"{'> 1.5 kHz':>9s} {'dB below':>8s}")
    for kind in ("site", "alone"):
        rows = [r for r in report_results if r[0] == kind]
        if not rows:
            continue
        found = [f for r in rows for f in r[2]]
        others = sum(r[3] for r in rows)
        cells = f"{sum(r[4] for r in rows)}/{sum(r[5] for r in rows)}"
        if not found:
            print(f"{kind:6s} {len(rows):6d} {cells:>7s} {0:7d} {others:6d}")
            continue
        worst = max(found, key=lambda f: abs(f[0]))
        over1 = sum(abs(f[0]) > 1000 for f in found)
        over15 = sum(abs(f[0]) > 1500 for f in found)
        print(f"{kind:6s} {len(rows):6d} {cells:>7s} {len(found):7d} {others:6d} {worst[0]:+8.0f} {over1:7d} "
              f"{over15:9d} {worst[2]:8.1f}")
    found = sorted((f for r in report_results if r[0] == "site" for f in r[2]), key=lambda f: -abs(f[0]))
    if found:
        print("site reports more than 1 kHz off (Hz, dB below the strongest of the site): "
              + ", ".join(f"{f[0]:+.0f} {f[2]:.1f}" for f in found if abs(f[0]) > 1000))
        strongest = [f for f in found if f[2] == 0]
        if strongest:
            print(f"site reports of the strongest cell: {len(strongest)}, worst {strongest[0][0]:+.0f} Hz")
    print()

    print(f"{'kind':6s} {'scene':>5s} {'pci':>4s} {'rank':>4s} {'dB below':>8s} {'lock Hz':>7s} {'mean Hz':>8s} "
          f"{'min':>6s} {'max':>6s} {'std':>5s}")
    for index, result in enumerate(track_results):
        kind, _, pci, db, rank, lock_error, settled = result
        if pci is None:
            print(f"{kind:6s} {index:5d} no cell of the scene identified")
            continue
        if settled is None:
            print(f"{kind:6s} {index:5d} {pci:4d} {rank:4d} {db:8.1f} {lock_error:+7.0f} out of samples")
            continue
        mean, low, high, spread = settled
        print(f"{kind:6s} {index:5d} {pci:4d} {rank:4d} {db:8.1f} {lock_error:+7.0f} {mean:+8.1f} {low:+6.0f} "
              f"{high:+6.0f} {spread:5.1f}")
    print()
    print(f"{'kind':6s} {'scenes':>6s} {'tracked':>7s} {'settled error, Hz':>20s} {'> 300 Hz':>8s}")
    for kind in ("site", "alone"):
        rows = [r for r in track_results if r[0] == kind]
        if not rows:
            continue
        means = [r[6][0] for r in rows if r[6] is not None]
        text = f"{min(means, key=abs):+.0f} to {max(means, key=abs):+.0f}" if means else "-"
        over = sum(abs(m) > 300 for m in means)
        print(f"{kind:6s} {len(rows):6d} {len(means):7d} {text:>20s} {over:8d}")


if __name__ == "__main__":
    main()
