#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : the continuous-integration steps, with a pass/fail count
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Jobs and threads of every step; a shared machine can give fewer.
CI_JOBS="${CI_JOBS:-8}"
FUNCTION_CHECKS="${CI_CHECKS:-lock,design,bench,coverage,mutants}"

# The two sign-off runs share the jobs once the flow has placed the design.
early_jobs=$((CI_JOBS - CI_JOBS / 2))
function_jobs=$((CI_JOBS / 2 > 0 ? CI_JOBS / 2 : 1))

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

# An open functional ECO: the patched copy's lock, design and bench checks
# under the ECO's configuration, then the divided clock check on the patched
# RTL and its failing case on the released RTL.
eco_signoff() {
  make eco-sources > "${CI_DIR}/eco_sources.log" 2>&1 || { cat "${CI_DIR}/eco_sources.log"; return 1; }
  signoff run signoff/luque_ars_eco.toml --only lock,design,bench --out build/signoff/ci_eco -j "$1" 2>&1 \
    | tee "${CI_DIR}/eco.log"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && tail -1 "${CI_DIR}/eco.log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)" || return 1
  make eco-check-cfg-clock eco-check-cfg-clock-fails CFG_CLOCK_THREADS="$1"
}

function_signoff() {
  step sign-off-function signoff_step "${CI_DIR}/function.log" --only "${FUNCTION_CHECKS}" \
    --out build/signoff/ci_function -j "$1"
}

early_signoff() {
  step sign-off-early signoff_step "${CI_DIR}/early.log" --early build/luque_ars/3_1_global.def \
    --out build/signoff/ci_early -j "$1"
}

placed_checks() {
  local jobs="$1"
  step equivalence make equivalence THREADS="${jobs}"
  step detailed-placement make place THREADS="${jobs}"
  step floorplan-targets make checks XRESET_THREADS="${jobs}"
  step scan-shift make check-scan check-scan-fails SCAN_NETLIST=build/luque_ars/3_3_detail.v \
    SCAN_THREADS="${jobs}"
}

# The ECO's checks need no layout, so they run beside everything else on a
# quarter of the jobs.
eco_open=$(compgen -G "eco/*.patch" > /dev/null && echo yes || echo no)
if [ "${eco_open}" = yes ]; then
  eco_jobs=$((CI_JOBS / 4 > 0 ? CI_JOBS / 4 : 1))
  step eco-sign-off-function eco_signoff "${eco_jobs}" > "${CI_DIR}/eco_step.log" 2>&1 &
  eco_pid=$!
fi

step flow-to-global-placement make ci-flow THREADS="${CI_JOBS}"

# The two sign-off runs share no input but the sources, so they run side by
# side on the jobs that the flow used. The checks of the placed design follow
# the run that ends first, on its jobs. With one job all run in turn.
if [ "${CI_JOBS}" -ge 2 ]; then
  echo "=== sign-off runs in the background, early with ${early_jobs} jobs, function with ${function_jobs}"
  early_signoff "${early_jobs}" > "${CI_DIR}/early_step.log" 2>&1 &
  early_pid=$!
  function_signoff "${function_jobs}" > "${CI_DIR}/function_step.log" 2>&1 &
  function_pid=$!

  wait -n -p first "${early_pid}" "${function_pid}"
  if [ "${first:-}" = "${early_pid}" ]; then
    cat "${CI_DIR}/early_step.log"
    placed_checks "${early_jobs}"
    wait "${function_pid}"
    cat "${CI_DIR}/function_step.log"
  else
    cat "${CI_DIR}/function_step.log"
    placed_checks "${function_jobs}"
    wait "${early_pid}"
    cat "${CI_DIR}/early_step.log"
  fi
else
  function_signoff 1
  early_signoff 1
  placed_checks 1
fi

if [ "${eco_open}" = yes ]; then
  wait "${eco_pid}"
  cat "${CI_DIR}/eco_step.log"
fi

# ============================================================================
# Summary
# ============================================================================
echo "=== step times"
awk -F '\t' '{ printf "%-28s %-7s %6d s\n", $1, $2, $3 }' "${RESULTS}"
printf '%-36s %6d s\n' "wall time" "$(($(date +%s) - started))"

# A step that left no line, as when a run in the background dies, counts as
# failed.
passed=0
failures=""
steps="flow-to-global-placement sign-off-function sign-off-early equivalence detailed-placement floorplan-targets"
steps="${steps} scan-shift$([ "${eco_open}" = yes ] && echo " eco-sign-off-function")"
for name in ${steps}; do
  if awk -F '\t' -v name="${name}" '$1 == name && $2 == "passed" { found = 1 } END { exit !found }' "${RESULTS}"; then
    passed=$((passed + 1))
  else
    failures="${failures} ${name}"
  fi
done
failed=$(($(wc -w <<< "${failures}")))
echo "ci: ${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  echo "failed or missing steps:${failures}"
  exit 1
fi
