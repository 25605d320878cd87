#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "${1:-$root/build/formal/fold}")
jobs=${JOBS:-3}
mkdir -p "$out"

for tool in sby z3 yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove.sh: $tool not found" >&2
    exit 1
  fi
done

verdict=0

# FACTS ON THE RTL
# The status database keeps earlier runs, so it is cleared to read only this run's facts. sby is
# also stopped from outside, because it can hang after its own timeout has ended the tasks.
start=$SECONDS
rm -rf "$out/facts"
if (cd "$here" && timeout -k 10 180 sby -f -j "$jobs" --prefix "$out/facts" jsa_fold.sby) > "$out/facts.log" 2>&1; then
  echo "facts: PASS ($((SECONDS - start)) s)"
else
  echo "facts: FAIL ($((SECONDS - start)) s), see $out/facts.log"
  verdict=1
fi

# LABELS OF THE FACTS
if python3 "$here/match_facts.py" "$out/facts/status.sqlite" "$here/jsa_fold_compose.smt2" \
    stages fold_1 fold_2 fold_3 fold_4 fold_5 fold_6 > "$out/labels.log" 2>&1; then
  echo "labels: PASS, $(tail -n 1 "$out/labels.log" | sed 's/^match_facts: //')"
else
  echo "labels: FAIL, see $out/labels.log"
  head -n 20 "$out/labels.log" | sed 's/^/  /'
  verdict=1
fi

# COMPOSITION
# The first check must find the facts consistent and every later one must refute its claim.
start=$SECONDS
z3 -T:60 "$here/jsa_fold_compose.smt2" > "$out/compose.log" 2>&1 || true
checks=$(grep -c '^(check-sat)' "$here/jsa_fold_compose.smt2")
expected="sat$(printf ' unsat%.0s' $(seq 2 "$checks"))"
answers=$(grep -x -E 'sat|unsat|unknown|timeout' "$out/compose.log" | paste -sd ' ' || true)
if [ "$checks" -gt 1 ] && [ "$answers" = "$expected" ] && ! grep -q '(error' "$out/compose.log"; then
  echo "composition: PASS, $((checks - 1)) claims ($((SECONDS - start)) s)"
else
  echo "composition: FAIL ($((SECONDS - start)) s), see $out/compose.log"
  verdict=1
fi

# BROKEN FOLD
# One bit of the fold offset is flipped in a copy of the RTL. The facts of fold 1, which hold that
# offset, must fail on it.
start=$SECONDS
mutant="$out/mutant"
rm -rf "$mutant"
mkdir -p "$mutant"
sed "s/37'h1D_00FB_F878/37'h1D_00FB_F879/" "$root/rtl/jsa_fold.sv" > "$mutant/jsa_fold.sv"
if cmp -s "$mutant/jsa_fold.sv" "$root/rtl/jsa_fold.sv"; then
  echo "broken fold: the change did not apply"
  verdict=1
else
  sed -e "s#^\.\./\.\./rtl/jsa_pkg.sv#$root/rtl/jsa_pkg.sv#" \
      -e "s#^\.\./\.\./rtl/jsa_fold.sv#$mutant/jsa_fold.sv#" \
      -e "s#^jsa_fold_check.sv#$here/jsa_fold_check.sv#" \
      "$here/jsa_fold.sby" > "$mutant/jsa_fold.sby"
  if (cd "$mutant" && timeout -k 10 180 sby -f --prefix "$mutant/facts" jsa_fold.sby fold_1) > "$mutant/facts.log" 2>&1; then
    echo "broken fold: PASS, but FAIL was expected ($((SECONDS - start)) s)"
    verdict=1
  elif grep -q 'Assert failed in jsa_fold_check: fold_1_' "$mutant/facts.log" && grep -q 'DONE (FAIL' "$mutant/facts.log"; then
    echo "broken fold: FAIL as expected ($((SECONDS - start)) s)"
  else
    echo "broken fold: the run did not complete, see $mutant/facts.log"
    verdict=1
  fi
fi

exit $verdict
