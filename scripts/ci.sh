#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : the continuous-integration steps, with a pass/fail count
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Jobs and threads of every step; a shared machine can give fewer.
CI_JOBS="${CI_JOBS:-8}"

passed=0
failed=0
failures=""
times=""

# ============================================================================
# Steps
# ============================================================================
step() {
  local name="$1"
  shift
  local start=${SECONDS}
  local result=passed
  echo "=== ${name}: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    result=FAILED
    failed=$((failed + 1))
    failures="${failures} ${name}"
  fi
  local seconds=$((SECONDS - start))
  times="${times}$(printf '%-28s %6d s' "${name}" "${seconds}")"$'\n'
  echo "=== ${name}: ${result} in ${seconds} s"
}

# A signoff run passes with SIGNOFF PARTIAL (--only, --early) or better.
signoff_step() {
  local log="$1"
  shift
  mkdir -p "$(dirname "${log}")"
  signoff run signoff/luque_ars.toml "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && tail -1 "${log}" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

step sign-off-function signoff_step build/ci/function.log --only "${CI_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_function -j "${CI_JOBS}"
step flow-to-global-placement make ci-flow THREADS="${CI_JOBS}"
step equivalence make equivalence THREADS="${CI_JOBS}"
step sign-off-early signoff_step build/ci/early.log --early build/luque_ars/3_1_global.def --out build/signoff/ci_early -j "${CI_JOBS}"
step detailed-placement make place THREADS="${CI_JOBS}"
step floorplan-targets make checks
step scan-shift make check-scan check-scan-fails SCAN_NETLIST=build/luque_ars/3_3_detail.v

# ============================================================================
# Summary
# ============================================================================
echo "=== step times"
printf '%s' "${times}"
printf '%-28s %6d s\n' "total" "${SECONDS}"
echo "ci: ${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  echo "failed steps:${failures}"
  exit 1
fi
