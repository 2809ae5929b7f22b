#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : model-check the protocol models with rumur
# ---------------------------------------------------------------------------
# Usage: models/run.sh [--self-test]
#   default      checks every scenario of both models, which must pass
#   --self-test  checks the broken variants, each of which must be reported
# MODEL_THREADS caps the verifier threads and the parallel compilations.

set -u

MODELS=$(cd "$(dirname "$0")" && pwd)
REPO=$(dirname "$MODELS")
WORK=${MODEL_BUILD:-$REPO/build/models}
LIMIT=${MODEL_LIMIT:-300}
JOBS=${MODEL_THREADS:-}

# ===========================================================================
# Tools
# ===========================================================================
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$WORK" || exit 2

# ===========================================================================
# Scenarios: name, model, deadlock mode, constant settings
# ===========================================================================
CHECKS=(
  "msg_abort          messages      stuck       SWEEP_BUDGET=0 RESET_BUDGET=0 ABORT_BUDGET=2 REQUEST_PORTS=2 CIN_BUDGET=1"
  "msg_sweep          messages      stuck       RESET_BUDGET=0 FLASH_BUDGET=1 CIN_BUDGET=1"
  "msg_overflow       messages      stuck       TAG_COUNT=3 FETCH_BUDGET=3 RESET_BUDGET=0 FLASH_BUDGET=0 CIN_BUDGET=1 ABORT_BUDGET=0"
  "msg_two_sweeps     messages      stuck       FLASH_BUDGET=0 CIN_BUDGET=1"
  "msg_ctrl           messages      stuck       SWEEP_BUDGET=0 STALL_BUDGET=1 FLASH_BUDGET=0 CONFIG_BUDGET=1 CTRL_BUDGET=1"
  "msg_reset          messages      stuck       SWEEP_BUDGET=0 RESET_BUDGET=0 CORE_BUDGET=1 BOTH_BUDGET=1 ABORT_BUDGET=2 FLASH_BUDGET=1 CIN_BUDGET=1"
  "msg_overlap        messages      stuck       SWEEP_BUDGET=0 RESET_BUDGET=0 CORE_BUDGET=1 OVERLAP_BUDGET=1 ABORT_BUDGET=2 FLASH_BUDGET=1 CIN_BUDGET=1"
  "msg_ctrl_core      messages      stuck       SWEEP_BUDGET=0 RESET_BUDGET=1 CORE_BUDGET=1 FLASH_BUDGET=1 CIN_BUDGET=1"
  "msg_restart        messages      stuck       SWEEP_BUDGET=0 RESET_BUDGET=0 FLASH_BUDGET=3 CIN_BUDGET=1"
  "msg_restart_sweep  messages      stuck       RESET_BUDGET=0 FETCH_BUDGET=1 FLASH_BUDGET=3 CIN_BUDGET=1"
  "msg_behind         messages      stuck       SWEEP_BUDGET=2 RESET_BUDGET=0 BEHIND_BUDGET=1 FLASH_BUDGET=0 CIN_BUDGET=1"
  "msg_reuse_cin      messages      stuck       RESET_BUDGET=0 FLASH_BUDGET=1 CIN_BUDGET=1 REUSE_BUDGET=1"
  "msg_reuse_ack      messages      stuck       SWEEP_BUDGET=0 FLASH_BUDGET=1 CIN_BUDGET=1 REUSE_BUDGET=1"
  "lane_sweep         lane_pipeline stuttering  FLASH_BUDGET=1"
  "lane_sweep3        lane_pipeline stuttering  FLASH_BUDGET=1 HIT_RULE=3"
  "lane_merge         lane_pipeline stuttering  SWEEP_BUDGET=0 LOOKUP_BUDGET=2"
  "lane_restart       lane_pipeline stuttering  SWEEP_BUDGET=0 FLASH_BUDGET=3"
  "lane_restart_sweep lane_pipeline stuttering  FETCH_BUDGET=1 FLASH_BUDGET=3 ABORT_BUDGET=0"
  "lane_defer         lane_pipeline stuttering  STALL_ANY=true SWEEP_BUDGET=0 ABORT_BUDGET=2 FLASH_BUDGET=1"
)

