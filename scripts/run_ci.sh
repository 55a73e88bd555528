#!/usr/bin/env bash
# Salp-PFB CI steps
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result
ci_start=$SECONDS

# Core shares
# The flow and the function checks run side by side on 14 of the machine's
# 15 cores. flow_threads follows THREADS in the Makefile, which is left to the
# Makefile because every flow stamp holds it and another value would rebuild
# the flow from synthesis.
flow_threads=8
function_cores=6

# revisions
# Each entry is a step name and its command, for example
# "eco1_bench make eco-bench". They run in the function lane after
# signoff_function and must keep to $SIGNOFF_CORES cores.
revision_steps=("eco_bench make eco-bench")
export SIGNOFF_CORES=$function_cores

# Run one step and record its result
step() {
  local name=$1
  shift
  echo "ci: step $name started: $*"
  local start=$SECONDS
  local verdict=passed
  "$@" >"build/ci/$name.log" 2>&1 || verdict=failed
  echo "$verdict $((SECONDS - start))" >"build/ci/$name.result"
  echo "ci: step $name $verdict in $((SECONDS - start)) s"
}

# Mark a step failed without running it
skip() {
  local name=$1
  local reason=$2
  echo "ci: step $name not run: $reason" | tee "build/ci/$name.log"
  echo "not-run 0" >"build/ci/$name.result"
}

# Function lane
# The model and document checks are single-threaded and come first.
function_lane() {
  step model python3 model/test_model.py
  step docs python3 scripts/check_docs.py
  step signoff_function signoff run signoff/salp_pfb.toml -j "$function_cores" \
    --only lock,design,bench,mutants,coverage --out build/ci/signoff_function
  local entry words
  for entry in "${revision_steps[@]}"; do
    read -r -a words <<<"$entry"
    step "${words[@]}"
  done
}

# Flow lane
# The checks on the placed database take the flow's cores once it is done.
# They are not run after a failed flow, since make would start it again.
flow_lane() {
  step flow make flow-ci
  local dependent=(early floorplan_check spares_check structure_check)
  if [ "$(cut -d' ' -f1 build/ci/flow.result)" != passed ]; then
    local name
    for name in "${dependent[@]}"; do
      skip "$name" "the flow failed"
    done
    return
  fi
  step early signoff run signoff/salp_pfb.toml -j "$flow_threads" \
    --early build/flow/3_place_stitch.odb --out build/ci/early
  step floorplan_check make check-floorplan-ci
  step spares_check make check-spares-ci
  step structure_check make check-structure-ci
}

# Start both lanes
# Each lane gets its own process group, so that a cancelled job also stops
# the tools that the lanes started.
set -m
function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
set +m
trap 'kill -TERM -- -"$function_pid" -"$flow_pid" 2>/dev/null; exit 130' INT TERM
wait "$function_pid" "$flow_pid"
trap - INT TERM

# Summary in step order
names=(model docs signoff_function)
for entry in "${revision_steps[@]}"; do
  names+=("${entry%% *}")
done
names+=(flow early floorplan_check spares_check structure_check)
passed=0
failed=0
failures=()
failed_logs=()
echo "ci: summary"
for name in "${names[@]}"; do
  verdict=failed
  seconds=0
  if [ -s "build/ci/$name.result" ]; then
    read -r verdict seconds <"build/ci/$name.result"
  fi
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    [ "$verdict" = failed ] && failed_logs+=("$name")
  fi
  printf 'ci:   %-18s %-7s %6d s\n' "$name" "$verdict" "$seconds"
done
echo "ci: wall time $((SECONDS - ci_start)) s"

# Show the end of each failed log
for name in "${failed_logs[@]}"; do
  echo "ci: last lines of build/ci/$name.log"
  tail -n 40 "build/ci/$name.log"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
