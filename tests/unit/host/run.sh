#!/bin/sh
# ============================================================================
# run.sh
# Host interface testbench build and run
# ============================================================================
# tests/unit/host/run.sh            build and run, prints PASS host_tb and
#                                   PASS host_xcheck
# tests/unit/host/run.sh faults     every bad input must make the run fail
# tests/unit/host/run.sh mutants    every planted design fault must fail,
#                                   JOBS of them at once (default 1)
# tests/unit/host/run.sh tb         the two-state testbench alone

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host/sim
mode=${1:-run}

build() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ps/1ps --top-module host_tb --Mdir "$2" -o host_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "$root/rtl/mdr_pkg.sv" "$1/spi_slave.sv" "$1/register_file.sv" "$1/commit_control.sv" \
    "$1/mdio_master.sv" \
    "$root/rtl/ebr_simple_dual.sv" "$root/tests/sim/ecp5_sim.sv" \
    "$root/tests/unit/host/host_unit.sv" "$root/tests/unit/host/host_tb.sv" > "$2.log" 2>&1
}

mkdir -p "$out"

# Clean design
build "$root/rtl" "$out/obj"
"$out/obj/host_tb" > "$out/run.log"
tail -n 40 "$out/run.log"
grep -q "^PASS host_tb" "$out/run.log"
[ "$mode" = tb ] && exit 0

# Four-state outputs after reset
iverilog -g2012 -o "$out/xcheck.vvp" "$root/rtl/mdr_pkg.sv" "$root/rtl/spi_slave.sv" \
  "$root/rtl/register_file.sv" "$root/rtl/commit_control.sv" "$root/rtl/mdio_master.sv" \
  "$root/rtl/ebr_simple_dual.sv" \
  "$root/tests/sim/ecp5_sim.sv" \
  "$root/tests/unit/host/host_unit.sv" "$root/tests/unit/host/host_xcheck.sv" 2> "$out/xcheck_build.log"
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log"
grep "host_xcheck" "$out/xcheck.log"
grep -q "^PASS host_xcheck" "$out/xcheck.log"

# Bad inputs
if [ "$mode" = faults ]; then
  status=0
  for fault in rw counter latch carry clamp arm arm_write arm_read arm_cover reset_early reset_edge mdio_link mdio_read mdio_write single burst \
               snapshot_latch snapshot_bank snapshot_high event_hold epoch_target snapshot_target; do
    "$out/obj/host_tb" +fault=$fault > "$out/fault_$fault.log"
    if grep -q "^PASS host_tb" "$out/fault_$fault.log"; then
      echo "bad input $fault: not detected"
      status=1
    else
      echo "bad input $fault: $(grep -m1 ERROR "$out/fault_$fault.log")"
    fi
  done
  vvp -n "$out/xcheck.vvp" +bad_mdio > "$out/fault_xcheck.log"
  if grep -q "^PASS host_xcheck" "$out/fault_xcheck.log"; then
    echo "bad input floating MDIO: not detected"
    status=1
  else
    echo "bad input floating MDIO: $(grep -m1 host_xcheck "$out/fault_xcheck.log")"
  fi
  exit $status
fi

# Planted design faults, each in a copy of the sources, JOBS at a time
mutant() {
  dir=$out/mutant_$1
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root/rtl/spi_slave.sv" "$root/rtl/register_file.sv" "$root/rtl/commit_control.sv" \
     "$root/rtl/mdio_master.sv" "$dir/rtl/"
  if ! python3 -c 'import sys
path, before, after = sys.argv[1:]
text = open(path).read()
assert text.count(before) == 1, "mutation site not found"
open(path, "w").write(text.replace(before, after))' "$dir/rtl/$2" "$3" "$4" 2> /dev/null; then
    echo "mutant $1: site not found"
  elif ! build "$dir/rtl" "$dir/obj"; then
    echo "mutant $1: does not build"
  else
    "$dir/obj/host_tb" > "$dir/run.log" || true
    if grep -q "^PASS host_tb" "$dir/run.log"; then
      echo "mutant $1: not detected"
    else
      echo "mutant $1: caught, $(grep -m1 ERROR "$dir/run.log")"
    fi
  fi
}

if [ "$mode" = mutants ]; then
  jobs=${JOBS:-1}
  names=""
  running=0
  while IFS='%' read -r name file before after; do
    names="$names $name"
    mutant "$name" "$file" "$before" "$after" > "$out/mutant_$name.result" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait
      running=0
    fi
  done <<'EOF'
