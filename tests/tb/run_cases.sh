#!/usr/bin/env bash
# ============================================================================
# run_cases.sh
# Run testbench scenarios and tally the results
# ============================================================================
set -u

# With --fail-fast no scenario is started after one has failed
fail_fast=0
if [ "${1:-}" = --fail-fast ]; then
  fail_fast=1
  shift
fi

mode=$1
build=$2
variant=$3
parallel=$4
shift 4

logs=$build/logs
mkdir -p "$logs"
stop=$logs/stop
rm -f "$stop"

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------
cases=()
for scenario in "$@"; do
  if grep -qE '^[[:space:]]*full([[:space:]]|#|$)' "$scenario"; then
    [ "$mode" = full ] && cases+=("$scenario")
  else
    [ "$mode" != full ] && cases+=("$scenario")
  fi
done
if [ ${#cases[@]} -eq 0 ]; then
  echo "tb: no scenario selected" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

binary_for() {
  local bits
  bits=$(sed -n 's/^[[:space:]]*slot_bits[[:space:]]\+\([0-9]\+\).*/\1/p' "$1" | head -n 1)
  echo "$build/$variant${bits:-24}/tb_mdr"
}

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
run_one() {
  local scenario=$1 extra=$2 tag=$3
  local name binary log code
  name=$(basename "$scenario" .scn)
  binary=$(binary_for "$scenario")
  log=$logs/$name$tag.log
  local coverage=""
  [ "$variant" = cov ] && coverage="--coverage=$logs/$name$tag.dat"
  if [ "$fail_fast" = 1 ] && [ -e "$stop" ]; then
    echo "not started after an earlier failure" > "$log"
    echo skipped > "$log.rc"
    return
  fi
  if [ ! -x "$binary" ]; then
    echo "missing testbench binary $binary" > "$log"
    echo 2 > "$log.rc"
  else
    "$binary" "$scenario" $extra $coverage > "$log" 2>&1
    echo $? > "$log.rc"
  fi

  # A listed miss fails by design and never stops the run. The tally still
  # judges its check groups.
  if [ "$fail_fast" = 1 ] && [ "$(cat "$log.rc")" != 0 ] && ! grep -q "^$name"$'\t' "$misses_file"; then
    touch "$stop"
  fi
}
misses_file=$(dirname "$0")/../cases/known_misses.tsv
export -f run_one binary_for
export build variant logs fail_fast stop misses_file

jobs_file=$(mktemp)
if [ "$mode" = selftest ]; then
  for mode_break in byte slot spread drop egress hold counter read audit; do
    printf '%s\t--break=%s\t.break-%s\n' "${cases[0]}" "$mode_break" "$mode_break" >> "$jobs_file"
  done
else
  for scenario in "${cases[@]}"; do printf '%s\t\t\n' "$scenario" >> "$jobs_file"; done
fi
tr '\n' '\0' < "$jobs_file" | xargs -0 -P "$parallel" -I{} bash -c 'IFS=$'"'"'\t'"'"' read -r s e t <<< "{}"; run_one "$s" "$e" "$t"'

# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------
# tests/cases/known_misses.tsv names each scenario that is known to fail, the
# check groups that may fail in it and the known issue that explains it. A
# listed scenario that fails only in those groups is reported as a miss. One
# that fails elsewhere, or passes, fails the tally, so the list follows the
# design.
declare -A miss_groups miss_reason
if [ -f "$misses_file" ]; then
  while IFS=$'\t' read -r name groups reason; do
    case $name in ''|'#'*) continue ;; esac
    miss_groups[$name]=$groups
    miss_reason[$name]=$reason
  done < "$misses_file"
fi

# Check groups of the FAIL lines of a log, one per line
failed_groups() {
  sed -n 's/^FAIL \([a-z_.]*\):.*/\1/p' "$1" | sort -u
}

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------
passed=0
failed=0
missed=0
skipped=0
while IFS=$'\t' read -r scenario extra tag; do
  name=$(basename "$scenario" .scn)
  log=$logs/$name$tag.log
  code=$(cat "$log.rc" 2>/dev/null || echo 2)
  if [ "$code" = skipped ]; then
    skipped=$((skipped + 1))
    continue
  fi
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  speed=$(grep -E '^simulated ' "$log" | tail -n 1 | sed 's/.*: //')
  if [ "$mode" = selftest ]; then
    # A deliberately broken checker must make the run fail
    if [ "$code" != 0 ] && grep -q '^FAIL ' "$log"; then
      passed=$((passed + 1))
      echo "CAUGHT $name ${extra#--break=}: $(grep -m 1 '^FAIL ' "$log")"
    else
      failed=$((failed + 1))
      echo "MISSED $name ${extra#--break=}: the broken checker still passed"
    fi
    continue
  fi
  if [ -n "${miss_groups[$name]+listed}" ]; then
    unexpected=""
    groups=$(failed_groups "$log")
    for group in $groups; do
      case " ${miss_groups[$name]} " in *" $group "*) ;; *) unexpected="$unexpected $group" ;; esac
    done
    if [ "$code" = 0 ] || [ -z "$groups" ] || [ -z "$closing" ] || [ -n "$unexpected" ]; then
      failed=$((failed + 1))
      echo "FAIL $name (listed miss of ${miss_groups[$name]}; exit $code, ${closing:-no closing line}," \
           "other groups:${unexpected:- none})"
    else
      missed=$((missed + 1))
      echo "MISS $name (listed: ${miss_reason[$name]}; $closing checks, failing:" $groups")"
    fi
    continue
  fi
  if [ "$code" = 0 ] && [ -n "$closing" ]; then
    passed=$((passed + 1))
    echo "PASS $name ($closing checks, ${speed:-no speed figure})"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $code, ${closing:-no closing line})"
    grep -m 8 -E '^FAIL |%Error|error:|what\(\)' "$log" | sed 's/^/    /'
  fi
done < "$jobs_file"
rm -f "$jobs_file"

[ "$missed" -gt 0 ] && echo "$missed listed misses (tests/cases/known_misses.tsv)"
[ "$skipped" -gt 0 ] && echo "$skipped not started after the first failure"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$skipped" -eq 0 ]
