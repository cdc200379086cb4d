#!/bin/bash
# One revision's RTL against an earlier one's outside black boxes, run by tools/cross_equivalence.mk

set -u

fail() {
  echo "CROSS-EQUIVALENCE FAIL: $1"
  exit 1
}

start=$(date +%s)
[ -n "$CROSS_RUN" ] || fail "no working folder given"
[ -n "$CROSS_REVISION" ] && [ -n "$CROSS_GOLDEN" ] || fail "no revisions given"
[ -n "$CROSS_BOXES" ] || fail "no black boxes given"
mkdir -p "$CROSS_RUN" || fail "no folder $CROSS_RUN"
work=$(readlink -f "$CROSS_RUN")
revision=${CROSS_REVISION,,}
golden=${CROSS_GOLDEN,,}
rm -rf "$work"/*
mkdir -p "$work/$golden" "$work/$revision" "$work/in"

# Copies of both RTLs
[ -n "$CROSS_GOLDEN_FILES" ] && [ -n "$CROSS_REVISION_FILES" ] || fail "no RTL files given for $CROSS_GOLDEN or $CROSS_REVISION"
ls $CROSS_GOLDEN_FILES $CROSS_REVISION_FILES > /dev/null || fail "an RTL file is missing"
cp $CROSS_GOLDEN_FILES "$work/$golden/"
cp $CROSS_REVISION_FILES "$work/$revision/"
cd "$work" || fail "no folder $work"
sha256sum $revision/*.v > ${revision}_rtl.sha256
echo "cross-equivalence: $CROSS_REVISION RTL as found, its hashes in $work/${revision}_rtl.sha256"

# Deliberate change of the failing case
if [ -n "$CROSS_CHANGE_FILE" ]; then
  cp "$revision/$CROSS_CHANGE_FILE" change.orig
  sed -i "$CROSS_CHANGE" "$revision/$CROSS_CHANGE_FILE"
  changed=$(diff change.orig "$revision/$CROSS_CHANGE_FILE" | grep -c '^>')
  [ "$changed" = 1 ] || fail "the change '$CROSS_CHANGE' altered $changed lines of $CROSS_CHANGE_FILE, not 1"
  echo "cross-equivalence: $CROSS_REVISION changed in $CROSS_CHANGE_FILE:"
  diff change.orig "$revision/$CROSS_CHANGE_FILE"
fi

# Box pins
# The checker pairs a black box only with one of the same module and pins. Where the revision's
# box has an input that the earlier one lacks (B0's u_in has scan_en, which both proofs hold at 0),
# the earlier copy takes the revision's port list (the body of a box is never read) and ties that
# pin to the top's net of the same name.
for box_pin in $CROSS_BOX_PINS; do
  box=${box_pin%%.*}
  pin=${box_pin#*.}
  [[ " $CROSS_BOXES " == *" $box "* ]] || fail "$box_pin names no black box of '$CROSS_BOXES'"
  [ -f "$revision/$box.v" ] || fail "no file $box.v in the $CROSS_REVISION RTL"
  cp "$revision/$box.v" "$golden/$box.v"
  instance=$(sed -n "s/^ *$box \([A-Za-z_][A-Za-z0-9_]*\) (.*/\1/p" "$golden/$CROSS_TOP.v")
  instances=$(echo "$instance" | grep -c .)
  [ "$instances" = 1 ] || fail "found $instances instances of $box in $CROSS_GOLDEN's $CROSS_TOP.v, not 1"
  grep -q "\.$pin\b" <(sed -n "/^ *$box $instance (/,/);/p" "$golden/$CROSS_TOP.v") \
    && fail "$CROSS_GOLDEN's $instance already connects $pin"
  sed -i "s/^\( *\)$box $instance (/&\n\1  .$pin ($pin),/" "$golden/$CROSS_TOP.v"
done

# References
# A box with several sets of parameters becomes one box for each set, named by their hash in the
# references and the netlist alike.
libs=()
for lib in $CROSS_LIBS; do
  libs+=(--lib "$lib")
done
boxes=()
for box in $CROSS_BOXES; do
  boxes+=(--blackbox "$box")
