#!/bin/bash
# Points that differ between two netlists, registers paired by name (eqcheck): netlist_diff.sh OLD NEW WORK_DIR,
# with the libraries in DIFF_LIBS.
# Writes WORK_DIR/points.txt, one compare point a line, and exits 0 when the netlists are equal, 1 when they
# differ, and 2 or more when no answer was found. eqcheck refuses links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
set -e
old=$1 new=$2 work=$3
rm -rf "$work" && mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"
libs=$(printf "'%s', " $DIFF_LIBS)
cd "$(realpath "$work")"
printf '%s\n' "input_paths: ['in/old.v', 'in/new.v']" "verilog_design1_top: 'livorno_cs'" "verilog_design2_top: 'livorno_cs'" \
  "liberty_files: [${libs%, }]" "registers: paired" "clock: ['clk', 'pclk', 'fwd_clk', 'tck']" \
  "max_reported_differences: 100000" "report_json: diff.json" "threads: ${THREADS:-8}" "budget_wall_s: 900" > job.yaml
set +e
eqcheck --config job.yaml > diff.log 2>&1
status=$?
set -e
if [ $status -gt 1 ]; then
  tail -3 diff.log
  exit $status
fi
if [ $status -eq 0 ]; then
  : > points.txt
  echo "netlist_diff: exit 0, equivalent"
  exit 0
fi
python3 -c '
import json, sys
report = json.load(open("diff.json"))
points = {d["golden"] for d in report["comparison"]["differences"]} | {d["golden"] for d in report["diagnosis"]["failing"]}
print("\n".join(sorted(points)))
' > points.txt
echo "netlist_diff: exit $status, $(wc -l < points.txt) points listed, $(python3 -c 'import json; print(json.load(open("diff.json"))["diagnosis"]["failing_found"])') found"
exit $status
