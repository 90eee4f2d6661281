#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/equiv.sh LEVEL NETLIST SOURCES.." >&2
  exit 4
fi
level=$1
netlist=$2
shift 2
sources=("$@")
tools=$(dirname "$(realpath "$0")")

# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with every input one folder below.
build=$(realpath build)/$level
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"

mapfile -t libs < "$build/synth.libs"
case $level in
  lane_part)   clocks="'clk'";                  control_rule=on;  boxes=() ;;
  sarangi_top) clocks="'core_clk', 'fab_clk'";  control_rule=off; boxes=(--blackbox lane_part) ;;
  *) echo "equiv: unknown level $level" >&2; exit 4 ;;
esac

# REFERENCE AND NETLIST
# Scan outputs are tied low in the RTL and driven by the chains once they are
# stitched, so both sides leave them out.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}"
python3 "$tools/drop_ports.py" "$netlist" "$work/in/net.v" "$level" scan_out
cp -r "$build/stages" "$work/in/stages"

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
    -e "s|@WALL@|${EQUIV_WALL_S:-3600}|" "$tools/equiv.yaml.in" > "$work/job.yaml"

# Only a proof passes: 1 is a difference, 2 no answer, 3 to 5 a refused input.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equiv: $level exit $status" >&2
exit $status
