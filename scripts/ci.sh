#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : the continuous-integration steps, with a pass/fail count
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Jobs and threads of every step; a shared machine can give fewer.
CI_JOBS="${CI_JOBS:-8}"
FUNCTION_CHECKS="${CI_CHECKS:-lock,design,bench,coverage,mutants}"

# The early sign-off and the function lane share the jobs once the flow has
# placed the design.
early_jobs=$((CI_JOBS - CI_JOBS / 2))
lane_jobs=$((CI_JOBS / 2 > 0 ? CI_JOBS / 2 : 1))

CI_DIR=build/ci
RESULTS="${CI_DIR}/steps.tsv"
mkdir -p "${CI_DIR}"
: > "${RESULTS}"
started=$(date +%s)

# ============================================================================
# Steps
# ============================================================================
# Each step appends its name, result and wall time to the results file, so
# that the steps of a lane in the background are counted too.
step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  local result=passed
  echo "=== ${name}: $*"
  "$@" || result=FAILED
  local seconds=$(($(date +%s) - start))
  printf '%s\t%s\t%s\n' "${name}" "${result}" "${seconds}" >> "${RESULTS}"
  echo "=== ${name}: ${result} in ${seconds} s"
}

# A signoff run passes with SIGNOFF PARTIAL (--only, --early) or better.
signoff_step() {
  local log="$1"
  shift
  signoff run signoff/luque_ars.toml "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && tail -1 "${log}" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

# The function sign-off needs only the sources, and the checks of the placed
# design come after it in the same lane.
function_lane() {
  local jobs="$1"
  step sign-off-function signoff_step "${CI_DIR}/function.log" --only "${FUNCTION_CHECKS}" \
    --out build/signoff/ci_function -j "${jobs}"
  step equivalence make equivalence THREADS="${jobs}"
  step detailed-placement make place THREADS="${jobs}"
  step floorplan-targets make checks XRESET_THREADS="${jobs}"
  step scan-shift make check-scan check-scan-fails SCAN_NETLIST=build/luque_ars/3_3_detail.v \
    SCAN_THREADS="${jobs}"
}

early_signoff() {
  step sign-off-early signoff_step "${CI_DIR}/early.log" --early build/luque_ars/3_1_global.def \
    --out build/signoff/ci_early -j "$1"
}

step flow-to-global-placement make ci-flow THREADS="${CI_JOBS}"

# The two sign-off runs share no input but the sources, and each spends long
# stretches on one job, so they run side by side. One job runs them in turn.
if [ "${CI_JOBS}" -ge 2 ]; then
  echo "=== function lane in the background with ${lane_jobs} jobs, output in ${CI_DIR}/function_lane.log"
  function_lane "${lane_jobs}" > "${CI_DIR}/function_lane.log" 2>&1 &
  lane=$!
  early_signoff "${early_jobs}"
  wait "${lane}"
  echo "=== function lane output"
  cat "${CI_DIR}/function_lane.log"
else
  function_lane "${CI_JOBS}"
  early_signoff "${CI_JOBS}"
fi

# ============================================================================
# Summary
# ============================================================================
echo "=== step times"
awk -F '\t' '{ printf "%-28s %-7s %6d s\n", $1, $2, $3 }' "${RESULTS}"
printf '%-36s %6d s\n' "wall time" "$(($(date +%s) - started))"

# A step that left no line, as when the lane dies, counts as failed.
expected=7
passed=$(awk -F '\t' '$2 == "passed"' "${RESULTS}" | wc -l)
failed=$((expected - passed))
echo "ci: ${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  echo "failed or missing steps: $(awk -F '\t' '$2 != "passed" { print $1 }' "${RESULTS}" | tr '\n' ' ')"
  exit 1
fi
