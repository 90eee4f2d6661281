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
rm -f "$work/order.txt" "$work/sim.log" "$work/result.txt"

# The derived cell library is a copy of the kit's models, so it stays outside the repository.
cells=$(mktemp -d "${TMPDIR:-/tmp}/scan_shift_cells.XXXXXX") || exit 1
trap 'rm -rf "$cells"' EXIT

extra=()
[ -n "$partition_netlist" ] && extra=(--partition-netlist "$partition_netlist")

# CHAIN ORDER
# The shift sees only a chain's length and ends, so the stitched order is
# walked in the netlist and compared with scan_chains.txt.
python3 scripts/scan_shift/chain_order.py "$level" "$netlist" "${extra[@]}" > "$work/order.txt"
order_status=$?
cat "$work/order.txt"

# BENCH
chains=$(python3 scripts/scan_shift/make_bench.py "$level" "$netlist" "${extra[@]}" \
  --out "$work" --cells "$cells/cells.v") || exit 1

# SIMULATION
start=$SECONDS
tools/scan_shift_sim.sh "$work/files.f" scan_shift_tb > "$work/sim.log" 2>&1
status=$?
{ cat "$work/order.txt"; grep '^SCAN ' "$work/sim.log"; } > "$work/result.txt"
grep '^SCAN ' "$work/sim.log"
echo "scan shift $level: $((SECONDS - start)) s in the simulator, exit $status"

# VERDICT
failed=0
if [ $order_status -ne 0 ] || ! grep -Eqx 'SCAN ORDER PASS [0-9]+ chains' "$work/order.txt"; then
  echo "scan shift $level: the chain order check failed, exit $order_status"
  failed=1
fi
if [ $status -ne 0 ]; then
  grep -v "^SCAN " "$work/sim.log" | tail -n 20
  exit 1
fi
passed=$(grep -c '^SCAN chain .* PASS$' "$work/result.txt")
if [ "$passed" -ne "$chains" ] || ! grep -qx "SCAN SHIFT PASS $chains chains" "$work/result.txt"; then
  echo "scan shift $level: $passed of $chains chains passed"
  failed=1
fi
exit $failed
