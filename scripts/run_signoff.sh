#!/usr/bin/env bash
# Release sign-off of the five revisions: every step runs, and the run fails if any step does.
# A0 is rebuilt to GDS, A1 is built from A0's finished database by the ECO, B0 and C0 from their
# own RTL, and D0 from C0's RTL in its square outline. The sign-off command then runs with
# --release on each configuration in turn, each followed by the hand-off views of its revision,
# while the project's own checks run beside it; the views of all five revisions are compared
# with release 1.6's manifest. SIGNOFF_MODE is --release by default. The sign-off command compares a release with
# the figures of runs/signoff.csv and refuses to write them in the same run, so
# SIGNOFF_MODE=--record renews that file in a run of its own.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
CHECK_THREADS="${CHECK_THREADS:-4}"
SIGNOFF_MODE="${SIGNOFF_MODE:---release}"
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs/status"

# One step: its log, and a status file that the summary reads
step() {
  local name="$1"
  shift
  local log="$logs/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$logs/status/$name"
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/status/$name"
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# A check that is known to fail, listed in the README with its reason: its result is shown, and
# it fails the run only if it cannot run at all
listed_miss() {
  local name="$1"
  shift
  local log="$logs/$name.log"
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "PASS 0" > "$logs/status/$name"
    echo "PASS  $name  (listed as a miss, passes now)"
  elif grep -q ' FAIL ' "$log"; then
    echo "MISS 0" > "$logs/status/$name"
    echo "MISS  $name  (listed in the README): $(grep -m1 ' FAIL ' "$log" | tr -s ' ')"
  else
    echo "FAIL 0" > "$logs/status/$name"
    echo "FAIL  $name  (did not run), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# The sign-off command's verdict, read from its report: only SIGNOFF PASS passes
signoff_pass() {
  local name="$1"
  shift
  rm -f "build/signoff/$name/report.json"
  signoff run "signoff/$name.toml" "$SIGNOFF_MODE" -j "$THREADS"
  local status=$?
  local verdict
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "build/signoff/$name/report.json") || return 1
  echo "verdict of signoff/$name.toml: $verdict (exit $status)"
  [ $status -eq 0 ] && [ "$verdict" = "PASS" ]
}

# Builds of the three revisions
step a0-flow make finish THREADS="$THREADS"
step a1-eco make a1 THREADS="$THREADS"
step a1-spares-list git diff --exit-code doc/a1_spares.rst
step b0-flow make b0 b0-gates THREADS="$THREADS"
step c0-flow make c0 c0-gates c0-macro-clocks c0-endpoints c0-tap-order THREADS="$THREADS"
step d0-flow make d0 d0-gates d0-macro-clocks d0-endpoints d0-groups d0-regions THREADS="$THREADS"

# After the builds no make call may start one again: two make runs side by side would otherwise
# both rewrite the stages' input hashes.
keep="-o build/ffe/final.odb -o build/ffe/2_place.odb -o build/ffe_a1/final.odb -o build/ffe_b0/final.odb -o build/ffe_c0/final.odb -o build/ffe_d0/final.odb -o build/ffe_d0/2_place.odb"

# Sign-off and views, one revision at a time, then the views of all five against release 1.6's,
# the port slacks of all five revisions' timing models, and C0's and D0's correlation of flow and
# sign-off slacks
all_builds="build/ffe build/ffe_a1 build/ffe_b0 build/ffe_c0"
five_builds="$all_builds build/ffe_d0"
signoff_and_views() {
  step a0-signoff signoff_pass ffe
  step a0-views make $keep views VIEW_BUILDS=build/ffe THREADS="$THREADS"
  step a1-signoff signoff_pass ffe_a1
  step a1-views make $keep views VIEW_BUILDS=build/ffe_a1 THREADS="$THREADS"
  step b0-signoff signoff_pass ffe_b0
  step b0-views make $keep views VIEW_BUILDS=build/ffe_b0 THREADS="$THREADS"
  step b0-abstract make $keep b0-abstract
  step b0-abstract-case make $keep abstract-compare-case
  step c0-signoff signoff_pass ffe_c0
  step c0-views make $keep views VIEW_BUILDS=build/ffe_c0 THREADS="$THREADS"
  step c0-abstract make $keep c0-abstract
  step c0-correlation make $keep c0-correlation THREADS="$THREADS"
  step c0-correlation-case make $keep c0-correlation-case THREADS="$THREADS"
  step d0-signoff signoff_pass ffe_d0
  step d0-views make $keep views VIEW_BUILDS=build/ffe_d0 THREADS="$THREADS"
  step d0-correlation make $keep d0-correlation THREADS="$THREADS"
  step d0-correlation-case make $keep d0-correlation-case THREADS="$THREADS"
  step views-compare make $keep views-compare VIEW_BUILDS="$five_builds"
  step views-compare-case make $keep views-compare-case
  step views-port-slacks make $keep views-port-slacks VIEW_BUILDS="$five_builds" THREADS="$CHECK_THREADS"
}
signoff_and_views &
signoff_job=$!

# Own checks beside the sign-off runs
step a0-own-checks make $keep checks-final THREADS="$CHECK_THREADS"
step a0-check-cases make $keep check-cases THREADS="$CHECK_THREADS"
step a0-equivalence make $keep equivalence THREADS="$CHECK_THREADS"
step a0-four-state make $keep fourstate
step a0-scan-shift make $keep scan-shift
step a1-own-checks make $keep a1-checks THREADS="$CHECK_THREADS"
step a1-equivalence make $keep a1-equivalence THREADS="$CHECK_THREADS"
step a1-xor make $keep a1-xor THREADS="$CHECK_THREADS"
step a1-xor-case make $keep a1-xor-case THREADS="$CHECK_THREADS"
step a1-four-state make $keep a1-fourstate
step a1-scan-shift make $keep a1-scan-shift
step a1-event-bit make $keep event-bit
step a1-event-bit-case make $keep event-bit-case
step rdc-check make $keep rdc-check
step rdc-check-case make $keep rdc-check-case
step slicer-write make $keep slicer-write
step slicer-write-case make $keep slicer-write-case
step b0-own-checks make $keep b0-checks THREADS="$CHECK_THREADS"
listed_miss b0-utilisation make $keep b0-utilisation
step b0-equivalence make $keep b0-equivalence THREADS="$CHECK_THREADS"
step b0-cross-equivalence make $keep b0-cross-equivalence THREADS="$CHECK_THREADS"
step b0-cross-equivalence-case make $keep b0-cross-equivalence-case THREADS="$CHECK_THREADS"
step b0-in-compare make $keep in-compare
step b0-in-compare-case make $keep in-compare-case
step b0-scan-shift make $keep b0-scan-shift
step b0-four-state make $keep b0-fourstate
step c0-own-checks make $keep c0-checks THREADS="$CHECK_THREADS"
listed_miss c0-utilisation make $keep c0-utilisation
step c0-equivalence make $keep c0-equivalence THREADS="$CHECK_THREADS"
step c0-cross-equivalence make $keep c0-cross-equivalence THREADS="$CHECK_THREADS"
step c0-cross-equivalence-case make $keep c0-cross-equivalence-case THREADS="$CHECK_THREADS"
step c0-fir-compare make $keep fir-compare
step c0-fir-compare-cases make $keep fir-compare-cases
step c0-scan-shift make $keep c0-scan-shift
step c0-four-state make $keep c0-fourstate
step power-sources make $keep power-sources-check power-sources-case
step d0-own-checks make $keep d0-checks THREADS="$CHECK_THREADS"
step d0-utilisation make $keep d0-utilisation
step d0-check-cases make $keep d0-check-cases THREADS="$CHECK_THREADS"
step d0-equivalence make $keep d0-equivalence THREADS="$CHECK_THREADS"
step d0-scan-shift make $keep d0-scan-shift
step d0-four-state make $keep d0-fourstate
step d0-power-sources make $keep d0-power-sources-check

wait "$signoff_job"

passed=$(grep -l '^PASS' "$logs"/status/* | wc -l)
failed_steps=$(grep -l '^FAIL' "$logs"/status/* | xargs -r -n1 basename | tr '\n' ' ')
failed=$(grep -l '^FAIL' "$logs"/status/* | wc -l)
missed=$(grep -l '^MISS' "$logs"/status/* | wc -l)
echo "signoff: $passed passed, $failed failed, $missed listed misses"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: $failed_steps"
  exit 1
fi
