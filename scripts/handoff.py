#!/usr/bin/env python3
"""Checks and copies the hand-off's views, reports and logs, and writes its manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

CORNERS = ("slow", "typical", "fast")


class HandoffError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def macro_views(entry):
    """The GDS, LEF and Liberty of one [[macro]] of a sign-off configuration, as (destination, source) pairs."""
    config, name, folder = entry.split(":")
    with open(config, "rb") as stream:
        macros = [macro for macro in tomllib.load(stream).get("macro", []) if macro.get("name") == name]
    if len(macros) != 1:
        raise HandoffError(f"{config}: {len(macros)} [[macro]] entries named {name}")
    macro = macros[0]
    libs = macro.get("lib", {})
    missing = [key for key in ("gds", "lef") if key not in macro] + [corner for corner in CORNERS if corner not in libs]
    if missing:
        raise HandoffError(f"{config}: [[macro]] {name} names no {', '.join(missing)}")
    views = [(f"{folder}/{name}.gds", macro["gds"]), (f"{folder}/{name}.lef", macro["lef"])]
    views += [(f"{folder}/{os.path.basename(libs[corner])}", libs[corner]) for corner in CORNERS]
    return views


def signed_hashes(reports):
    """Hashes of the files that each level's sign-off read, and that level's verdict."""
    levels = {}
    for entry in reports:
        level, path = entry.split("=", 1)
        if not os.path.isfile(path):
            levels[level] = (path, None, {})
            continue
        with open(path) as stream:
            report = json.load(stream)
        levels[level] = (path, report.get("verdict"), report.get("inputs", {}))
    return levels


def judge_signoff(source, levels):
    """Whether a view is exactly what sign-off checked: a note for the manifest, and a fault or None."""
    found = []
    for level, (path, verdict, inputs) in sorted(levels.items()):
        if source in inputs:
            if inputs[source] != sha256_of(source):
                return f"differs from {level} sign-off", f"{source} is not the file that the {level} sign-off checked"
            if verdict != "PASS":
                return f"{level} sign-off {verdict}", f"{source}: the {level} sign-off ended {verdict}"
            found.append(level)
    if found:
        return "signed off (" + ", ".join(found) + ")", None
    unknown = [level for level, (_, verdict, _) in sorted(levels.items()) if verdict is None]
    return (f"unknown, no {' or '.join(unknown)} sign-off report" if unknown else "-"), None


def judge_log(destination, source, pass_text, after):
    """A report or log must hold its pass line and be newer than the layouts and files that it judged."""
    if not os.path.isfile(source):
        return f"{destination}: missing {source}"
    with open(source, errors="replace") as stream:
        if not re.search(rf"^{re.escape(pass_text)}\s*$", stream.read(), re.MULTILINE):
            return f"{destination}: {source} holds no line '{pass_text}'"
    for path in after:
        if not os.path.isfile(path):
            return f"{destination}: missing {path}, which {source} must follow"
        if os.path.getmtime(source) < os.path.getmtime(path):
            return f"{destination}: {source} is older than {path}"
    return None


def git_state():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    lines = [line for line in status.split("\n") if line.strip()]
    changed = [line[3:] for line in lines if not line.startswith("??")]
    untracked = [line[3:] for line in lines if line.startswith("??")]
    return commit, changed, untracked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="", help="name of the hand-off run")
    parser.add_argument("--view", action="append", default=[], help="DEST=SOURCE, copied")
    parser.add_argument("--macro", action="append", default=[],
                        help="CONFIG:NAME:FOLDER, the GDS, LEF and Liberty that a sign-off configuration names")
    parser.add_argument("--made", action="append", default=[], help="DEST=DATABASE, written into the hand-off from DATABASE")
    parser.add_argument("--basis", action="append", default=[],
                        help="a layout that the written views come from, which must be the one sign-off checked")
    parser.add_argument("--log", action="append", default=[],
                        help="DEST|SOURCE|PASS LINE|NEWER THAN,..., a report or log copied once it passed")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=REPORT, a sign-off's report.json")
    parser.add_argument("--layout", default="", help="sentence on the folders, for the manifest")
    parser.add_argument("--allow-unsigned", action="store_true",
                        help="copy views that differ from sign-off's, and mark them so in the manifest")
    parser.add_argument("--check", action="store_true", help="judge the sources only, copy nothing")
    args = parser.parse_args()

    faults = []
    notes = []
    rows = []
    try:
        if not args.run:
            raise HandoffError("no run name (HANDOFF_RUN)")
        views = [tuple(entry.split("=", 1)) for entry in args.view]
        for entry in args.macro:
            views += macro_views(entry)
        levels = signed_hashes(args.signoff)
        for level, (path, verdict, _) in sorted(levels.items()):
            if verdict is None:
                (notes if args.allow_unsigned else faults).append(f"no {level} sign-off report {path}")

        # Views: present, not empty, and the very files that sign-off checked
        for destination, source in views:
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                faults.append(f"{destination}: missing or empty {source}")
                continue
            status, fault = judge_signoff(source, levels)
            if fault and args.allow_unsigned:
                notes.append(fault)
                status = "NOT SIGNED OFF: " + status
            elif fault:
                faults.append(fault)
            rows.append((destination, source, status))

        for source in args.basis:
            if not os.path.isfile(source):
                faults.append(f"missing {source}")
                continue
            status, fault = judge_signoff(source, levels)
            if fault:
                (notes if args.allow_unsigned else faults).append(fault)

        for entry in args.made:
            destination, database = entry.split("=", 1)
            if not os.path.isfile(database):
                faults.append(f"{destination}: missing {database}")
            rows.append((destination, f"written from {database}", "-"))

        for entry in args.log:
            destination, source, pass_text, after = entry.split("|")
            fault = judge_log(destination, source, pass_text, [path for path in after.split(",") if path])
            if fault:
                faults.append(fault)
            rows.append((destination, source, f"holds '{pass_text}'"))
    except (HandoffError, OSError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        faults.append(str(error))

    for note in notes:
        print(f"handoff: note: {note}")
    if faults:
        for fault in faults:
            print(f"handoff: {fault}")
        print(f"handoff: FAIL: {len(faults)} missing or failing item(s)")
        return 1
    if args.check:
        print(f"handoff: {len(rows)} sources ready")
        return 0

    # Copy, then hash every file as it lies in the hand-off
    try:
        for destination, source, _ in rows:
            target = os.path.join(args.out, destination)
            if not source.startswith("written from "):
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copyfile(source, target)
            if not os.path.isfile(target) or os.path.getsize(target) == 0:
                raise HandoffError(f"{destination}: missing or empty in {args.out}")
        commit, changed, untracked = git_state()
    except (HandoffError, OSError, subprocess.CalledProcessError) as error:
        print(f"handoff: FAIL: {error}")
        return 1

    listed = {row[0] for row in rows}
    strays = sorted(os.path.relpath(os.path.join(folder, name), args.out)
                    for folder, _, names in os.walk(args.out) for name in names)
    strays = [path for path in strays if path not in listed and path != "MANIFEST.txt"]
    if strays:
        print(f"handoff: FAIL: files in {args.out} that nothing made: {', '.join(strays)}")
        return 1

    width = max(len(row[0]) for row in rows)
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as stream:
        stream.write(f"Livorno-CS hand-off, run {args.run}, commit {commit}\n")
        if changed:
            stream.write(f"The working tree differed from commit {commit} in {len(changed)} tracked file(s): "
                         f"{', '.join(changed)}\n")
        else:
            stream.write(f"The tracked files were clean at commit {commit}.\n")
        if untracked:
            stream.write(f"Untracked, so in no commit: {', '.join(untracked)}\n")
        if args.layout:
            stream.write(args.layout + "\n")
        for note in notes:
            stream.write(f"Not signed off: {note}\n")
        label = commit + ("-dirty" if changed or untracked else "")
        run_width = max(len(args.run), 3)
        stream.write(f"\n{'file':{width}}  {'run':{run_width}}  {'commit':{len(label)}}  {'sha256':64}  source  sign-off\n")
        for destination, source, status in sorted(rows):
            digest = sha256_of(os.path.join(args.out, destination))
            stream.write(f"{destination:{width}}  {args.run:{run_width}}  {label}  {digest}  {source}  {status}\n")
    print(f"handoff: {len(rows)} files and MANIFEST.txt in {args.out}" + (" (NOT SIGNED OFF)" if notes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
