#!/usr/bin/env bash
# Salp-PFB CI steps
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -n 40 "build/ci/$name.log"
  fi
}

step model python3 model/test_model.py
step docs python3 scripts/check_docs.py
step signoff_function signoff run signoff/salp_pfb.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_function
step flow make flow-ci
step early signoff run signoff/salp_pfb.toml --early build/flow/3_place_stitch.odb --out build/ci/early
step floorplan_check make check-floorplan-ci
step structure_check make check-structure-ci

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
