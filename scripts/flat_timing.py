#!/usr/bin/env python3
"""Flat setup and hold timing of the top with its partitions, in every mode at the slow and fast corners."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FIGURES = {
    "setup_wns": r"^worst slack max (\S+)",
    "setup_tns": r"^tns max (\S+)",
    "hold_wns": r"^worst slack min (\S+)",
    "hold_tns": r"^tns min (\S+)",
    "reset_wns": r"^reset pins worst slack (\S+)",
}


def session(command, script, environment, log_path, timeout):
    """Runs one timer session; returns its log's text, or None when it failed or timed out."""
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(command) + [script], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ntimed out after {timeout} s\n")
            status = 124
    with open(log_path) as log:
        text = log.read()
    return text if status == 0 else None


def estimate(args, level, def_path, lefs, libs):
    spef = os.path.join(args.work, f"{level}.estimated.spef")
    environment = dict(os.environ, ESTIMATE_LEFS=" ".join(lefs), ESTIMATE_LIBS=" ".join(libs),
                       ESTIMATE_DEF=def_path, ESTIMATE_SPEF=spef)
    log = os.path.join(args.work, f"{level}.estimate.log")
    if session(args.run, os.path.join(HERE, "estimate_spef.tcl"), environment, log, args.timeout) is None \
            or not os.path.isfile(spef):
        raise RuntimeError(f"the wire estimate of {def_path} failed, see {log}")
    return spef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="livorno_cs")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partitions", default="u_antenna0 u_antenna1 u_antenna2 u_antenna3")
    parser.add_argument("--top-spef", help="extracted top, with {corner} for one file a corner; without it the top's "
                                           "DEF is estimated")
    parser.add_argument("--partition-spef", help="extracted partition, the same way")
    parser.add_argument("--top-def")
    parser.add_argument("--partition-def")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and SRAM LEF, for estimates")
    parser.add_argument("--partition-lef", help="the partition's abstract, for the top's estimate")
    parser.add_argument("--partition-lib", help="the partition's slow view, for the top's estimate")
    parser.add_argument("--slow-lib", action="append", required=True)
    parser.add_argument("--fast-lib", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clocks", choices=("ideal", "propagated"), required=True,
                        help="propagated once the netlists have their clock trees")
    parser.add_argument("--modes", default="func shift mbist")
    parser.add_argument("--run", required=True, help="timer command; the Tcl script is added")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="add a clock uncertainty of 7 ns to the constraints and expect a setup failure")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        for path in [args.top_netlist, args.partition_netlist, args.sdc] + args.slow_lib + args.fast_lib:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing file {path}")
        notes = []
        top_spef, partition_spef = args.top_spef, args.partition_spef
        if not partition_spef:
            if not args.partition_def:
                raise RuntimeError("give the partition's SPEF or its DEF")
            partition_spef = estimate(args, "partition", args.partition_def, args.lef, args.slow_lib)
            notes.append("partition wires estimated from placement")
        if not top_spef:
            if not (args.top_def and args.partition_lef and args.partition_lib):
                raise RuntimeError("give the top's SPEF, or its DEF with the partition's LEF and slow view")
            top_spef = estimate(args, "top", args.top_def, args.lef + [args.partition_lef],
                                args.slow_lib + [args.partition_lib])
            notes.append("top wires estimated from placement")
        for path in (top_spef, partition_spef):
            for corner in ("slow", "fast"):
                if not os.path.isfile(path.replace("{corner}", corner)):
                    raise RuntimeError(f"missing file {path.replace('{corner}', corner)}")
        propagated = args.clocks == "propagated"
        if not propagated:
            notes.append("ideal clocks, as before the clock tree")

        sdc = args.sdc
        modes = args.modes.split()
        corners = {"slow": args.slow_lib, "fast": args.fast_lib}
        if args.self_test:
            sdc = os.path.join(args.work, "damaged.sdc")
            with open(args.sdc) as source, open(sdc, "w") as copy:
                copy.write(source.read() + "\nset_clock_uncertainty -setup 7.0 [get_clocks clk]\n")
            modes = ["func"]
            corners = {"slow": args.slow_lib}

        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for mode in modes:
                for corner, libs in corners.items():
                    environment = dict(os.environ, SIGNOFF_MODE=mode, FLAT_LIBS=" ".join(libs),
                                       FLAT_NETLISTS=f"{args.partition_netlist} {args.top_netlist}",
                                       FLAT_TOP=args.top, FLAT_TOP_SPEF=top_spef.replace("{corner}", corner),
                                       FLAT_PARTITIONS=args.partitions,
                                       FLAT_PARTITION_SPEF=partition_spef.replace("{corner}", corner), FLAT_SDC=sdc,
                                       FLAT_PROPAGATED="1" if propagated else "0")
                    log = os.path.join(args.work, f"{mode}_{corner}{'_damaged' if args.self_test else ''}.log")
                    jobs[(mode, corner)] = (log, pool.submit(session, args.run, os.path.join(HERE, "flat_timing.tcl"),
                                                             environment, log, args.timeout))
    except (RuntimeError, OSError) as error:
        print(f"flat timing: FAIL: {error}")
        return 1

    results = {}
    failed = []
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} {'reset WNS':>10}")
    for (mode, corner), (log, job) in jobs.items():
        text = job.result()
        figures = {}
        if text is not None:
            for name, pattern in FIGURES.items():
                found = re.search(pattern, text, re.MULTILINE)
                if found:
                    figures[name] = float(found.group(1))
        if len(figures) != len(FIGURES):
            print(f"{mode:6} {corner:6} could not be timed, see {log}")
            failed.append((mode, corner))
            continue
        results[(mode, corner)] = figures
        print(f"{mode:6} {corner:6} {figures['setup_wns']:10.3f} {figures['setup_tns']:11.3f} "
              f"{figures['hold_wns']:9.3f} {figures['hold_tns']:10.3f} {figures['reset_wns']:10.3f}")
        unannotated = re.search(r"(\d+) nets have no parasitics", text)
        if unannotated:
            notes.append(f"{mode} {corner}: {unannotated.group(1)} nets without parasitics, which report_parasitic_annotation lists")
        if figures["setup_wns"] < 0 or figures["hold_wns"] < 0 or figures["reset_wns"] < 0:
            failed.append((mode, corner))
    for note in dict.fromkeys(notes):
        print(f"flat timing: note: {note}")

    if args.self_test:
        worst = results.get(("func", "slow"), {}).get("setup_wns")
        if worst is not None and worst <= -5.0:
            print(f"flat timing: self-test PASS: 7 ns of added uncertainty gave a setup WNS of {worst:.3f} ns")
            return 0
        print(f"flat timing: self-test FAIL: the damaged constraints gave a setup WNS of {worst}")
        return 1
    if failed:
        print(f"flat timing: FAIL: {len(failed)} of {len(jobs)} mode and corner pairs "
              f"({', '.join(f'{mode} {corner}' for mode, corner in failed)})")
        return 1
    print(f"flat timing: PASS: {len(jobs)} mode and corner pairs, setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
