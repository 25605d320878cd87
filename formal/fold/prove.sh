#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "${1:-$root/build/formal/fold}")
jobs=${JOBS:-3}
mkdir -p "$out"

for tool in sby z3 yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove.sh: $tool not found" >&2
    exit 1
  fi
done

verdict=0

# FACTS ON THE RTL
start=$SECONDS
if (cd "$here" && sby -f -j "$jobs" --prefix "$out/facts" jsa_fold.sby) > "$out/facts.log" 2>&1; then
  echo "facts: PASS ($((SECONDS - start)) s)"
else
  echo "facts: FAIL ($((SECONDS - start)) s), see $out/facts.log"
  verdict=1
fi

# COMPOSITION
start=$SECONDS
z3 "$here/jsa_fold_compose.smt2" > "$out/compose.log" 2>&1 || true
answers=$(grep -c -x -E 'sat|unsat|unknown' "$out/compose.log" || true)
proved=$(grep -c -x 'unsat' "$out/compose.log" || true)
if [ "$answers" -gt 0 ] && [ "$answers" -eq "$proved" ] && [ "$answers" -eq "$(grep -c '(check-sat)' "$here/jsa_fold_compose.smt2")" ]; then
  echo "composition: PASS, $proved claims ($((SECONDS - start)) s)"
else
  echo "composition: FAIL, $proved of $answers answers unsat ($((SECONDS - start)) s), see $out/compose.log"
  verdict=1
fi

# BROKEN FOLD
# One bit of the fold offset is flipped in a copy of the RTL. The facts must fail on it.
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
  if (cd "$mutant" && sby -f -j "$jobs" --prefix "$mutant/facts" jsa_fold.sby) > "$mutant/facts.log" 2>&1; then
    echo "broken fold: PASS, but FAIL was expected ($((SECONDS - start)) s)"
    verdict=1
  elif grep -q 'DONE (FAIL' "$mutant/facts.log" && ! grep -q 'DONE (ERROR' "$mutant/facts.log"; then
    echo "broken fold: FAIL as expected ($((SECONDS - start)) s)"
  else
    echo "broken fold: the run did not complete, see $mutant/facts.log"
    verdict=1
  fi
fi

exit $verdict
