#!/bin/bash
set -euo pipefail

# Compares two gate-level netlists of one level with eqcheck: the next states
# of the registers, the outputs and the macros' inputs. Scan is held off
# (scan_en = 0) and scan_out is taken off both sides, since the chains exist
# only in the layout.
#
# usage: tools/netlist_equiv.sh [--differences FILE] WORK LIBS TOP GOLDEN.v CANDIDATE.v
#   WORK   folder for the job, created anew (it must not be a link)
#   LIBS   file that lists the Liberty files, one a line (synth.libs)
#   --differences FILE: the run is a comparison, not a proof. FILE gets the
#          points that differ, one a line as eqcheck names them
#          (INSTANCE:data for a flip-flop's next state), and the script exits 0
#          whether or not there are any, so long as the checker decided every
#          point and listed every difference.
# Exit: eqcheck's own status (0 equivalent, 1 different, 2 no answer, 3 to 5 an
# input refused); with --differences, 0 or the status of a run that decided
# nothing.

differences=
if [ "${1:-}" = --differences ]; then
  differences=$(realpath -m "$2")
  shift 2
fi
if [ $# -ne 5 ]; then
  echo "usage: tools/netlist_equiv.sh [--differences FILE] WORK LIBS TOP GOLDEN.v CANDIDATE.v" >&2
  exit 4
fi
work=$1
libs_file=$2
top=$3
golden=$4
candidate=$5
tools=$(dirname "$(realpath "$0")")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"
mkdir -p "$work/in"
python3 "$tools/drop_ports.py" "$golden" "$work/in/golden.v" "$top" scan_out
python3 "$tools/drop_ports.py" "$candidate" "$work/in/candidate.v" "$top" scan_out

# A proof claims what tools/equiv.sh claims (mode replace: each power-up of the
# candidate acts as one of the golden). A comparison pairs the registers one to
# one by name, so that each difference is named by its register.
if [ -n "$differences" ]; then
  claim=$'mode: strict\nregisters: paired'
else
  claim=$'mode: replace\ngolden_x: free'
fi

mapfile -t libs < "$libs_file"
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
$claim
clock: ['clk']
control_rule: on
constants: {scan_en: 0}
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-3600}
max_reported_differences: 100000
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
run() {
  status=0
  eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
  grep -E 'Verdict|diagnosis: points' eqcheck.out || tail -n 5 eqcheck.out
  echo "netlist_equiv: $top exit $status" >&2
}
run
if [ -z "$differences" ]; then
  exit $status
fi

# COMPARISON
# Every point must be decided, and no difference left out of the report. A
# search that found a first difference now and then ends before it has
# diagnosed the rest (differences_truncated), so such a run is repeated.
listed() {
  python3 - "$work/report.json" "$differences" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
if comparison.get("differences_truncated") or report.get("diagnosis", {}).get("undecided"):
    print("netlist_equiv: the report leaves differences out or points undecided")
    sys.exit(3)
points = sorted({entry["candidate"] for entry in comparison.get("differences", [])})
if len(points) != comparison.get("differences_found", len(points)):
    print("netlist_equiv: the report lists fewer differences than it found")
    sys.exit(3)
with open(sys.argv[2], "w") as out:
    out.writelines(point + "\n" for point in points)
print(f"netlist_equiv: {len(points)} points differ")
PY
}
for attempt in 1 2 3; do
  if [ $status -gt 1 ]; then
    exit $status
  fi
  listed && exit 0
  [ $attempt -lt 3 ] && run
done
exit 2
