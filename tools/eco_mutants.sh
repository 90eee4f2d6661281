#!/usr/bin/env bash
# Usage: tools/eco_mutants.sh [SOURCE_COPY]
# Mutants of the rounding logic, one line each, from tests/cases/eco_round_mutants.tsv.
# Exit 2 when the unmutated copy already fails, since the mutants then show nothing.
set -uo pipefail
cd "$(dirname "$0")/.."

SRC=${1:-build/eco/src}
LIST=tests/cases/eco_round_mutants.tsv
TARGET=rtl/part/lane_mac.sv
TESTS=${ECO_MUTANTS_TESTS:-"rounding round_toggle"}
THREADS=${ECO_MUTANTS_THREADS:-3}
WORK=${ECO_MUTANTS_WORK:-build/eco_mutants}
ONLY=${ECO_MUTANTS_ONLY:-}

[ -f "$SRC/$TARGET" ] || { echo "no $SRC/$TARGET: run 'make eco-src' first"; exit 2; }
rm -rf "$WORK"
mkdir -p "$WORK"

# The RTL of the ECO design, in its order, with the copy's folder in place of build/eco/src.
rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open("designs/sarangi_top_eco.json"))["files"]))' \
    | sed "s#^build/eco/src/#$1/#"
}

# run_tests DIR NAME: prints the failed runs with their first error, nothing if all pass.
run_tests() {
  local dir=$1 name=$2 test log files
  files=$(rtl_files "$dir")
  for test in $TESTS; do
    log=$WORK/$name.$test.log
    # shellcheck disable=SC2086
    timeout 600 poppy sim $files "$dir"/sim/macros/*.v "$dir"/sim/cells/*.v \
      "$dir/tb/sarangi_model.sv" "$dir/tb/sarangi_tb.sv" --threads "$THREADS" --build-threads "$THREADS" \
      --top sarangi_tb --seed 1 "+test=$test" +period_ns=1.0 < /dev/null > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
      local why
      why=$(grep -m 1 -iE 'error|never reached|BENCH FAIL|watchdog' "$log" | sed 's#^.*core cycle [0-9]*\] ##' | cut -c 1-200)
      echo "$test (exit $status): ${why:-no BENCH PASS}"
    fi
  done
}

echo "mutants of $TARGET in $SRC, runs: $TESTS"
base_fail=$(run_tests "$SRC" base)
if [ -n "$base_fail" ]; then
  echo "BASELINE FAIL: the unmutated copy fails, so mutants say nothing"
  echo "$base_fail" | sed 's/^/    /'
  exit 2
fi
echo "baseline passes"

killed=0; survived=0; equivalent=0; broken=0
survivors=(); wrong=()
while IFS=$'\t' read -r id expect find replace what; do
  case "$id" in ''|'#'*) continue ;; esac
  if [ -n "$ONLY" ] && ! grep -qw "$id" <<< "$ONLY"; then continue; fi
  dir=$WORK/$id
  mkdir -p "$dir"
  cp -r "$SRC"/. "$dir"/
  if ! FIND=$find REPLACE=$replace python3 - "$dir/$TARGET" <<'EOF'
import os, sys
path = sys.argv[1]
text = open(path).read()
find, replace = os.environ["FIND"], os.environ["REPLACE"]
if text.count(find) != 1:
    sys.exit("found %d times: %s" % (text.count(find), find))
open(path, "w").write(text.replace(find, replace))
EOF
  then
    echo "MUTANT $id does not apply"
    broken=$((broken + 1))
    continue
  fi
  fails=$(run_tests "$dir" "$id")
  if [ -n "$fails" ]; then
    verdict=killed
  else
    verdict=survived
  fi
  if [ "$expect" = equivalent ]; then
    if [ "$verdict" = survived ]; then
      equivalent=$((equivalent + 1))
      echo "MUTANT $id survived, listed as equivalent: $what"
    else
      wrong+=("$id")
      echo "MUTANT $id killed, but listed as equivalent: $what"
    fi
  elif [ "$verdict" = killed ]; then
    killed=$((killed + 1))
    echo "MUTANT $id killed: $what"
  else
    survived=$((survived + 1))
    survivors+=("$id")
    echo "MUTANT $id SURVIVED: $what"
  fi
  [ -n "$fails" ] && echo "$fails" | sed 's/^/    /'
  rm -rf "$dir"
done < "$LIST"

echo "killed $killed, survived $survived, equivalent $equivalent, not applied $broken"
[ ${#survivors[@]} -eq 0 ] || echo "survivors: ${survivors[*]}"
[ ${#wrong[@]} -eq 0 ] || echo "listed as equivalent but killed: ${wrong[*]}"
[ $survived -eq 0 ] && [ $broken -eq 0 ] && [ ${#wrong[@]} -eq 0 ]
