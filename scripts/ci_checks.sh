#!/usr/bin/env bash
# Runs the landing checks one after another and prints one line each.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failed_names=()

# check NAME COMMAND...
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run passes only with exit 0 and its verdict line.
signoff_check() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log.out" | grep -Eq '^SIGNOFF (PASS|PARTIAL)' || return 1
}

# FUNCTION
check top_function signoff_check "$LOGS/top_function" signoff/sarangi_top.toml \
  --only lock,design,bench,mutants,coverage --out build/ci/signoff_top_function
check four_state make four_state
check part_design signoff_check "$LOGS/part_design" signoff/lane_part.toml \
  --only lock,design --out build/ci/signoff_part_design

# PARTITION FLOW THROUGH PLACEMENT
check part_flow make build/lane_part/6_detail_place.odb
check part_equivalence make equiv-lane_part EQUIV_NETLIST_lane_part=build/lane_part/6_detail_place.v
check part_stage make check_stage-lane_part CHECK_STAGE=6_detail_place
check part_floorplan make check_floorplan-lane_part CHECK_STAGE=6_detail_place

# EARLY SIGN-OFF AT EVERY LEVEL
check part_early signoff_check "$LOGS/part_early" signoff/lane_part.toml \
  --early build/lane_part/6_detail_place.def --out build/ci/signoff_part_early
check top_synthesis make build/sarangi_top/synth.v
check top_early signoff_check "$LOGS/top_early" signoff/sarangi_top.toml \
  --early build/sarangi_top/synth.v --out build/ci/signoff_top_early

echo
[ $failed -eq 0 ] || echo "failed: ${failed_names[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
