#!/usr/bin/env bash
# Sign-off of both revisions: every step runs, and the run fails if any step does.
# A0 is rebuilt to GDS and signed off, then A1 is built from A0's finished database by the ECO
# and signed off. SIGNOFF_ARGS (for example --record) goes to both sign-off runs.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
SIGNOFF_ARGS="${SIGNOFF_ARGS:-}"
logs=build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0
failed_steps=()

step() {
  local name="$1"
  shift
  local log="$logs/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# The sign-off command's verdict, read from its report: only SIGNOFF PASS passes
signoff_pass() {
  local name="$1"
  shift
  rm -f "build/signoff/$name/report.json"
  signoff run "signoff/$name.toml" "$@"
  local status=$?
  local verdict
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "build/signoff/$name/report.json") || return 1
  echo "verdict of signoff/$name.toml: $verdict (exit $status)"
  [ $status -eq 0 ] && [ "$verdict" = "PASS" ]
}

# Revision A0
step a0-flow make finish THREADS="$THREADS"
step a0-own-checks make checks-final THREADS="$THREADS"
step a0-equivalence make equivalence THREADS="$THREADS"
step a0-four-state make fourstate
step a0-scan-shift make scan-shift
# shellcheck disable=SC2086
step a0-signoff signoff_pass ffe $SIGNOFF_ARGS

# Revision A1
step a1-eco make a1 THREADS="$THREADS"
step a1-spares-list git diff --exit-code doc/a1_spares.rst
step a1-own-checks make a1-checks THREADS="$THREADS"
step a1-equivalence make a1-equivalence THREADS="$THREADS"
step a1-xor make a1-xor THREADS="$THREADS"
step a1-xor-case make a1-xor-case THREADS="$THREADS"
step a1-four-state make a1-fourstate
step a1-scan-shift make a1-scan-shift
# shellcheck disable=SC2086
step a1-signoff signoff_pass ffe_a1 $SIGNOFF_ARGS

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
  exit 1
fi