# broken variants: name, model, deadlock mode, expected report, settings
FAULTS=(
  "bad_lookup_order  messages      stuck      'update applied ahead' FAULT=1 SWEEP_BUDGET=0 RESET_BUDGET=0"
  "bad_epoch         messages      stuck      'fence of another command' FAULT=2 SWEEP_BUDGET=0 RESET_BUDGET=0 CORE_BUDGET=1 ABORT_BUDGET=2 FLASH_BUDGET=0 CIN_BUDGET=0"
  "bad_own_hit       messages      stuck      'left the table' FAULT=3 RESET_BUDGET=0"
  "bad_tail          messages      stuck      'one completion' FAULT=4 RESET_BUDGET=0 ABORT_BUDGET=0 FLASH_BUDGET=0"
  "bad_defer         messages      stuck      'one completion' FAULT=5 SWEEP_BUDGET=0 RESET_BUDGET=0 ABORT_BUDGET=2 FLASH_BUDGET=0 CIN_BUDGET=0"
  "old_window        messages      stuck      'port in controller reset' WINDOW_AT_PORT=false SWEEP_BUDGET=0 ABORT_BUDGET=0"
  "old_made          messages      stuck      'port in controller reset' MADE_IN_WINDOW=false SWEEP_BUDGET=0"
  "old_tail          messages      stuck      'one completion' TAIL_HOLDS_FETCH=false RESET_BUDGET=0 ABORT_BUDGET=0 FLASH_BUDGET=0"
  "old_finish        messages      stuck      'still runs the command|started after its acknowledgment' ORDERED_FINISH=false SWEEP_BUDGET=0 RESET_BUDGET=0"
  "old_power_on      messages      stuck      'current epoch without a fence' SEQUENCERS_RESET=false SWEEP_BUDGET=0 RESET_BUDGET=0 BOTH_BUDGET=1 FLASH_BUDGET=0 CIN_BUDGET=0"
  "old_overlap       messages      stuck      'current epoch without a fence' OVERLAP_ADVANCES=false SWEEP_BUDGET=0 RESET_BUDGET=0 OVERLAP_BUDGET=1 FLASH_BUDGET=0 CIN_BUDGET=0"
  "epoch_wrap        messages      stuck      'current epoch without a fence' SWEEP_BUDGET=0 RESET_BUDGET=0 CORE_BUDGET=4 ABORT_BUDGET=2 FLASH_BUDGET=0 CIN_BUDGET=0"
  "old_restart       messages      stuck      'started after its acknowledgment' RESTART_FENCE=1 SWEEP_BUDGET=0 RESET_BUDGET=0 FLASH_BUDGET=3"
  "restart_bit       messages      stuck      'not gained since the abort' RESTART_FENCE=2 SWEEP_BUDGET=0 RESET_BUDGET=0 FLASH_BUDGET=2"
  "old_behind        messages      stuck      'deadlock' ABORT_NUMBERED_LATE=false SWEEP_BUDGET=2 RESET_BUDGET=0 BEHIND_BUDGET=1 FETCH_BUDGET=1 FLASH_BUDGET=0 CIN_BUDGET=0"
  "old_sweep_read    messages      stuck      'ahead of an older update' SWEEP_WAITS_OLDER=false RESET_BUDGET=0 ABORT_BUDGET=0 FLASH_BUDGET=0 CIN_BUDGET=1 REUSE_BUDGET=1"
  "old_sweep_order   messages      stuck      'ahead of the sweep finds its command aborted' SWEEP_WAITS_OLDER=false READ_CHECK=false RESET_BUDGET=0 ABORT_BUDGET=0 FLASH_BUDGET=0 CIN_BUDGET=1 REUSE_BUDGET=1"
  "old_reuse_ack     messages      stuck      'held by an earlier command' FETCH_AFTER_FINISH=false SWEEP_BUDGET=0 ABORT_BUDGET=0 FLASH_BUDGET=0 CIN_BUDGET=0 REUSE_BUDGET=1"
  "bad_dirty         lane_pipeline stuttering 'matches its row' FAULT=1 SWEEP_BUDGET=0"
  "bad_bypass        lane_pipeline stuttering 'stale state' FAULT=2"
  "bad_forward       lane_pipeline stuttering 'has completed' FAULT=3 FLASH_BUDGET=0 ABORT_BUDGET=0"
  "bad_write_order   lane_pipeline stuttering 'stale state|every merged update' FAULT=4"
  "bad_compare_write lane_pipeline stuttering 'not aborted' FAULT=5 HIT_RULE=3 FLASH_BUDGET=0"
  "bad_valid_bit     lane_pipeline stuttering 'stale state|has completed' FAULT=6 FLASH_BUDGET=0"
  "bad_retire        lane_pipeline stuttering 'not aborted' FAULT=7 HIT_RULE=3 FLASH_BUDGET=0"
  "bad_live_forward  lane_pipeline stuttering 'stale state|has completed' FAULT=8 FLASH_BUDGET=0"
  "bad_retire_write  lane_pipeline stuttering 'wait only for a write|deadlock' FAULT=9 FLASH_BUDGET=0"
  "bad_defer_lane    lane_pipeline stuttering 'holds no aborted command' FAULT=10 STALL_ANY=true SWEEP_BUDGET=0 ABORT_BUDGET=2 FLASH_BUDGET=0 LOOKUP_BUDGET=0"
  "hit_rule2         lane_pipeline stuttering 'has completed' HIT_RULE=2 FLASH_BUDGET=1"
  "old_key_check     lane_pipeline stuttering 'abort of an empty tag' KEY_CHECK=2 FLASH_BUDGET=1"
  "skip_key_check    lane_pipeline stuttering 'not aborted' KEY_CHECK=1 HIT_RULE=3 FLASH_BUDGET=0"
  "old_restart_lane  lane_pipeline stuttering 'started after its acknowledgment' RESTART_FENCE=1 SWEEP_BUDGET=0 FETCH_BUDGET=1 FLASH_BUDGET=3"
  "restart_bit_lane  lane_pipeline stuttering 'not gained since the abort' RESTART_FENCE=2 SWEEP_BUDGET=0 FETCH_BUDGET=1 FLASH_BUDGET=2"
  "old_sweep_lane    lane_pipeline stuttering 'ahead of an older update' SWEEP_WAITS_OLDER=false FLASH_BUDGET=1"
)

