#!/usr/bin/env bash
# Integration run: every step runs, and the run fails if any step does.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
mkdir -p build/ci
passed=0
failed=0
failed_steps=()

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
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

# Reference model and documents
step model python3 model/ffe_model.py --selftest
step documents bash -c 'for page in doc/*.rst runs/*.rst model/README.rst; do python3 -m docutils --halt=warning "$page" /dev/null || exit 1; done'

# Sign-off of sources and bench
step signoff-bench signoff run signoff/ffe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ffe.function

# Flow at full size
step flow make place THREADS="$THREADS"
step layout-checks make checks THREADS="$THREADS"
step signoff-early signoff run signoff/ffe.toml --early build/ffe/2_place.def --out build/signoff/ffe.early
step route make finish THREADS="$THREADS"
step route-check python3 scripts/check_route.py build/ffe/logs/4_2_eco.log signoff/pending
step route-check-case bash -c '! python3 scripts/check_route.py tests/cases/route_log_bad.txt /dev/null'
step equivalence make equivalence THREADS="$THREADS"
step four-state make fourstate
step scan-shift make scan-shift

# Revision A1 RTL: its bench, and the A0 RTL, which that bench must reject
step bench-a1 make bench-a1
step bench-a1-case bash -c 'make bench-a1 BUILD=build/ffe_a0_as_a1 BENCH_A1_FILES="\$(VERILOG_FILES)" > build/ci/bench-a1-case.out 2>&1; status=$?; cat build/ci/bench-a1-case.out; [ $status -ne 0 ] && grep -q "^FAIL  A1 +test=timeout" build/ci/bench-a1-case.out && grep -q "^PASS  A1 +test=lms" build/ci/bench-a1-case.out'
step event-bit make event-bit
step event-bit-case make event-bit-case

# Reset-domain check of the mclk flops on the RTL of A0, A1, B0 and C0, and the case it must reject
step rdc-check make rdc-check
step rdc-check-case make rdc-check-case

# A SLICER_DELAY write in quiet traffic restarts the capture bursts (RTL of A0, A1, B0 and C0),
# and the bench rejects a capture unit without the restart
step slicer-write make slicer-write
step slicer-write-case make slicer-write-case

# Revision A1 by the metal-only ECO on the final A0 database, and its proof against the patched RTL
step a1-eco make a1-gds THREADS="$THREADS"
step a1-equivalence make a1-equivalence THREADS="$THREADS"

# Revision B0: its bench, the flow through detailed routing, its proofs against its own RTL and
# against A1's, the pairing buffer against A1's delay line, and its abstract against A1's
step bench-b0 bash -c 'make build/ffe_b0/design.json && signoff run signoff/ffe_b0.toml --only lock,design,bench --out build/signoff/ffe_b0.function'
step b0-flow make b0-flow THREADS="$THREADS"
step b0-equivalence make b0-equivalence THREADS="$THREADS"
step b0-cross-equivalence make b0-cross-equivalence THREADS="$THREADS"
step in-compare make in-compare
step in-compare-case make in-compare-case
step b0-abstract make b0-abstract THREADS="$THREADS"

# Revision C0 at 180 MHz: its bench, the flow through detailed routing, its proofs against its own
# RTL and against B0's, the retimed FIR against B0's cycle by cycle with the cases it must reject,
# and its abstract against A1's
step bench-c0 bash -c 'make build/ffe_c0/design.json && signoff run signoff/ffe_c0.toml --only lock,design,bench --out build/signoff/ffe_c0.function'
step c0-flow make c0-flow THREADS="$THREADS"
step c0-equivalence make c0-equivalence THREADS="$THREADS"
step c0-cross-equivalence make c0-cross-equivalence THREADS="$THREADS"
step c0-cross-equivalence-case make c0-cross-equivalence-case THREADS="$THREADS"
step fir-compare make fir-compare
step fir-compare-cases make fir-compare-cases
step c0-abstract make c0-abstract THREADS="$THREADS"

# Revision D0, C0 in the square outline: the flow through detailed routing on C0's RTL, the
# proof of its netlist against C0's RTL, its floorplan, keep-out, spare and utilisation checks,
# and the floorplan checks on damaged copies of its placed design
step d0-flow make d0-flow THREADS="$THREADS"
step d0-equivalence make d0-equivalence THREADS="$THREADS"
step d0-checks make d0-checks
step d0-utilisation make d0-utilisation
step d0-check-cases make d0-check-cases THREADS="$THREADS"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
  exit 1
fi