done
for label in $golden $revision; do
  $SYNTH_EXE ref --top $CROSS_TOP -G TAPS=$CROSS_TAPS "${libs[@]}" "${boxes[@]}" --boxes-by-parameters \
    --threads $CROSS_THREADS --findings ${label}_findings.txt -o in/$label.v $label/*.v > ${label}_reference.log 2>&1 \
    || { tail -20 ${label}_reference.log; fail "no reference written from the $label RTL"; }
done
cmp -s <(grep -v generated-by in/$golden.v.boxes) <(grep -v generated-by in/$revision.v.boxes) \
  || { diff in/$golden.v.boxes in/$revision.v.boxes; fail "the black boxes of $CROSS_GOLDEN and $CROSS_REVISION differ in their pins"; }

# Box instances, as the revision's reference names them
box_instances=()
for box in $CROSS_BOXES; do
  mapfile -t names < <(sed -n -E "s/^ *$box(__[0-9a-f]+)? \\\\?([^ ]+) +\(.*/\2/p" in/$revision.v)
  [ ${#names[@]} -gt 0 ] || fail "the $CROSS_REVISION RTL has no instance of the black box $box"
  box_instances+=("${names[@]}")
done
outside=$(IFS=,; echo "${box_instances[*]}" | sed 's/,/, /g')

# Revision netlist, the boxes kept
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
$SYNTH_EXE --top $CROSS_TOP -G TAPS=$CROSS_TAPS "${libs[@]}" "${lefs[@]}" "${dont_use[@]}" "${boxes[@]}" --boxes-by-parameters \
  --registers keep --same-polarity --period $CROSS_PERIOD_PS --threads $CROSS_THREADS \
  --stages in/stages -o in/${revision}_netlist.v $revision/*.v > ${revision}_synthesis.log 2>&1 \
  || { tail -20 ${revision}_synthesis.log; fail "no netlist synthesized from the $CROSS_REVISION RTL"; }
grep -h 'FLOW-040' ${revision}_synthesis.log | sed "s/^.*\] /cross-equivalence: $CROSS_REVISION netlist, /"

# Proofs
liberty=$(echo $CROSS_LIBS | sed 's/ /, /g')
prove() {
  local name=$1
  local reference=$2
  local clock_gates=$3
  sed -e "s|@TOP@|$CROSS_TOP|g" -e "s|@LIBERTY@|$liberty|g" -e "s|@GOLDEN@|$reference|g" \
    -e "s|@REVISION@|$revision|g" -e "s|@CLOCK_GATES@|$clock_gates|g" -e "s|@NAME@|$name|g" \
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

own=${revision}_netlist_to_$revision
prove $own $revision as_cells
status=$?
if [ $status != 0 ]; then
  tail -20 $own.run.log
  fail "$CROSS_REVISION's netlist against $CROSS_REVISION's RTL: $(explain $status)"
fi

cross=${revision}_netlist_to_$golden
prove $cross $golden $CROSS_CLOCK_GATES
status=$?
echo "cross-equivalence: $(( $(date +%s) - start )) s in all, files in $work"

if [ "$CROSS_EXPECT" = equal ]; then
  [ $status = 0 ] || { tail -30 $cross.run.log; fail "$CROSS_REVISION against $CROSS_GOLDEN outside $outside: $(explain $status)"; }
  echo "CROSS-EQUIVALENCE PASS: $CROSS_REVISION's RTL equals $CROSS_GOLDEN's outside $outside, with clock gates ${CROSS_CLOCK_GATES/_/ }"
else
  [ $status = 0 ] && fail "the proof passed on the changed $CROSS_REVISION"
  [ $status = 1 ] || { tail -30 $cross.run.log; fail "the changed $CROSS_REVISION got no verdict: $(explain $status)"; }
  grep -h 'diagnosis: points that differ' $cross.run.log | sed 's/^.*\] diagnosis: /cross-equivalence: /'
  echo "CROSS-EQUIVALENCE CASE PASS: the proof rejects the changed $CROSS_REVISION"
fi
