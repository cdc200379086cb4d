#!/bin/bash
# B0's RTL against A1's outside the black box u_in, run by tools/cross_equivalence.mk

set -u

fail() {
  echo "CROSS-EQUIVALENCE FAIL: $1"
  exit 1
}

start=$(date +%s)
[ -n "$CROSS_RUN" ] || fail "no working folder given"
mkdir -p "$CROSS_RUN" || fail "no folder $CROSS_RUN"
work=$(readlink -f "$CROSS_RUN")
rm -rf "$work"/*
mkdir -p "$work/a1" "$work/b0" "$work/in"

# Copies of both RTLs
[ -n "$CROSS_A1_FILES" ] && [ -n "$CROSS_B0_FILES" ] || fail "no RTL files given for A1 or B0"
ls $CROSS_A1_FILES $CROSS_B0_FILES > /dev/null || fail "an RTL file is missing"
cp $CROSS_A1_FILES "$work/a1/"
cp $CROSS_B0_FILES "$work/b0/"
cd "$work" || fail "no folder $work"
sha256sum b0/*.v > b0_rtl.sha256
echo "cross-equivalence: B0 RTL as found, its hashes in $work/b0_rtl.sha256"

# Deliberate change of the failing case
if [ -n "$CROSS_CHANGE_FILE" ]; then
  cp "b0/$CROSS_CHANGE_FILE" change.orig
  sed -i "$CROSS_CHANGE" "b0/$CROSS_CHANGE_FILE"
  changed=$(diff change.orig "b0/$CROSS_CHANGE_FILE" | grep -c '^>')
  [ "$changed" = 1 ] || fail "the change '$CROSS_CHANGE' altered $changed lines of $CROSS_CHANGE_FILE, not 1"
  echo "cross-equivalence: B0 changed in $CROSS_CHANGE_FILE:"
  diff change.orig "b0/$CROSS_CHANGE_FILE"
fi

# Box pins
# The checker pairs a black box only with one of the same module and pins, and B0's u_in has the
# extra input scan_en. A1's copy therefore takes B0's port list (the body of a box is never read)
# and ties that pin to the top's scan_en, which both proofs hold at 0.
cp "b0/$CROSS_BOX.v" "a1/$CROSS_BOX.v"
instances=$(grep -c "^ *$CROSS_BOX $CROSS_BOX_INSTANCE (" "a1/$CROSS_TOP.v")
[ "$instances" = 1 ] || fail "found $instances instances '$CROSS_BOX $CROSS_BOX_INSTANCE' in A1's $CROSS_TOP.v, not 1"
grep -q "\.$CROSS_BOX_PIN\b" <(sed -n "/^ *$CROSS_BOX $CROSS_BOX_INSTANCE (/,/);/p" "a1/$CROSS_TOP.v") \
  && fail "A1's $CROSS_BOX_INSTANCE already connects $CROSS_BOX_PIN"
sed -i "s/^\( *\)$CROSS_BOX $CROSS_BOX_INSTANCE (/&\n\1  .$CROSS_BOX_PIN ($CROSS_BOX_PIN),/" "a1/$CROSS_TOP.v"

# References
libs=()
for lib in $CROSS_LIBS; do
  libs+=(--lib "$lib")
done
for revision in a1 b0; do
  $SYNTH_EXE ref --top $CROSS_TOP -G TAPS=$CROSS_TAPS "${libs[@]}" --blackbox $CROSS_BOX --threads $CROSS_THREADS \
    --findings ${revision}_findings.txt -o in/$revision.v $revision/*.v > ${revision}_reference.log 2>&1 \
    || { tail -20 ${revision}_reference.log; fail "no reference written from the $revision RTL"; }
done
cmp -s <(grep -v generated-by in/a1.v.boxes) <(grep -v generated-by in/b0.v.boxes) \
  || { diff in/a1.v.boxes in/b0.v.boxes; fail "the black boxes of A1 and B0 differ in their pins"; }

# B0 netlist, u_in kept as a box
lefs=()
for lef in $CROSS_LEFS; do
  lefs+=(--lef "$lef")
done
dont_use=()
set -f
for cell in $CROSS_DONT_USE; do
  dont_use+=(--dont-use "$cell")
done
set +f
$SYNTH_EXE --top $CROSS_TOP -G TAPS=$CROSS_TAPS "${libs[@]}" "${lefs[@]}" "${dont_use[@]}" --blackbox $CROSS_BOX \
  --registers keep --same-polarity --period $CROSS_PERIOD_PS --threads $CROSS_THREADS \
  --stages in/stages -o in/b0_netlist.v b0/*.v > b0_synthesis.log 2>&1 \
  || { tail -20 b0_synthesis.log; fail "no netlist synthesized from the B0 RTL"; }
grep -h 'FLOW-040' b0_synthesis.log | sed 's/^.*\] /cross-equivalence: B0 netlist, /'

# Proofs
liberty=$(echo $CROSS_LIBS | sed 's/ /, /g')
prove() {
  local name=$1
  local golden=$2
  local clock_gates=$3
  sed -e "s|@TOP@|$CROSS_TOP|g" -e "s|@LIBERTY@|$liberty|g" -e "s|@GOLDEN@|$golden|g" \
    -e "s|@CLOCK_GATES@|$clock_gates|g" -e "s|@NAME@|$name|g" \
    -e "s|@THREADS@|$CROSS_THREADS|g" -e "s|@WALL@|$CROSS_WALL|g" \
    "$CROSS_JOB" > $name.yaml
  local begin=$(date +%s)
  timeout $(( CROSS_WALL + 300 )) $EQCHECK_EXE --config $name.yaml > $name.run.log 2>&1
  local status=$?
  grep -h 'Verdict' $name.run.log | sed "s/^.*\] /$name: /"
  echo "$name: exit $status after $(( $(date +%s) - begin )) s"
  return $status
}

explain() {
  case $1 in
    1) echo "not equivalent";;
    2) echo "no answer within the budget";;
    3) echo "the netlist is refused";;
    4) echo "the job, a library or the reference is refused";;
    124) echo "time-out after $(( CROSS_WALL + 300 )) s";;
    *) echo "the checker did not run (exit $1)";;
  esac
}

prove b0_netlist_to_b0 b0 as_cells
status=$?
if [ $status != 0 ]; then
  tail -20 b0_netlist_to_b0.run.log
  fail "B0's netlist against B0's RTL: $(explain $status)"
fi

prove b0_netlist_to_a1 a1 as_enables
status=$?
echo "cross-equivalence: $(( $(date +%s) - start )) s in all, files in $work"

if [ "$CROSS_EXPECT" = equal ]; then
  [ $status = 0 ] || { tail -30 b0_netlist_to_a1.run.log; fail "B0 against A1 outside $CROSS_BOX_INSTANCE: $(explain $status)"; }
  echo "CROSS-EQUIVALENCE PASS: B0's RTL equals A1's outside $CROSS_BOX_INSTANCE, with clock gates as enables"
else
  [ $status = 0 ] && fail "the proof passed on the changed B0"
  [ $status = 1 ] || { tail -30 b0_netlist_to_a1.run.log; fail "the changed B0 got no verdict: $(explain $status)"; }
  grep -h 'diagnosis: points that differ' b0_netlist_to_a1.run.log | sed 's/^.*\] diagnosis: /cross-equivalence: /'
  echo "CROSS-EQUIVALENCE CASE PASS: the proof rejects the changed B0"
fi
