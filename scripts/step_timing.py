#!/usr/bin/env python3
"""Cycle counts of the secondary step, and the testbench's tolerance of a longer step.

Each variant is a copy of the top's RTL in which the read-back sequencer prints one PROBE line per
result (cycles from the frozen rings to the result, by phase), and, for a stall of N cycles, waits N
more cycles after the match before it forms a candidate's result. Every (variant, test) pair runs the
bench once in the simulator. The report gives the cycle counts of the unstalled RTL and, for each
stall, which bench runs still pass. A stall stands for a slower step: the function is unchanged, only
the time at which the next candidate is taken moves.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PROBE = r'''
  // Cycle probe of the step (added by scripts/step_timing.py to a copy, never built)
  int probe_cycle = 0;
  int probe_frozen = 0;
  int probe_pss = 0;
  int probe_sss = 0;
  int probe_match = 0;
  int probe_release = 0;
  always_ff @(posedge clk) begin
    probe_cycle <= probe_cycle + 1;
    if (state == S_INC1 && state_previous == S_FROZEN) probe_frozen <= probe_cycle;
    if (state == S_PSS_LOAD && state_previous == S_SSS_PHASE) probe_pss <= probe_cycle;
    if (state == S_SSS_LOAD && state_previous == S_PSS_EST) probe_sss <= probe_cycle;
    if (state == S_MATCH && state_previous == S_SSS_COMBINE) probe_match <= probe_cycle;
    if (cap_release) probe_release <= probe_cycle;
    if (res_valid) $display("PROBE kind %0d total %0d pass1 %0d pss %0d sss %0d match %0d release %0d",
      res_kind, probe_cycle - probe_frozen, (res_kind == 2) ? probe_cycle - probe_frozen : probe_pss - probe_frozen,
      probe_sss - probe_pss, probe_match - probe_sss, probe_cycle - probe_match, probe_release - probe_frozen);
  end
endmodule'''

MATCH_STATE = """        S_MATCH: begin
          if (match_done) begin
            state <= S_RESULT;
          end
        end"""

STALLED_MATCH = """        S_MATCH: begin
          if (match_done || (probe_stall != 16'd0)) begin
            probe_stall <= probe_stall + 16'd1;
            if (probe_stall == 16'd{stall}) begin
              probe_stall <= 16'd0;
              state <= S_RESULT;
            end
          end
        end"""


class ProbeError(Exception):
    pass


def variant_rtl(files, work, stall):
    """Copies the RTL into work with the probe, and the stall when it is above 0."""
    os.makedirs(work, exist_ok=True)
    copies = []
    edited = False
    for path in files:
        target = os.path.join(work, os.path.basename(path))
        with open(os.path.join(ROOT, path)) as stream:
            text = stream.read()
        if os.path.basename(path) == "cs_readback.sv":
            if text.count(MATCH_STATE) != 1 or not text.rstrip().endswith("endmodule"):
                raise ProbeError(f"{path}: the match state or the module end is not where the probe expects it")
            end = text.rstrip()
            text = end[: -len("endmodule")] + PROBE + "\n"
            if stall:
                text = text.replace(MATCH_STATE, STALLED_MATCH.format(stall=stall))
                text = text.replace("  int probe_cycle = 0;", "  logic [15:0] probe_stall = 16'd0;\n  int probe_cycle = 0;")
            edited = True
        with open(target, "w") as stream:
            stream.write(text)
        copies.append(target)
    if not edited:
        raise ProbeError("cs_readback.sv is not among the top's RTL files")
    return copies


def run_one(args, design, stall, test):
    run_dir = os.path.join(args.work, f"stall{stall}", test)
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    os.symlink(os.path.join(ROOT, "tests"), os.path.join(run_dir, "tests"))
    files = args.model + design + [os.path.join(ROOT, path) for path in args.bench_files]
    status, log = gate_sim.run(args.simulator, files, args.define, args.bench_top, run_dir,
                               os.path.join(run_dir, "simulation.log"), args.timeout, [f"+test={test}"])
    passed = status == 0 and re.search(r"^BENCH PASS\s*$", log, re.MULTILINE) is not None
    probes = re.findall(r"PROBE kind (\d+) total (\d+) pass1 (\d+) pss (\d+) sss (\d+) match (\d+) release (\d+)", log)
    errors = [line.strip() for line in log.splitlines() if line.startswith("ERROR")][:2]
    return stall, test, passed, probes, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--design", default=os.path.join(ROOT, "designs", "livorno_cs.json"))
    parser.add_argument("--stall", type=int, action="append", default=[], help="extra cycles after the match")
    parser.add_argument("--test", action="append", default=[], help="bench tests (+test=NAME)")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="report, reStructuredText")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    args.bench_files = design["bench"]["files"]
    args.bench_top = design["bench"]["top"]
    tests = args.test or ["multicell", "workload", "aligned", "track"]
    stalls = [0] + sorted(set(s for s in args.stall if s > 0))
    for path in args.model:
        if not os.path.isfile(path):
            print(f"step timing: FAIL: missing model {path}")
            return 1
    try:
        designs = {stall: variant_rtl(design["files"], os.path.join(args.work, f"stall{stall}", "rtl"), stall)
                   for stall in stalls}
    except (ProbeError, OSError) as error:
        print(f"step timing: FAIL: {error}")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args, designs[stall], stall, test) for stall in stalls for test in tests]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
    results.sort(key=lambda r: (r[0], tests.index(r[1])))

    base = [r for r in results if r[0] == 0]
    candidate = sorted({p[1:] for r in base for p in r[3] if p[0] == "1"})
    tracking = sorted({p[1] for r in base for p in r[3] if p[0] == "2"})
    lines = [
        "..  Generated by scripts/step_timing.py (make step-timing), do not edit.",
        "",
        "Cycle counts of the unstalled RTL, frozen rings to result:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Job",
        "     - Total",
        "     - Pass 1",
        "     - Four PSS",
        "     - Four SSS",
        "     - Match",
        "     - Rings released",
    ]
    for total, pass1, pss, sss, match, release in candidate:
        lines += [f"   * - candidate", f"     - {total}", f"     - {pass1}", f"     - {pss}", f"     - {sss}",
                  f"     - {match}", f"     - {release}"]
    for total in tracking:
        lines += ["   * - tracking", f"     - {total}", f"     - {total}", "     - n/a", "     - n/a", "     - n/a",
                  "     - n/a"]
    lines += ["", "Bench runs with the step stalled after the match:", "", ".. list-table::", "   :header-rows: 1",
              "", "   * - Extra cycles"] + [f"     - {test}" for test in tests]
    for stall in stalls:
        lines.append(f"   * - {stall}")
        for r in results:
            if r[0] == stall:
                lines.append("     - pass" if r[2] else "     - FAIL: " + (r[4][0][:120] if r[4] else "no pass line"))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text)
    if not all(r[2] for r in base) or not candidate or not tracking:
        print("step timing: FAIL: the unstalled RTL failed a run or printed no probe line of each kind")
        return 1
    print("step timing: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
