#!/usr/bin/env bash
# ============================================================================
# mutants.sh
# Planted RTL faults that the ingress testbench must catch
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/ingress/sim/mutants
tb=$root/tests/unit/ingress/tb_ingress.sv
sources="mdr_pkg.sv hamming.sv gray_sync.sv async_fifo.sv ingress_mac.sv ingress_port.sv ebr_simple_dual.sv"
prims=$root/tests/sim/ecp5_sim.sv

# --------------------------------------------------------------------------
# Fault list: name|file|original text|replacement|SLOT_BITS and plusargs
# --------------------------------------------------------------------------
mutants=(
  "stamp_offset|ingress_port.sv|stamp   <= slot_rx + SLOT_BITS'(1);|stamp   <= slot_rx + SLOT_BITS'(2);|24 +ppm=100"
  "stamp_edge|ingress_port.sv|stamp   <= slot_rx + SLOT_BITS'(1);|stamp   <= to_binary(slot_gray_rx);|12 +rxperiod=10000000"
  "one_flop_sync|gray_sync.sv|assign gray_out = stable;|assign gray_out = meta;|24 +ppm=100"
  "early_valid|async_fifo.sv|rd_valid   <= read_valid;|rd_valid   <= read;|24 +ppm=100"
  "binary_pointer|async_fifo.sv|wr_gray <= to_gray(wr_bin_next);|wr_gray <= wr_bin_next;|24 +ppm=100"
  "no_room_check|ingress_mac.sv|end else if (!room) begin|end else if (1'b0) begin|12 +ppm=-100 +overrun=1 +txperiod=20000000"
  "quiet_limit|ingress_port.sv|QUIET_LIMIT  = mdr_pkg::CLOCK_LOSS_CYCLES;|QUIET_LIMIT  = mdr_pkg::CLOCK_LOSS_CYCLES + 1;|24 +ppm=100"
  "single_toggle|ingress_port.sv|rx_gray <= {rx_gray[0], ~rx_gray[1]};|rx_gray <= {1'b0, ~rx_gray[0]};|24 +ppm=-100 +jitter=200000"
  "release_count|ingress_port.sv|RX_RELEASE   = mdr_pkg::RX_RELEASE_CYCLES;|RX_RELEASE   = mdr_pkg::RX_RELEASE_CYCLES - 1;|24 +ppm=100"
  "no_dv_wait|ingress_mac.sv|state <= WAIT_IDLE;|state <= IDLE;|24 +ppm=100"
  "oversize_limit|ingress_mac.sv|length == 11'(MAX_FRAME)|length == 11'(MAX_FRAME + 1)|24 +ppm=100"
  "status_priority|ingress_mac.sv|else if (length < 11'(MIN_FRAME))|else if (length < 11'(MIN_FRAME) \&\& crc == CRC_RESIDUE)|24 +ppm=100"
  "rx_er_ignored|ingress_mac.sv|error_seen <= error_seen \| rx_er;|error_seen <= error_seen;|24 +ppm=100"
  "parity_stuck|ingress_mac.sv|parity <= ~parity;|parity <= parity;|24 +ppm=100"
  "first_flag_lost|ingress_mac.sv|assign first_byte = length == '0;|assign first_byte = 1'b0;|24 +ppm=100"
  "flip_not_applied|ingress_port.sv|assign flip     = raw_valid \&\& (take ? index_seen == '0 : hit);|assign flip     = 1'b0;|24 +ppm=100"
  "index_late|ingress_port.sv|left   <= index_seen - 11'd1;|left   <= index_seen;|24 +ppm=100"
  "past_end_flips|ingress_port.sv|active <= !hit \&\& !raw_code[KIND_HIGH];|active <= !hit;|24 +ppm=100"
  "arm_mid_frame|ingress_port.sv|raw_code[KIND_LOW] \&\& raw_code[FIRST_FLAG];|raw_code[KIND_LOW];|24 +ppm=100"
  "mask_syndrome_lost|ingress_port.sv|assign syndrome = check_syndrome ^ (check_flip ? flip_syndrome : '0);|assign syndrome = check_syndrome;|24 +ppm=100"
  "bad_not_flagged|ingress_port.sv|sym_bad   <= check_valid \&\& uncorrectable;|sym_bad   <= 1'b0;|24 +ppm=100"
  "fixed_not_counted|ingress_port.sv|ev_fifo_fixed <= fixed;|ev_fifo_fixed <= 1'b0;|24 +ppm=100"
  "read_lag|mdr_pkg.sv|localparam int FIFO_READ_LAG     = 7;|localparam int FIFO_READ_LAG     = 6;|24 +ppm=100"
)

# --------------------------------------------------------------------------
# One fault: build a patched copy, run it, expect a FAIL result
# --------------------------------------------------------------------------
run_mutant() {
  local name file original replacement args dir
  # Plain read, so that a backslash can protect a '|' inside a field
  IFS='|' read name file original replacement args <<< "$1"
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  for source in $sources; do
    cp "$root/rtl/$source" "$dir/"
  done

  # A fault whose text is gone must fail, so that the list never goes stale
  if ! grep -qF -- "$original" "$dir/$file"; then
    echo "STALE $name: text not found in $file"
    return 1
  fi
  ORIGINAL=$original REPLACEMENT=$replacement python3 - "$dir/$file" <<'EOF'
import os, sys
path = sys.argv[1]
text = open(path).read()
open(path, "w").write(text.replace(os.environ["ORIGINAL"], os.environ["REPLACEMENT"], 1))
EOF

  set -- $args
  local bits=$1
  shift
  if ! iverilog -g2012 -o "$dir/tb.vvp" -P "tb_ingress.SLOT_BITS=$bits" \
         $(for source in $sources; do echo "$dir/$source"; done) "$prims" "$tb" > "$dir/build.log" 2>&1; then
    echo "caught $name: does not build"
    return 0
  fi
  vvp -n "$dir/tb.vvp" "$@" > "$dir/run.log" 2>&1 || true
  if grep -q '^RESULT: FAIL' "$dir/run.log"; then
    echo "caught $name: $(grep -m1 '^ERROR' "$dir/run.log" | cut -c1-100)"
    return 0
  fi
  echo "NOT CAUGHT $name"
  return 1
}

if [ $# -eq 1 ]; then
  run_mutant "${mutants[$1]}"
  exit $?
fi

mkdir -p "$work"
total=${#mutants[@]}
seq 0 $((total - 1)) | xargs -P 2 -I{} "$0" {} > "$work/summary.txt" || true
cat "$work/summary.txt"
caught=$(grep -c '^caught' "$work/summary.txt" || true)
failed=$((total - caught))
echo "ingress mutants: $caught passed, $failed failed"
[ "$failed" -eq 0 ]
