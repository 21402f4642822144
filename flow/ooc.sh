#!/bin/sh
# ============================================================================
# ooc.sh
# Out-of-context synthesis and timing of one unit
# ============================================================================

set -eu

TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$OUT/synth.log" -c flow/synth_ooc.tcl

# The run is judged against the out-of-context goal in its summary, so a unit
# below its clock's frequency still gets its report. PLACER is the one that
# places the full device, or the heap placer where the Makefile says why.
nextpnr-ecp5 --85k --package CABGA554 --speed "$SPEED" --seed "$SEED" --placer "$PLACER" \
  --json "$OUT/$UNIT.json" --out-of-context --freq 125 \
  --pre-pack flow/ooc_clocks.py \
  --timing-allow-fail --report "$OUT/report.json" \
  --log "$OUT/nextpnr.log" --quiet