lag%spi_slave.sv%write_wait == WRITE_WAIT_BITS'(WRITE_DATA_WAIT);%write_wait == WRITE_WAIT_BITS'(WRITE_DATA_WAIT + 1);
arm%spi_slave.sv%if (release_sync[RELEASE_STAGES-1] && select_sync[SYNC_STAGES-1])%if (release_sync[RELEASE_STAGES-1])
window%spi_slave.sv%write_clean <= write_clean && reset_sync[SYNC_STAGES-1];%write_clean <= write_clean;
forward%register_file.sv%forward_next[3] ? low[6] :%1'b0            ? low[6] :
forward_4%register_file.sv%forward_next[4] ? low[7] :%1'b0            ? low[7] :
forward_high%register_file.sv%else if (forward_high[2]) host_high_base <= high[7];%else if (1'b0) host_high_base <= high[7];
high_carry%register_file.sv%high      <= {high[8:6], high_hold + 32'(carry[5])};%high      <= {high[8:6], high_hold};
host_carry%register_file.sv%host_high  <= host_high_base + 32'(host_carry);%host_high  <= host_high_base;
high_latch%register_file.sv%counter_f <= read_e && counter_e && !rst;%counter_f <= read_e && !rst;
sweep_slot%register_file.sv%sweep_low_next[k] = sweep[2:0] == 3'(k) && !host_counter;%sweep_low_next[k] = sweep[2:0] == 3'(k);
octet_event%register_file.sv%= ev_octet[p];%= ev_sent[p];
octet_length%register_file.sv%= ev_good[f] ? good_length[f] : '0;%= good_length[f];
first_pass%register_file.sv%assign zero_0  = first_pass && (!host_counter || host_index >= sweep);%assign zero_0  = first_pass && !host_counter;
latch%register_file.sv%addr_q[5] == 1'(f) && addr_q[4:0] == FEED_LATE_SUM_LO;%addr_q[5] == 1'(f) && addr_q[4:0] == FEED_LATE_SUM_HI;
clamp%register_file.sv%hold_low     <= reg_wdata < 32'(HOLD_MIN);%hold_low     <= reg_wdata[15:0] < 16'(HOLD_MIN);
carry%register_file.sv%lateness_sum[f] <= lateness_sum[f] + 64'(lateness[f]);%lateness_sum[f][31:0] <= lateness_sum[f][31:0] + 32'(lateness[f]);
target%register_file.sv%config_target[p] <= port_space && port_select[p] && port_offset == PORT_CONFIG;%config_target[p] <= port_space && port_select[p] && port_offset == PORT_STATE;
waddr%spi_slave.sv%if (write_wait == WRITE_WAIT_BITS'(WRITE_ADDRESS_WAIT))%if (write_wait == WRITE_WAIT_BITS'(WRITE_ADDRESS_WAIT + 4))
tree%register_file.sv%pair_fields[h] <= quad_fields[{1'(h), pair_select[h]}];%pair_fields[h] <= quad_fields[{pair_select[h], 1'(h)}];
turnaround%mdio_master.sv%link[i] <= turnaround_ok && data_in[LINK_BIT];%link[i] <= data_in[LINK_BIT];
frame_bits%register_file.sv%PORT_SENT, PORT_PASSED, PORT_LAUNCH_ERRORS:                   return 3;%PORT_SENT, PORT_PASSED, PORT_LAUNCH_ERRORS:                   return 2;
length_bits%register_file.sv%        return 11;%        return 9;
high_stage%register_file.sv%.read_addr     ({1'b0, index[2]}),%.read_addr     ({1'b0, index[1]}),
octet_index%register_file.sv%{reg_addr[6:2], 3'(PORT_OCTETS_SENT)};%{reg_addr[6:2], 3'd2};
port_event%register_file.sv%= ev_history_fatal[p];%= ev_history_fixed[p];
port_pick%register_file.sv%reg_wdata[5:1] == 5'(p);%reg_wdata[5:1] == 5'(p ^ 1);
tap_done%register_file.sv%else if (tap_inject_done[p])%else if (|tap_inject_done)
rearm%register_file.sv%if (history_write)               history_arm[p]%if (history_write && !history_inject_done[p]) history_arm[p]
ingress_done%register_file.sv%if (ingress_inject_done[ingress_inject[1]])%if (ingress_inject_done[0])
copy%register_file.sv%history_copy[p] <= wdata_q[28:6];%history_copy[p] <= wdata_q[27:5];
arm_read%register_file.sv%history_armed && (history_write_q || history_taken == '0);%history_armed && (history_write_q || !history_taken[0]);
tap_hold%register_file.sv%localparam int TAP_HOLD     = 4;  // two slots before the offset load%localparam int TAP_HOLD     = 3;  // two slots before the offset load
ingress_hold%register_file.sv%ingress_write <= reg_wr && ingress_target || ingress_held != '0;%ingress_write <= reg_wr && ingress_target || ingress_held[0];
clear_zero%register_file.sv%assign launch_clear = status_write && wdata_q[3];%assign launch_clear = status_write;
clear_wins%register_file.sv%<= (launch_seen[g] && !launch_clear) || |ev_launch_error[4*g +: 4];%<= !launch_clear && (launch_seen[g] || |ev_launch_error[4*g +: 4]);
launch_group%register_file.sv%|ev_launch_error[4*g +: 4];%|ev_launch_error[4*g +: 3];
collide%register_file.sv%held <= count & {WIDTH{!visit}};%held <= count;
bank_select%register_file.sv%assign write_select = !read_bank[0];%assign write_select = read_bank[0];
round%register_file.sv%ready[k] <= !take[k] & gathered[k] & round == 9'd260;%ready[k] <= !take[k] & gathered[k] & round == 9'd259;
ingress_latch%register_file.sv%assign group_latch[0]   = take_delay[2];%assign group_latch[0]   = take_delay[1];
split_clear%register_file.sv%split <= group_latch[GROUP] || (split && !visit);%split <= group_latch[GROUP] || split;
window_high%register_file.sv%snap_latch_b <= (snap_store_a || snap_sum_a) && !snap_high_a;%snap_latch_b <= snap_store_a || snap_sum_a;
commit_wins%register_file.sv%        if (commit_write[p]) begin%        if (commit_write[p] && !config_write[p]) begin
take_write%commit_control.sv%commit_write[p]  = apply || (take_q && members[p]);%commit_write[p]  = apply;
restage%commit_control.sv%end else if (stage_write[p]) begin%end else if (stage_write[p] && !apply) begin
fall_delay%commit_control.sv%commit_enable[p] = apply ? stage_enable[p] && !delay : port_enable[p];%commit_enable[p] = apply ? stage_enable[p] : port_enable[p];
cancel%commit_control.sv%else if (cancel || due)%else if (due)
take_cancel%commit_control.sv%assign cancel     = config_write[p] || (take_q && members[p]);%assign cancel     = config_write[p];
remap_hold%commit_control.sv%hold <= 4'(REMAP_HOLD);%hold <= 4'(REMAP_HOLD - 1);
quiet%commit_control.sv%hold <= 4'(QUIET_SLOTS);%hold <= 4'(QUIET_SLOTS - 1);
early%commit_control.sv%early_q <= early;%early_q <= 1'b0;
latch_kept%register_file.sv%armed_gate <= take[0] | (armed_gate & ~(meets[0][p] | feed_change[p]));%armed_gate <= take[0] | (armed_gate & ~(ev_snapshot[p] | feed_change[p]));
hold_ignored%register_file.sv%assign meets[k][p] = port_event[k][p] & ~feed_change[p] & counting;%assign meets[k][p] = port_event[k][p] & ~feed_change[p];
hold_short%register_file.sv%holding[k][EVENT_HOLD-2:0] == '0;%holding[k][EVENT_HOLD-3:0] == '0;
hold_first%register_file.sv%counting <= !take[k] && holding[k][EVENT_HOLD-2:0] == '0;%counting <= holding[k][EVENT_HOLD-2:0] == '0;
change_dropped%register_file.sv%assign meets[k][p] = port_event[k][p] & ~feed_change[p] & counting;%assign meets[k][p] = port_event[k][p] & counting;
target_ready%register_file.sv%target[k]  <= target[k] + 2'(take[k]);%target[k]  <= target[k] + 2'(take[k] & !ready[k]);
target_shared%register_file.sv%target[k]  <= target[k] + 2'(take[k]);%target[k]  <= target[k] + 2'(|take);
target_swap%register_file.sv%assign epoch_target = {target[1], target[0]};%assign epoch_target = {target[0], target[1]};
EOF
  wait
  status=0
  for name in $names; do
    cat "$out/mutant_$name.result"
    grep -q ": caught" "$out/mutant_$name.result" || status=1
  done
  exit $status
fi
