#!/usr/bin/env bash
# Usage: scripts/scan_shift/run.sh LEVEL NETLIST [PARTITION_NETLIST]
# Each netlist is read with the scan_chains.txt beside it.
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL NETLIST [PARTITION_NETLIST]" >&2
  exit 1
fi
level=$1
netlist=$2
partition_netlist=${3:-}
work=${SCAN_SHIFT_WORK:-build/scan_shift/$level}
mkdir -p "$work"
rm -f "$work/sim.log" "$work/result.txt"

# The derived cell library is a copy of the kit's models, so it stays outside the repository.
cells=$(mktemp -d "${TMPDIR:-/tmp}/scan_shift_cells.XXXXXX") || exit 1
trap 'rm -rf "$cells"' EXIT

# BENCH
extra=()
[ -n "$partition_netlist" ] && extra=(--partition-netlist "$partition_netlist")
chains=$(python3 scripts/scan_shift/make_bench.py "$level" "$netlist" "${extra[@]}" \
  --out "$work" --cells "$cells/cells.v") || exit 1

# SIMULATION
start=$SECONDS
tools/scan_shift_sim.sh "$work/files.f" scan_shift_tb > "$work/sim.log" 2>&1
status=$?
grep '^SCAN ' "$work/sim.log" | tee "$work/result.txt"
echo "scan shift $level: $((SECONDS - start)) s in the simulator, exit $status"

# VERDICT
passed=$(grep -c '^SCAN chain .* PASS$' "$work/result.txt")
if [ $status -ne 0 ]; then
  grep -v "^SCAN " "$work/sim.log" | tail -n 20
  exit 1
fi
if [ "$passed" -ne "$chains" ] || ! grep -qx "SCAN SHIFT PASS $chains chains" "$work/result.txt"; then
  echo "scan shift $level: $passed of $chains chains passed"
  exit 1
fi
