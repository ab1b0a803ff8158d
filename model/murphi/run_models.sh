#!/usr/bin/env bash
# Protocol model checks
set -euo pipefail

# Run from the project root
source_dir=model/murphi
build_dir=build/murphi
limit_seconds=300
threads=4
mkdir -p "$build_dir"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: FAIL, $tool not found (rumur is Debian package rumur)" >&2
    exit 1
  fi
done

failed=0

# Write a model, or a variant of it, and build its verifier
build() {
  local name=$1
  local source=$2
  shift 2
  local model=$build_dir/$name.m

  # Apply the variant's edits, which must change the model
  if [ $# -gt 0 ]; then
    sed "$@" "$source" > "$model"
    if cmp -s "$source" "$model"; then
      echo "model: $name: FAIL, the variant's edits match nothing"
      return 1
    fi
  else
    cp "$source" "$model"
  fi

  # Generate and compile the verifier
  rm -f "$build_dir/$name.c" "$build_dir/$name" "$build_dir/$name.log"
  echo "model: $name: generating verifier"
  if ! rumur --deadlock-detection stuck --threads "$threads" --quiet \
      --output "$build_dir/$name.c" "$model"; then
    echo "model: $name: FAIL, rumur rejected the model"
    return 1
  fi
  echo "model: $name: compiling"
  if ! cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread; then
    echo "model: $name: FAIL, the verifier did not compile"
    return 1
  fi
}

# Explore the state space and leave the exit status in run_status
explore() {
  local name=$1
  echo "model: $name: checking (limit ${limit_seconds} s, $threads threads)"
  local start=$SECONDS
  run_status=0
  timeout "$limit_seconds" "$build_dir/$name" > "$build_dir/$name.log" 2>&1 || run_status=$?
  run_seconds=$((SECONDS - start))
  run_explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build_dir/$name.log" \
    | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
}

# Name the first error of a failed run
first_error() {
  grep -m1 -E 'Assertion failed|invariant .* failed|deadlock|violated|not hit|undefined value' "$1" \
    | sed 's/^[[:space:]]*//' || true
}

# Check one model, which must pass
check() {
  local name=$1
  build "$@" || { failed=1; return; }
  explore "$name"
  local log=$build_dir/$name.log

  grep -E 'cover ".*" (hit|not hit)' "$log" | sed "s/^[[:space:]]*/model: $name: /" || true
  if [ "$run_status" -eq 124 ]; then
    echo "model: $name: FAIL, still running after ${limit_seconds} s"
    failed=1
  elif [ "$run_status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model: $name: FAIL after ${run_seconds} s: $(first_error "$log")"
    echo "model: $name: trace in $log"
    failed=1
  else
    echo "model: $name: PASS, $run_explored (${run_seconds} s wall)"
  fi
}

# Check a variant that breaks one rule, which must give the expected counterexample
expect_failure() {
  local name=$1
  local expected=$3
  build "$1" "$2" "${@:4}" || { failed=1; return; }
  explore "$name"
  local log=$build_dir/$name.log
  local error
  error=$(first_error "$log")

  if [ "$run_status" -eq 124 ]; then
    echo "model: $name: FAIL, no counterexample after ${limit_seconds} s"
    failed=1
  elif [ "$run_status" -ne 0 ] && grep -qF "$expected" <<< "$error"; then
    echo "model: $name: PASS, counterexample as expected: $error"
    echo "model: $name: $run_explored (${run_seconds} s wall), trace in $log"
  else
    echo "model: $name: FAIL, expected \"$expected\", got: ${error:-no error}"
    failed=1
  fi
}

# Check both models, the pipeline also at three contexts
# With three contexts and two nodes the exhaustion rule holds every update, so two
# updates never meet at a bank and that cover is dropped.
check hle_messages "$source_dir/hle_messages.m"
check hle_pipeline "$source_dir/hle_pipeline.m"
check hle_pipeline_3ctx "$source_dir/hle_pipeline.m" -e 's/^  CONTEXTS: 2;/  CONTEXTS: 3;/' \
  -e '/^cover "update waits for its bank"/,/endexists;/d'

# Drop the rule that a LOOKUP waits for an earlier PROBE on its bucket
expect_failure hle_messages_no_probe_wait "$source_dir/hle_messages.m" \
  "probe age differs from reference" \
  -e 's/if slots\[i\]\.op != LOOKUP then return true; endif;/if slots[i].op != LOOKUP \& slots[i].op != PROBE then return true; endif;/'

# Drop the rule that serializes INSERT and DELETE near exhaustion
expect_failure hle_pipeline_no_exhaustion_wait "$source_dir/hle_pipeline.m" \
  "insert status differs from reference" \
  -e 's/& s\.freeCount < CONTEXTS then/\& s.freeCount < 0 then/'

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
