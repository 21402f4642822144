#!/usr/bin/env bash
# ============================================================================
# mutants.sh
# Planted faults that every egress check must catch
# ============================================================================
# Usage: tests/unit/egress/mutants.sh [fault ...]   (JOBS=n runs n faults at once)
# Each fault edits one line of a copy of the RTL, or several separated by @@
# (or sets a testbench input fault), and must make the named checks fail. The run fails if a fault goes
# unnoticed or if some check is never seen failing.
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
work="${BUILD_DIR:-$root/build/egress/mutants}"
here="$root/tests/unit/egress"
all_checks="FANOUT REF BYTES GAP GAP_PASS LAUNCH SPREAD COMPLETE R3_ONCE R3_LAUNCH
            R3_PENDING R2_LOAD R2_LAUNCH SETTLE_JUMP LOWER_ONCE CLOSED_ONCE OPEN_LOWER FC_COMPLETE FC_PASSED FC_FEED
            STOP_COMPLETE STOP_SILENT STOP_RESUME INJECT_DONE HIST_SINGLE HIST_DOUBLE HIST_NONE FCS_BAD
            AUDIT_QUIET AUDIT_FIRES OFFSET_RETURN EXACT_WINDOW EXACT_AGED FIFTH_SLOT REOPEN R3_LOOK_BACK
            HIST_HOLD BUSY EPOCH_EVENTS EPOCH_ONCE EPOCH_HOLD EPOCH_MET EPOCH_UNMET EPOCH_TWICE X_OUTPUT"

