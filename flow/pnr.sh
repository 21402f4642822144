#!/bin/sh
# ============================================================================
# pnr.sh
# Placement and routing of mdr_top
# ============================================================================

set -eu

nextpnr-ecp5 --85k --package CABGA554 --speed "$SPEED" --seed "$SEED" \
  --json "$NETLIST" --lpf constraints/mdr_top.lpf \
  --placer "$PLACER" ${EXTRA:-} \
  --write "$OUT/mdr_top.routed.json" --textcfg "$OUT/mdr_top.config" \
  --report "$OUT/report.json" --detailed-timing-report \
  --log "$OUT/nextpnr.log" --quiet
