#!/usr/bin/env bash
# Runs every CI step even when an earlier one failed, and counts them.
set -uo pipefail

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

step function make ci-function
step eco-function make ci-eco-function
step directed make check-directed
step eco-directed make eco-check-directed
step recovery-flow make recovery-ci-flow
step recovery-equivalence make recovery-equivalence
step recovery-early make recovery-ci-early
step recovery-floorplan make recovery-ci-floorplan

if [ -n "$failures" ]; then
  echo "failed steps:${failures}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
