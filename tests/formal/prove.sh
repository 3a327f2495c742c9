#!/usr/bin/env bash
# Usage: prove.sh CHECK MODULE LIMIT_S [mutant|rtl|bad]
set -u

check=$1
module=$2
limit=$3
variant=${4:-mutant}

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/tests/formal/$check
work=${FORMAL_WORK:-$root/build/formal}/$check-$variant
label="$check ($variant)"

fail() {
  echo "$label FAIL: $*"
  exit 1
}

case $variant in
  mutant|rtl|bad) ;;
  *) fail "unknown variant" ;;
esac

# Work folder with the RTL, the models, the released copies and a mutated copy of one module
# Variant rtl takes the module as it stands, for a check against a released copy in tests/cases.
rm -rf "$work"
mkdir -p "$work"
cp "$root"/rtl/*.sv "$root"/tests/formal/models/*.sv "$root"/tests/cases/*.sv "$root"/tests/formal/write_proof.py \
  "$source_dir"/* "$work"/ || fail "cannot fill $work"
cp "$root/rtl/$module.sv" "$work/${module}_mutant.sv"
if [ "$variant" != rtl ]; then
  patch --quiet --forward --fuzz=3 "$work/${module}_mutant.sv" "$source_dir/$variant.patch" > "$work/patch.log" 2>&1 \
    || fail "$variant.patch does not apply to rtl/$module.sv (see $work/patch.log)"
fi
sed -i "s/^module $module\b/module ${module}_mutant/" "$work/${module}_mutant.sv"
grep -q "^module ${module}_mutant\b" "$work/${module}_mutant.sv" || fail "module $module not found"

# A fifth argument in-rtl puts the mutated module under its own name in place of the RTL's copy, for a check
# through the RTL's own hierarchy
if [ "${5:-}" = in-rtl ]; then
  sed "s/^module ${module}_mutant\b/module $module/" "$work/${module}_mutant.sv" > "$work/$module.sv" \
    || fail "cannot put the mutated $module in place"
fi

# Preparation and proof share one time limit
start=$(date +%s)
cd "$work"

if [ -f prepare.ys ]; then
  timeout --kill-after=10 "$limit" yosys -q -l prepare.log -s prepare.ys > /dev/null 2>&1 \
    || fail "preparation failed or ran out of time (see $work/prepare.log)"
  python3 write_proof.py miter.il miter proof proof.sv || fail "cannot write proof.sv"
fi

# The proof for the mutant or the RTL, a counterexample search for the bad mutation
task=proof
[ "$variant" = bad ] && task=search

left=$((limit - $(date +%s) + start))
[ "$left" -gt 0 ] || fail "no time left for the proof"
timeout --kill-after=10 "$left" sby -f check.sby "$task" > sby.log 2>&1
status=$?
seconds=$(($(date +%s) - start))

summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' sby.log | tail -n 1)
[ "$status" -eq 124 ] && fail "time limit of $limit s reached (see $work/sby.log)"
if [ -f prepare.log ]; then
  grep -E 'Of those cells' prepare.log
  echo "  left to the proof: $(grep -E 'Unproven' prepare.log | sed -E 's/.*: \\(\S+)_gold.*/\1/' | sort -u | tr '\n' ' ')"
fi

if [ "$variant" != bad ]; then
  case $summary in
    *"DONE (PASS"*) echo "$label PASS in $seconds s" ;;
    *) grep -E 'failed assertion|Assert failed|ERROR' sby.log | head -n 3
       fail "expected a full proof, got '${summary:-no result}' (see $work/sby.log)" ;;
  esac
else
  case $summary in
    *"DONE (FAIL"*) grep -E 'failed assertion' sby.log | head -n 3
                    echo "$label FAIL as expected in $seconds s" ;;
    *) fail "expected a counterexample, got '${summary:-no result}' (see $work/sby.log)" ;;
  esac
fi
