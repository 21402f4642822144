#!/bin/sh
# ============================================================================
# pack.sh
# Packing of mdr_top onto the LFE5U-85F
# ============================================================================

set -eu

nextpnr-ecp5 --85k --package CABGA554 --speed "$SPEED" \
  --json "$NETLIST" --lpf constraints/mdr_top.lpf \
  --pack-only --report "$OUT/pack.json" \
  --log "$OUT/pack.log" --quiet