# ----------------------------------------------------------------------------
# Faults: name | file | original text | replacement | checks that must fail
# ----------------------------------------------------------------------------
# A name starting with tb_ keeps the RTL and passes the plusarg in place of
# the file.
faults=(
"tap_offset|egress_port.sv|assign load_addr = load_offset ? load_older : load_plain;|assign load_addr = (load_offset ? load_older : load_plain) - 1'b1;|REF LAUNCH SPREAD R3_LAUNCH R2_LAUNCH"
"data_bit|egress_port.sv|tx_data          <= sending_next ? wire_data : 8'd0;|tx_data          <= sending_next ? wire_data ^ 8'h10 : 8'd0;|REF BYTES"
"raise_at_once|egress_port.sv|(feed_differs \| difference[8] \| (higher & closed))|(feed_differs \| difference[8] \| higher)|REF R3_ONCE R3_PENDING"
"no_suppression|egress_port.sv|assign muted_read  = !read_fresh & (before_start \| (from_stop & before_frontier));|assign muted_read  = 1'b0;|REF LOWER_ONCE CLOSED_ONCE"
"closed_clears_window|egress_port.sv|window_start <= out_of_reach(frontier_distance) ? behind : frontier;|window_start <= behind;|REF CLOSED_ONCE"
"unsigned_distance|egress_port.sv|assign before_frontier      = !frontier_distance[ADDR_BITS];|assign before_frontier      = frontier_distance != '1;|REF R3_ONCE"
"closed_deals|egress_port.sv|dealt  <= open_tap & ready[1];|dealt  <= 1'b1;|REF OPEN_LOWER"
"closed_fresh_deals|egress_port.sv|dealt  <= open_tap & ready[1];|dealt  <= (open_tap & ready[1]) \| (apply & feed_request);|REF OPEN_LOWER"
"no_lag_clamp|egress_port.sv|else if (out_of_reach(start_distance))|else if (1'b0)|REF COMPLETE"
"apply_while_sending|egress_port.sv|assign apply    = may_load & !check_bad & !(check_later & busy_after);|assign apply    = may_load & !check_bad;|REF FC_COMPLETE STOP_COMPLETE SETTLE_JUMP"
"link_cuts_frame|egress_port.sv|assign sending_next = (sending & tap.sym.en) \| start;|assign sending_next = ((sending & tap.sym.en) \| start) & open_rule;|REF STOP_COMPLETE"
"no_closed_load|egress_port.sv|(feed_differs \| difference[8] \| (higher & closed))|(feed_differs \| difference[8])|REF R2_LOAD"
"fanout_short|stream_fanout.sv|port_stage[p]  <= group_stage[GROUP];|port_stage[p]  <= (p == 5) ? region_stage[0] : group_stage[GROUP];|FANOUT LAUNCH SPREAD"
"no_fresh_pass|egress_port.sv|\| (rule_fresh & open_rule & tap.sym.en & !tap.sym.sof);|\| (1'b0 & rule_fresh);|REF FC_PASSED"
"gap_rule|egress_port.sv|(idle_next == 4'(GAP_SLOTS))|(idle_next >= 4'd2)|REF GAP GAP_PASS"
"link_ignored|egress_port.sv|assign open_tap = seen.enable & seen.link;|assign open_tap = seen.enable;|REF STOP_SILENT"
"feed_stuck|egress_port.sv|active_feed <= seen.feed;|active_feed <= active_feed;|REF FC_FEED"
"jump_late|egress_port.sv|mark <= wr_next[ADDR_BITS-1:0];|mark <= wr_next[ADDR_BITS-1:0] + 1'b1;|REF R3_ONCE"
"no_look_ahead|egress_port.sv|!(check_later & busy_after);|!(tap.ahead[3] & busy_after);|REF"
"no_settle|egress_port.sv|assign may_load = load_request & (changed == '0) & !tap_bad;|assign may_load = load_request & (changed[1:0] == '0) & !tap_bad;|REF"
"early_rules|egress_port.sv|assign start_ok_open[0]  = ready[5] & open_check|assign start_ok_open[0]  = open_check|REF X_OUTPUT"
"inject_late|egress_port.sv|inject_count <= history_inject_index;|inject_count <= history_inject_index + 1'b1;|REF HIST_SINGLE HIST_DOUBLE"
"done_late|egress_port.sv|history_inject_done <= inject_take;|history_inject_done <= inject_write;|INJECT_DONE"
"no_fixed_event|egress_port.sv|rule_fixed   <= check_corrected;|rule_fixed   <= 1'b0;|REF HIST_SINGLE"
"no_rebuild|egress_port.sv|assign tap_in = check_bad ? rebuilt : check_symbol;|assign tap_in = check_symbol;|REF HIST_DOUBLE"
"flips_add|egress_port.sv|^ (history_inject_bit_b_en ? bit_mask(history_inject_bit_b) : '0);|\| (history_inject_bit_b_en ? bit_mask(history_inject_bit_b) : '0);|REF HIST_NONE"
"no_poison|egress_port.sv|(tap_bad ? 8'h07 : {7'd0, poisoned})|(tap_bad ? 8'h07 : 8'h00)|REF FCS_BAD"
"no_regeneration|egress_port.sv|assign wire_data   = in_body ? tap.sym.data ^ body_flip|assign wire_data   = 1'b1 ? tap.sym.data ^ body_flip|REF BYTES"
"audit_slot|egress_port.sv|localparam int RULE_SLOT_AHEAD = FANOUT_STAGES + 2;|localparam int RULE_SLOT_AHEAD = FANOUT_STAGES + 1;|REF AUDIT_QUIET"
"offset_never_set|egress_port.sv|offset_set   = ready[0] & unchanged & view_tap_arm & !offset;|offset_set   = 1'b0 & unchanged & view_tap_arm & !offset;|REF AUDIT_FIRES OFFSET_RETURN"
"offset_stays|egress_port.sv|offset_clear = ready[0] & unchanged & offset & started;|offset_clear = 1'b0 & unchanged & offset & started;|REF OFFSET_RETURN"
"offset_return_short|egress_port.sv|rise          <= unchanged ? 8'd1 : difference[7:0];|rise          <= unchanged ? 8'd0 : difference[7:0];|REF LOWER_ONCE"
"stretch_ignored|egress_port.sv|assign muted_read  = !read_fresh & (before_start \| (from_stop & before_frontier));|assign muted_read  = !read_fresh & (before_start \| before_frontier);|REF EXACT_WINDOW"
"stretch_unaged|egress_port.sv|else if (out_of_reach(stop_distance))@@else if (dealt && !before_start && !from_stop)|else if (1'b0)@@else if (1'b0)|REF EXACT_AGED"
"stale_look_ahead|egress_port.sv|assign may_load = load_request & (changed == '0) & !tap_bad;|assign may_load = load_request & (changed[2:0] == '0) & !tap_bad;|REF BYTES FIFTH_SLOT"
"reopen_close_ignored|egress_port.sv|(closes ? two_ahead(frontier_distance) : two_ahead(start_distance));|two_ahead(start_distance);|REF REOPEN"
"reopen_read_ignored|egress_port.sv|assign muted_after = !read_fresh & (dealt  ?|assign muted_after = !read_fresh & (1'b1  ?|REF REOPEN"
"look_back_long|egress_port.sv|mark_valid <= steady & (mark_valid \| (closing_late & was_steady));|mark_valid <= steady & (mark_valid \| closing_late);|REF R3_LOOK_BACK"
"hold_short|egress_port.sv|assign may_load = load_request & (changed == '0) & !tap_bad;|assign may_load = load_request & (changed == '0);|REF HIST_HOLD"
"busy_from_sending|egress_port.sv|busy_after <= busy_of(tap_in, sending_next, start_ok_ahead);|busy_after <= busy_of(tap_in, sending, start_ok_ahead);|BUSY"
"busy_ahead_ignored|egress_port.sv|sends_3 = rule_entry.ahead[3] & (sends_2@@return sends_3 \| (!rule_entry.ahead[3] & ok[4]);|sends_3 = 1'b1 & (sends_2@@return sends_3;|BUSY"
"epoch_uncorrectable|egress_port.sv|assign epoch_symbol   = tap_trusted & !tap_bad &|assign epoch_symbol   = tap_trusted &|REF EPOCH_EVENTS"
"epoch_met_kept|egress_port.sv|snapshot_met <= (snapshot_met \| snapshot_event) & epoch_target[1:0] == target[1:0];|snapshot_met <= snapshot_met \| snapshot_event;|REF EPOCH_EVENTS EPOCH_ONCE EPOCH_MET"
"epoch_while_met|egress_port.sv|assign commit_event   = epoch_symbol & !commit_met &|assign commit_event   = epoch_symbol &|REF EPOCH_ONCE EPOCH_MET"
"epoch_commit_target|egress_port.sv|tap.sym.data[3:2] == target[3:2];|tap.sym.data[3:2] == target[1:0];|REF EPOCH_EVENTS EPOCH_ONCE"
"epoch_commit_low_bits|egress_port.sv|tap.sym.data[3:2] == target[3:2];|tap.sym.data[1:0] == target[3:2];|REF EPOCH_EVENTS EPOCH_ONCE"
"epoch_met_kind|egress_port.sv|commit_met   <= (commit_met \| commit_event) & epoch_target[3:2] == target[3:2];|commit_met   <= (commit_met \| commit_event) & epoch_target[1:0] == target[1:0];|REF EPOCH_EVENTS EPOCH_ONCE"
"epoch_target_straight|egress_port.sv|tap.sym.data[1:0] == target[1:0];@@tap.sym.data[3:2] == target[3:2];|tap.sym.data[1:0] == epoch_target[1:0];@@tap.sym.data[3:2] == epoch_target[3:2];|REF EPOCH_HOLD"
"epoch_reset_unmet|egress_port.sv|snapshot_met <= 1'b1;|snapshot_met <= 1'b0;|REF EPOCH_ONCE"
"epoch_change_meets|egress_port.sv|commit_met   <= (commit_met \| commit_event) &|commit_met   <= (commit_met \| commit_event \| rule_fresh) &|REF EPOCH_UNMET EPOCH_TWICE"
"fanout_target_short|stream_fanout.sv|group_target[g] <= region_target[region_of(g)];|group_target[g] <= epoch_target;|FANOUT REF EPOCH_HOLD"
"audit_tag_early|egress_port.sv|audit_armed   <= audit_started & !tap_bad;|audit_armed   <= start & !tap_bad;|REF AUDIT_QUIET"
"tb_couple|+fault_couple|||COMPLETE"
"tb_noresume|+fault_noresume|||STOP_RESUME"
"tb_no_tag|+fault_no_tag|||AUDIT_QUIET"
"tb_no_epochs|+fault_no_epochs|||EPOCH_EVENTS EPOCH_ONCE EPOCH_TWICE"
)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every fault builds and runs in its own folder, JOBS at a time (4 unless
# set) with one build job each, and the logs are judged once all have
# finished.
jobs="${JOBS:-4}"
declare -A caught
status=0
selected=()
mkdir -p "$work"

run_fault() {
  local name="$1" file="$2" original="$3" replacement="$4" log="$work/$1.log" rtl
  if [[ "$name" == tb_* ]]; then
    BUILD_JOBS=1 BUILD_DIR="$work/$name/sim" "$here/run.sh" "$file" >"$log" 2>&1 || true
    return
  fi
  rtl="$work/$name/rtl"
  rm -rf "$work/$name"
  mkdir -p "$rtl"
  cp "$root/rtl/mdr_pkg.sv" "$root/rtl/hamming.sv" "$root/rtl/stream_fanout.sv" "$root/rtl/egress_port.sv" \
     "$root/rtl/ebr_simple_dual.sv" "$rtl/"
  if ! python3 - "$rtl/$file" "$original" "$replacement" <<'EOF'
import sys
path, olds, news = sys.argv[1:4]
text = open(path).read()
for old, new in zip(olds.split("@@"), news.split("@@")):
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
  then
    echo "fault line not found" >"$log"
    return
  fi
  BUILD_JOBS=1 RTL_DIR="$rtl" BUILD_DIR="$work/$name/sim" "$here/run.sh" >"$log" 2>&1 || true
}

for entry in "${faults[@]}"; do
  IFS='|' read -r name file original replacement expected <<<"$(printf '%s' "$entry" | sed 's/\\|/\x01/g')"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then continue; fi
  original="${original//$'\x01'/|}"
  replacement="${replacement//$'\x01'/|}"
  selected+=("$name|$expected")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 2; done
  run_fault "$name" "$file" "$original" "$replacement" &
done
wait

for item in "${selected[@]}"; do
  name="${item%%|*}"
  expected="${item#*|}"
  log="$work/$name.log"
  if grep -q "^fault line not found" "$log"; then
    echo "$name: fault line not found"
    status=1
    continue
  fi
  if grep -q "^tb_egress: PASS" "$log"; then
    echo "$name: NOT CAUGHT"
    status=1
    continue
  fi
  failing="$( { awk '$NF == "FAIL" && NF == 6 {print $1}' "$log"
                sed -n 's/^ERROR \([A-Z0-9_]*\):.*/\1/p' "$log"; } | sort -u | tr '\n' ' ')"
  missing=""
  for check in $expected; do
    [[ " $failing " == *" $check "* ]] || missing+=" $check"
  done
  for check in $failing; do caught[$check]=1; done
  if [ -n "$missing" ]; then
    echo "$name: caught by $failing, but not by$missing"
    status=1
  else
    echo "$name: caught by $failing"
  fi
done

never=""
[ $# -gt 0 ] && all_checks=""
for check in $all_checks; do
  [ -n "${caught[$check]:-}" ] || never+=" $check"
done
if [ -n "$never" ]; then
  echo "mutants: checks never seen failing:$never"
  status=1
fi
[ $status -eq 0 ] && echo "mutants: PASS" || echo "mutants: FAIL"
exit $status