# ===========================================================================
# Build one variant: copy the model, set its constants, generate, compile
# ===========================================================================
build() {
  local name=$1 model=$2 mode=$3
  shift 3
  local source="$WORK/$name.m"
  cp "$MODELS/$model.m" "$source" || return 1
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q -E "^  $key +: [^;]+;" "$source"; then
      echo "run.sh: $model.m has no constant $key" >&2
      return 1
    fi
    sed -i -E "s/^(  $key +: )[^;]+;/\1$value;/" "$source"
  done
  rumur --quiet $THREADS --deadlock-detection "$mode" --output "$WORK/$name.c" "$source" \
    > "$WORK/$name.gen.log" 2>&1 || return 1
  cc -O2 -mcx16 -o "$WORK/$name" "$WORK/$name.c" -lpthread > "$WORK/$name.cc.log" 2>&1
}

# ===========================================================================
# Run one variant: 0 no error, 1 error reported, 2 could not run
# ===========================================================================
# Covers that a scenario cannot reach are counted as errors by the verifier,
# so a run passes when its only errors are covers it did not hit.
verify() {
  local name=$1
  local log="$WORK/$name.log"
  local start=$SECONDS
  timeout "$LIMIT" "$WORK/$name" > "$log" 2>&1
  local status=$?
  ELAPSED=$((SECONDS - start))
  STATES=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -1 | awk '{print $1}')
  if [ "$status" -eq 124 ]; then
    echo "run.sh: $name ran past $LIMIT s" >&2
    return 2
  fi
  if [ -z "$STATES" ]; then
    echo "run.sh: $name ended without a result (exit $status)" >&2
    return 2
  fi
  if grep -q 'error trace for the error' "$log"; then
    return 1
  fi
  local errors missed
  errors=$(grep -E '^[[:space:]]*[0-9]+ error\(s\) found' "$log" | awk '{print $1}')
  missed=$(grep -c 'not hit$' "$log")
  if [ "$status" -ne 0 ] && [ "${errors:-0}" -ne "$missed" ]; then
    echo "run.sh: $name reported errors without a trace (exit $status)" >&2
    return 2
  fi
  return 0
}

