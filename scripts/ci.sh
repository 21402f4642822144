#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration stages and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.status

source scripts/stages.sh

STAGES=(synth pack floorplan pinout report-selftest lint unit-ingress unit-buffer unit-scheduler unit-egress
        unit-host model tb-short xcheck mutants coverage-build coverage netlist-smoke)

# ----------------------------------------------------------------------------
# Synthesis, packing and the netlist smoke test in the background
# ----------------------------------------------------------------------------
# The two yosys runs of make synth, the whole design and its units, share no
# output, so they run side by side. Packing and the smoke test need only the
# netlist and run beside each other. A stage whose synthesis failed is not run
# and counts as failed.
(
  stage synth make -j2 synth || exit 1
  stage pack make pack && stage floorplan make floorplan-check &
  stage netlist-smoke make netlist-smoke NETLIST_JOBS=8
  wait
) &
implementation=$!

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
stage pinout make pinout-check
stage report-selftest python3 scripts/report_selftest.py
stage lint make lint

# The planted faults build their own copies and start first, because theirs is
# the longest run apart from the implementation. The unit testbenches and the
# four-state run take one simulation each.
checks=()
stage mutants python3 scripts/mutants.py run --jobs 4 & checks+=($!)
stage unit-ingress make -C tests/unit/ingress & checks+=($!)
stage unit-buffer tests/unit/buffer/run.sh & checks+=($!)
stage unit-scheduler tests/unit/scheduler/run.sh & checks+=($!)
stage unit-egress tests/unit/egress/run.sh & checks+=($!)
stage unit-host tests/unit/host/run.sh & checks+=($!)
stage xcheck make xcheck & checks+=($!)

# The coverage run follows the short scenarios, so that no more than one set of
# eight scenarios runs at a time and the instrumented overflow scenario stays
# well inside its 300 s wall-clock limit. Its binaries are built beside them.
stage model make model-test
stage coverage-build make -j2 coverage-build COV_JOBS=8 &
coverage_build=$!
stage tb-short make -j2 tb-short TB_PARALLEL=8 TB_JOBS=8
wait "$coverage_build"
stage coverage make coverage COV_PARALLEL=8 COV_JOBS=8

wait "${checks[@]}" "$implementation"

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------
tally

grep -E "^[0-9]+ passed, [0-9]+ failed" "$LOGS/tb-short.log" | tail -n 1 | sed 's/^/tb-short: /'
grep -E "^line coverage" "$LOGS/coverage.log" 2>/dev/null | sed 's/^/coverage: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
