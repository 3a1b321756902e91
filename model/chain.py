"""Whole-chain model: sample stage, four partitions, search and the secondary step."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import search  # noqa: E402

try:
    import partition
except ImportError as error:
    partition = None
    print(f"chain: no partition model ({error}), only the search part can run", file=sys.stderr)

try:
    import secondary
except ImportError as error:
    secondary = None
    print(f"chain: no secondary model ({error}), candidates are not identified", file=sys.stderr)

try:
    import track
except ImportError as error:
    track = None
    print(f"chain: no tracking model ({error}), tracking is not run", file=sys.stderr)

SYMBOL = 128
CYCLES_PER_SAMPLE = 36
COUNT_MASK = (1 << 24) - 1

# Core cycles from the strobe of the sample that freezes the rings to the secondary step's next job, after a
# candidate and after a tracking measurement, as simulation of release 1.4's RTL gives them (29,952 and 5,876 cycles
# from the frozen rings to the result, and a few cycles each side). A pass 1 whose fraction is found after its first
# test ends 3 cycles sooner.
STEP_CYCLES = 29961
TRACK_STEP_CYCLES = 5884
EARLY_FRACTION_CYCLES = 3


def step_samples(cycles_per_sample, cycles=STEP_CYCLES, early=False):
    """Samples from the freezing sample to the count at which the step takes its next job."""
    return (cycles - (EARLY_FRACTION_CYCLES if early else 0)) // cycles_per_sample


def record_time(pos, lanes):
    """Sample count at which the batch holding pos has all its samples."""
    first = pos - pos % lanes if lanes else pos
    return first + lanes + SYMBOL - 1


def combined_records(streams, qshift, lanes, first_count=0):
    if partition is None:
        raise RuntimeError("the partition model is needed to correlate sample streams")
    per_antenna = [partition.correlate(stream, qshift, lanes, first_count) for stream in streams]
    return search.combine(per_antenna)


def candidate_dict(entry):
    metric, pos, seq, hyp, _, _, frac = entry
    return dict(metric=metric, pos=pos, seq=seq, hyp=hyp, frac=frac)


def run_search(records, threshold, window, lanes, busy_until=None):
    """Peak search with the copy rule. busy_until(copy, time) gives the sample count at which
    the secondary step will have processed that copy, or None to process it at once."""
    peak = search.PeakSearch(threshold, window)
    done_at = None
    copy_times = []
    for pos, seq, values in records:
        now = record_time(pos, lanes)
        if done_at is not None and now > done_at:
            peak.done()
            done_at = None
        copies = len(peak.copies)
        peak.record(pos, seq, values)
        if len(peak.copies) > copies:
            copy_times.append(now)
            if busy_until is None:
                peak.done()
            else:
                done_at = busy_until(peak.copies[-1], now)
    return peak, copy_times


def identify_copy(copy, start, streams, burst_period, carrier_mhz, images, cycles_per_sample=CYCLES_PER_SAMPLE):
    """Secondary step over one copy in list order. Returns (results, end count)."""
    results = []
    now = start
    length = len(streams[0])
    for entry in copy:
        candidate = candidate_dict(entry)
        predicted, _ = secondary.predict(candidate["pos"], candidate["hyp"], now, burst_period, carrier_mhz)
        cap_count = (predicted + secondary.FREEZE_OFFSET) & COUNT_MASK
        if cap_count >= length:
            return results, None
        rings = [partition.ring_content(stream, cap_count) for stream in streams]
        result, images[0], images[1] = secondary.secondary_step(
            rings, candidate, now, burst_period, carrier_mhz, images[0], images[1])
        results.append(result)
        now = cap_count + step_samples(cycles_per_sample, early=result["pass_one"]["early"])
    return results, now


def run_bench_case(streams, valid_cycles, lanes, qshift, window, threshold, burst_period, carrier_mhz,
                   cycles_per_sample=CYCLES_PER_SAMPLE, track_bursts=0):
    """Expected results of a bench case.

    streams[a][n] is the sample that strobe n carries for antenna a (zero for a missed
    valid), valid_cycles[a] the port cycles of antenna a's valids. The search is assumed
    enabled from the first strobe on. With track_bursts, the expectation also holds the
    first bursts that the tracker measures after it locks on the first copy (see track_from_lock).
    """
    _, miss = search.sample_stage(valid_cycles)
    records = combined_records(streams, qshift, lanes)
    streams = [[int(word) for word in stream] for stream in streams]
    images = [None, None]
    reports = []
    results = []

    busy_until = None
    if secondary is not None:
        def busy_until(copy, time):
            found, end = identify_copy(copy, time, streams, burst_period, carrier_mhz, images, cycles_per_sample)
            results.extend(found)
            reports.extend(result["word"] for result in found)
            return end if end is not None else COUNT_MASK
    else:
        print("chain: secondary step skipped, every copy counts as processed at once", file=sys.stderr)
    if track is None:
        print("chain: tracking skipped", file=sys.stderr)

    peak, copy_times = run_search(records, threshold, window, lanes, busy_until)
    last = peak.copies[-1] if peak.copies else []
    counters = dict(miss0=miss[0], miss1=miss[1], miss2=miss[2], miss3=miss[3], overrun=0,
                    list_drop=peak.drop_count)
    if secondary is not None:
        counters["cell_count"] = sum(1 for result in results if result["kind"] == 1)
    expected = dict(
        candidates=[candidate_dict(entry) for entry in last],
        copies=[[candidate_dict(entry) for entry in copy] for copy in peak.copies],
        live=[entry.metric for entry in peak.live],
        counters=counters,
        reports=reports,
        results=results,
    )
    if images[0] is not None:
        expected["fft_image"] = images[0]
        expected["chan_image"] = images[1]
    if track_bursts and secondary is not None and track is not None:
        if not peak.copies:
            raise ValueError("no copy to lock on")
        expected["tracked"] = track_from_lock(peak.copies[0], copy_times[0], streams, burst_period, carrier_mhz,
                                              cycles_per_sample, track_bursts)
    return expected


def track_from_lock(copy, start, streams, burst_period, carrier_mhz, cycles_per_sample, bursts):
    """Tracking after the lock on the only entry of a copy, with the search off from the copy on, so that every job
    after the identification is the tracker's. The tracker asks for the burst one period after the lock's position
    and, after each answer, for the one a period after the measured position, with the reset TRACK_LOOP and
    FCW_INIT. A request less than 64 samples ahead of the count at which the step takes it is skipped. Returns one
    dict (report word, fcw_word, residual_hz) per measured burst."""
    if len(copy) != 1:
        raise ValueError(f"tracking from a lock needs a copy of one entry, this one has {len(copy)}")
    length = len(streams[0])
    found, now = identify_copy(copy, start, streams, burst_period, carrier_mhz, [None, None], cycles_per_sample)
    if not found or now is None:
        raise ValueError("the copy's entry is not identified within the case's samples")
    tracker = track.Tracker(track.LoopConfig(burst_period=burst_period))
    request = tracker.on_result(found[0]["kind"], found[0]["pci"], found[0]["pos"], found[0]["freq_hz"])
    measured = []
    while len(measured) < bursts:
        position, freq_hz, pci = request
        if secondary.signed(position - now, 24) < secondary.LEAD:
            request = tracker.on_skip()
            continue
        cap_count = (position + secondary.FREEZE_OFFSET) & COUNT_MASK
        if cap_count >= length:
            raise ValueError(f"tracked burst at {position} lies beyond the case's {length} samples")
        rings = [partition.ring_content(stream, cap_count) for stream in streams]
        result = secondary.track(rings, position, track.to_signed(freq_hz, 16), pci)
        word, request = tracker.on_measurement(result["pos"], result["residual_hz"] & 0xFFFF)
        measured.append(dict(word=result["word"], fcw=word, residual_hz=result["residual_hz"]))
        now = cap_count + step_samples(cycles_per_sample, TRACK_STEP_CYCLES, result["pass_one"]["early"])
    return measured


def read_samples(path, run):
    """Per-antenna words from a case's samples.hex, played in a loop for run strobes."""
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            rows.append([(word >> (28 * a)) & 0x0FFFFFFF for a in range(4)])
    return [[rows[n % len(rows)][a] for n in range(run)] for a in range(4)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("samples", help="samples.hex, one line per sample period, antenna 3 first")
    parser.add_argument("--run", type=int, required=True, help="strobes to play")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--qshift", type=int, default=8)
    parser.add_argument("--window", type=int, default=76800)
    parser.add_argument("--threshold", type=int, default=0)
    parser.add_argument("--burst-period", type=int, default=76800)
    parser.add_argument("--carrier-mhz", type=int, default=3500)
    parser.add_argument("--cycles-per-sample", type=int, default=CYCLES_PER_SAMPLE,
                        help="core cycles per sample period (36 at 138.24 MHz, 40 at 153.6 MHz)")
    parser.add_argument("--track-bursts", type=int, default=0,
                        help="bursts that the tracker measures after it locks on the first copy's only entry")
    args = parser.parse_args()

    streams = read_samples(args.samples, args.run)
    valid_cycles = [[n * args.cycles_per_sample for n in range(args.run)] for _ in range(4)]
    expected = run_bench_case(streams, valid_cycles, args.lanes, args.qshift, args.window,
                              args.threshold, args.burst_period, args.carrier_mhz, args.cycles_per_sample,
                              args.track_bursts)
    for index, copy in enumerate(expected["copies"]):
        print(f"copy {index}")
        for entry in copy:
            print("  metric {metric} pos {pos} seq {seq} hyp {hyp} frac {frac}".format(**entry))
    for name, value in expected["counters"].items():
        print(f"{name} {value}")
    for word in expected["reports"]:
        print(f"report {word:016x}")
    for burst in expected.get("tracked", []):
        print(f"tracked {burst['word']:016x} fcw {burst['fcw']:06x} residual {burst['residual_hz']}")


if __name__ == "__main__":
    main()
