#!/bin/sh
# ============================================================================
# ooc.sh
# Host interface out-of-context synthesis and timing
# ============================================================================
# tests/unit/host/ooc.sh [speed] [seed]

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
speed=${1:-8}
seed=${2:-1}
out=$root/build/host/ooc
mkdir -p "$out"
cd "$out"

# Synthesis
if [ ! -f host_unit.json ] || [ "$root/rtl/register_file.sv" -nt host_unit.json ] ||
   [ "$root/rtl/spi_slave.sv" -nt host_unit.json ] || [ "$root/rtl/mdio_master.sv" -nt host_unit.json ] ||
   [ "$root/tests/unit/host/host_unit.sv" -nt host_unit.json ]; then
  TMPDIR=/tmp yosys -q -l synth.log -p "
    read_slang $root/rtl/mdr_pkg.sv $root/rtl/spi_slave.sv $root/rtl/register_file.sv \
               $root/rtl/mdio_master.sv $root/tests/unit/host/host_unit.sv --top host_unit
    synth_ecp5 -top host_unit -json host_unit.json
    tee -o synth_stat.txt stat"
fi

# Place and route, tx_clk at 125 MHz and spi_sck at 25 MHz
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json host_unit.json --freq 125 --pre-pack "$root/tests/unit/host/ooc_clocks.py" \
  --seed "$seed" --log "pnr_s${speed}_seed${seed}.log" > /dev/null 2>&1 || true

grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|Max frequency" "pnr_s${speed}_seed${seed}.log" | tail -n 6