# ===========================================================================
# Compile every variant in parallel
# ===========================================================================
SELF_TEST=0
case "${1:-}" in
  --self-test) SELF_TEST=1 ;;
  "") ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac
# a broken variant is explored breadth first on one thread, so that the
# shortest trace is the one reported
if [ "$SELF_TEST" -eq 1 ]; then
  LIST=("${FAULTS[@]}")
  THREADS="--threads 1"
else
  LIST=("${CHECKS[@]}")
  THREADS=${JOBS:+--threads $JOBS}
fi

for line in "${LIST[@]}"; do
  eval "set -- $line"
  name=$1 model=$2 mode=$3
  shift 3
  [ "$SELF_TEST" -eq 1 ] && shift
  rm -f "$WORK/$name.built"
  if [ -n "$JOBS" ]; then
    while [ "$(jobs -r | wc -l)" -ge "$JOBS" ]; do wait -n; done
  fi
  { build "$name" "$model" "$mode" "$@" && touch "$WORK/$name.built"; } &
done
wait
failed_build=0
for line in "${LIST[@]}"; do
  eval "set -- $line"
  if [ ! -f "$WORK/$1.built" ]; then
    echo "run.sh: $1 did not build (see $WORK/$1.gen.log and $WORK/$1.cc.log)" >&2
    failed_build=1
  fi
done
[ "$failed_build" -eq 0 ] || exit 2

# ===========================================================================
# Check
# ===========================================================================
passed=0
failed=0
printf '%-18s %-14s %12s %8s  %s\n' "variant" "model" "states" "seconds" "result"
for line in "${LIST[@]}"; do
  eval "set -- $line"
  name=$1 model=$2
  expect=""
  [ "$SELF_TEST" -eq 1 ] && expect=$4
  verify "$name"
  status=$?
  if [ -z "$expect" ]; then
    case $status in
      0) result="pass" ;;
      1) result="FAIL: $(grep -A2 'error trace for the error' "$WORK/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')" ;;
      *) result="FAIL: no result" ;;
    esac
  else
    case $status in
      1)
        if grep -A2 'error trace for the error' "$WORK/$name.log" | grep -q -E "$expect"; then
          result="pass (reported: $expect)"
          status=0
        else
          result="FAIL: reported something else: $(grep -A2 'error trace for the error' "$WORK/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')"
          status=1
        fi
        ;;
      0) result="FAIL: not reported"; status=1 ;;
      *) result="FAIL: no result" ;;
    esac
  fi
  printf '%-18s %-14s %12s %8s  %s\n' "$name" "$model" "${STATES:--}" "$ELAPSED" "$result"
  if [ "$status" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

# ===========================================================================
# Every cover of a model must be reached by one of its scenarios
# ===========================================================================
if [ "$SELF_TEST" -eq 0 ]; then
  for model in messages lane_pipeline; do
    logs=()
    for line in "${CHECKS[@]}"; do
      eval "set -- $line"
      [ "$2" = "$model" ] && logs+=("$WORK/$1.log")
    done
    never=$(grep -h -E '^[[:space:]]*cover "' "${logs[@]}" \
      | sed -E 's/^[[:space:]]*cover "([^"]+)" (hit [0-9]+ times|not hit)$/\1|\2/' \
      | awk -F'|' '{ if ($2 != "not hit") hit[$1] = 1; seen[$1] = 1 }
                   END { for (c in seen) if (!(c in hit)) print c }')
    if [ -n "$never" ]; then
      echo "run.sh: $model.m has covers that no scenario reaches:" >&2
      echo "$never" | sed 's/^/  /' >&2
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
