"""Fine timing accuracy in random scenes of the whole-chain model.

Each scene is three bursts of one loop, played through the model with the fine timing rule of search.py. Three kinds:
a cell alone between samples, the three cells of one site (one on each N_ID2, same timing and frequency, amplitudes
110 to 150) on a whole sample, and such a site between samples. Gains are random for each cell on each antenna,
antenna delays are 0 and noise is 30 LSB. For every report and every candidate-list entry whose sequence belongs to
a cell, the error of pos + frac/16 against the cell's timing is taken in 1/16 sample."""

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import ssb_gen  # noqa: E402

KINDS = ("alone", "site on a sample", "site between samples")


def scene(kind, rng):
    whole = float(rng.integers(200, 1800))
    offset = 0.0 if kind == "site on a sample" else float(rng.uniform(-0.5, 0.5))
    freq = float(rng.uniform(-20000, 20000))
    if kind == "alone":
        cells = [dict(pci=3 * int(rng.integers(0, 336)) + int(rng.integers(0, 3)), pos=whole + offset, freq_hz=freq,
                      amplitude=130.0, spread=[0, 0, 0, 0])]
    else:
        cells = [dict(pci=3 * int(rng.integers(0, 336)) + nid2, pos=whole + offset, freq_hz=freq,
                      amplitude=float(rng.uniform(110, 150)), spread=[0, 0, 0, 0]) for nid2 in range(3)]
    return cells, int(rng.integers(1, 10000))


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

    reports = [error16(r["pos"], r["frac"], timing[r["pci"] % 3]) for r in expected["results"]
               if any(c["pci"] == r["pci"] for c in cells)]
    entries = [error16(e["pos"], e["frac"], timing[e["seq"]]) for copy in expected["copies"] for e in copy
               if e["seq"] in timing]
    return kind, reports, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenes", type=int, default=40, help="scenes of each kind")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    jobs = [(kind,) + scene(kind, rng) for kind in KINDS for _ in range(args.scenes)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(errors, jobs)

    print(f"fine timing study: {args.scenes} scenes of each kind, seed {args.seed}")
    print(f"{'scene':22s} {'what':10s} {'count':>5s} {'<= 1/16':>8s} {'<= 2/16':>8s} {'worst':>6s}")
    for kind in KINDS:
        for what, index in (("reports", 1), ("CAND_i", 2)):
            values = [e for result in results if result[0] == kind for e in result[index]]
            if not values:
                print(f"{kind:22s} {what:10s} {0:5d}")
                continue
            within1 = sum(e <= 1.0001 for e in values)
            within2 = sum(e <= 2.0001 for e in values)
            print(f"{kind:22s} {what:10s} {len(values):5d} {within1:8d} {within2:8d} {max(values):6.2f}")


if __name__ == "__main__":
    main()
