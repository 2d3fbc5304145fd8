#!/usr/bin/env bash
# ==============================================================================
# checks.sh : checks of every landing
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/regen/base
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# A sign-off run passes here only with a PARTIAL verdict, since --only and
# --early leave checks out.
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  tail -1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

mkdir -p build/ci

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

step cases        make --no-print-directory cases-check
step function     signoff_partial build/ci/function.log signoff/regen.toml \
                    --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function
step sweep        make --no-print-directory bench-sweep
step masks        make --no-print-directory mask-self-test
step occ-rtl      make --no-print-directory occ-sim-rtl
step fourstate    make --no-print-directory fourstate-rtl

# ------------------------------------------------------------------------------
# Flow through placement
# ------------------------------------------------------------------------------

step flow         make --no-print-directory place
step placed       make --no-print-directory check-placed
step early        signoff_partial build/ci/early.log signoff/regen.toml \
                    --early "$results/3_place.odb" -j 6 --out build/signoff/ci-early
step floorplan    make --no-print-directory check-floorplan
step chains       make --no-print-directory check-chains

echo "${failures[*]:-}" | tr ' ' '\n' | sed '/^$/d; s/^/failed: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
