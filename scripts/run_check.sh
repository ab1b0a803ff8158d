#!/usr/bin/env bash
# Check runner
set -uo pipefail

# Take an optional expected failure, the check's name and its log
expected=""
if [ "$1" = "--expect-fail" ]; then
  expected="$2"
  shift 2
fi
name="$1"
log="$2"
shift 2
mkdir -p "$(dirname "$log")"

# Run the check, showing its own progress lines as they come
echo "$name: running $*" | cut -c1-200
"$@" 2>&1 | tee "$log.out" | grep --line-buffered -E '^[a-z_]+: '
status=${PIPESTATUS[0]}

if [ -z "$expected" ]; then
  exit "$status"
fi

# Pass only on the expected failure
if [ "$status" -eq 0 ]; then
  echo "$name: FAIL the check passed on a bad input"
  exit 1
fi
match=$(grep -E -m1 "$expected" "$log.out")
if [ -z "$match" ]; then
  echo "$name: FAIL the check failed (exit $status) without a line matching '$expected'"
  exit 1
fi
echo "$name: fails as expected (exit $status): $match"
