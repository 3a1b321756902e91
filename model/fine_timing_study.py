"""Fine timing accuracy in random scenes of the whole-chain model.

Each scene is three bursts of one loop, played through the model with the fine timing rule of search.py. Three kinds:
a cell alone between samples, the three cells of one site (one on each N_ID2, same timing and frequency, amplitudes
110 to 150) on a whole sample, and such a site between samples. Gains are random for each cell on each antenna,
antenna delays are 0 and noise is 30 LSB. For every report and every candidate-list entry whose sequence belongs to
a cell, the error of pos + frac/16 against the cell's timing is taken in 1/16 sample.

Gains have unit magnitude and a random phase, or with --gains rayleigh a complex Gaussian value of unit mean power,
so that the cells of a site differ in power as in a fading channel. The worst report of each kind is printed with its
offset from a whole sample and its power against the strongest cell of its site (amplitude squared times the gains'
power summed over the antennas)."""

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import ssb_gen  # noqa: E402

KINDS = ("alone", "site on a sample", "site between samples")


def scene(kind, rng, rayleigh=False):
    whole = float(rng.integers(200, 1800))
    offset = 0.0 if kind == "site on a sample" else float(rng.uniform(-0.5, 0.5))
    freq = float(rng.uniform(-20000, 20000))
    if kind == "alone":
        cells = [dict(pci=3 * int(rng.integers(0, 336)) + int(rng.integers(0, 3)), pos=whole + offset, freq_hz=freq,
                      amplitude=130.0, spread=[0, 0, 0, 0])]
    else:
        cells = [dict(pci=3 * int(rng.integers(0, 336)) + nid2, pos=whole + offset, freq_hz=freq,
                      amplitude=float(rng.uniform(110, 150)), spread=[0, 0, 0, 0]) for nid2 in range(3)]
    if rayleigh:
        for cell in cells:
            cell["gains"] = [complex(rng.standard_normal(), rng.standard_normal()) / np.sqrt(2) for _ in range(4)]
    return cells, int(rng.integers(1, 10000))


def power(cell):
    gains = cell.get("gains", [1, 1, 1, 1])
    return cell["amplitude"] ** 2 * sum(abs(g) ** 2 for g in gains)


def errors(job):
    kind, cells, seed = job
    lanes = ssb_gen.lanes_of_package()
    case = dict(name=kind, loop=2048, run=3 * 2048, window=2000, burst_period=2048, noise_db=None, noise_lsb=30.0,
                threshold=3000, seed=seed, cells=cells, cycles=ssb_gen.CYCLES_PER_SAMPLE, skew=[0, 0, 0, 0],
                drop=[], carrier_mhz=3500, qshift=8)
    words = ssb_gen.sampled(case)
    expected = ssb_gen.model_expectation(case, ssb_gen.presented(words, case), lanes)
    timing = {cell["pci"] % 3: cell["pos"] for cell in cells}

    def error16(pos, frac, truth):
        error = (pos % 2048) + frac / 16 - truth
        return abs(((error + 1024) % 2048 - 1024) * 16)

    strongest = max(power(c) for c in cells)
    by_seq = {cell["pci"] % 3: cell for cell in cells}
    reports = [error16(r["pos"], r["frac"], timing[r["pci"] % 3]) for r in expected["results"]
               if any(c["pci"] == r["pci"] for c in cells)]
    details = [(error16(r["pos"], r["frac"], timing[r["pci"] % 3]), r["pci"], r["frac"],
                by_seq[r["pci"] % 3]["pos"] % 1.0, 10 * np.log10(power(by_seq[r["pci"] % 3]) / strongest))
               for r in expected["results"] if any(c["pci"] == r["pci"] for c in cells)]
    entries = [error16(e["pos"], e["frac"], timing[e["seq"]]) for copy in expected["copies"] for e in copy
               if e["seq"] in timing]
    return kind, reports, entries, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenes", type=int, default=40, help="scenes of each kind")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--gains", choices=("phase", "rayleigh"), default="phase")
    parser.add_argument("--kinds", nargs="+", choices=KINDS, default=list(KINDS), help="the kinds of scene to play")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    kinds = [kind for kind in KINDS if kind in args.kinds]
    jobs = [(kind,) + scene(kind, rng, args.gains == "rayleigh") for kind in kinds for _ in range(args.scenes)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(errors, jobs)

    print(f"fine timing study: {args.scenes} scenes of each kind, seed {args.seed}, gains {args.gains}")
    print(f"{'scene':22s} {'what':10s} {'count':>5s} {'<= 1/16':>8s} {'<= 2/16':>8s} {'worst':>6s}")
    for kind in kinds:
        for what, index in (("reports", 1), ("CAND_i", 2)):
            values = [e for result in results if result[0] == kind for e in result[index]]
            if not values:
                print(f"{kind:22s} {what:10s} {0:5d}")
                continue
            within1 = sum(e <= 1.0001 for e in values)
            within2 = sum(e <= 2.0001 for e in values)
            print(f"{kind:22s} {what:10s} {len(values):5d} {within1:8d} {within2:8d} {max(values):6.2f}")
    for kind in kinds:
        details = [d for result in results if result[0] == kind for d in result[3]]
        if details:
            error, pci, frac, offset, db = max(details)
            site = "" if kind == "alone" else f", {-db:.1f} dB below the strongest of its site"
            print(f"worst report, {kind}: PCI {pci} frac {frac:+d}, {error:.2f}/16 off, cell {offset:.3f} of a sample "
                  f"after a whole sample{site}")


if __name__ == "__main__":
    main()
