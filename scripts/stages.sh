# ============================================================================
# stages.sh
# Stage runner and tally shared by ci.sh and full.sh
# ============================================================================
# Callers set LOGS and append each stage's name to STAGES.

# Each stage writes its log and an exit status, and returns that status. A
# stage that never writes a status counts as failed.
stage() {
  local name=$1
  shift
  local start=$SECONDS result=pass times

  # The CPU time of the subshell's children is the stage's own, which the
  # wall time is not on a shared machine
  times=$( (TIMEFORMAT='%U %S'; time "$@" > "$LOGS/$name.log" 2>&1) 2>&1 ) || result=fail
  echo "$result $((SECONDS - start)) $(awk '{printf "%.0f", $1 + $2}' <<< "$times")" > "$LOGS/$name.status"
  [ "$result" = pass ]
}

# One line per stage, then the last lines of every failed log
tally() {
  passed=0
  failed=0
  printf '%-28s %-6s %8s %8s\n' stage result wall CPU
  for name in "${STAGES[@]}"; do
    read -r result seconds cpu 2>/dev/null < "$LOGS/$name.status" || { result=fail; seconds=-; cpu=-; }
    printf '%-28s %-6s %6s s %6s s\n' "$name" "$result" "$seconds" "${cpu:--}"
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
  for name in "${STAGES[@]}"; do
    grep -q '^pass' "$LOGS/$name.status" 2>/dev/null && continue
    echo "---- last lines of $LOGS/$name.log"
    tail -n 30 "$LOGS/$name.log" 2>/dev/null || echo "(no log)"
  done
}
