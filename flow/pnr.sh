#!/bin/sh
# ============================================================================
# pnr.sh
# Placement and routing of mdr_top
# ============================================================================

set -eu

# Egress port regions, which need the block RAM sites of the floorplan
PRE_PLACE=
if [ "${REGIONS:-0}" = 1 ]; then
  PRE_PLACE="--pre-place flow/regions.py"
  export REGION_REPORT="$OUT/regions.txt"
  rm -f "$REGION_REPORT"
fi

# A placement that cannot legalise loops for good, so a run that outlasts
# PNR_TIMEOUT seconds fails
timeout "${PNR_TIMEOUT:-5400}" nextpnr-ecp5 --85k --package CABGA554 --speed "$SPEED" --seed "$SEED" \
  --json "$NETLIST" --lpf constraints/mdr_top.lpf \
  --placer "$PLACER" $PRE_PLACE ${EXTRA:-} \
  --write "$OUT/mdr_top.routed.json" --textcfg "$OUT/mdr_top.config" \
  --report "$OUT/report.json" --detailed-timing-report \
  --log "$OUT/nextpnr.log" --quiet
