#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "${1:-$root/build/formal/mutants}")
jobs=${JOBS:-4}
limit=${LIMIT:-150}
mkdir -p "$out"

for tool in yosys yosys-abc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove.sh: $tool not found" >&2
    exit 1
  fi
done

rtl=$root/rtl
models=$root/tb/models
base_files="$rtl/jsa_pkg.sv $rtl/jsa_clock_gate.sv $models/ICGx2_ASAP7_75t_L.v"
read_path_files="$base_files $models/DFFASRHQNx1_ASAP7_75t_L.v $models/DFFHQNx1_ASAP7_75t_L.v
  $rtl/jsa_reset_sync.sv $rtl/jsa_sync.sv $rtl/jsa_reset_ctrl.sv $rtl/jsa_sequencer.sv $rtl/jsa_operand_bus.sv
  $rtl/jsa_mult.sv $rtl/jsa_fold.sv $rtl/jsa_tile_lane.sv $rtl/jsa_tile_state.sv $rtl/jsa_tile_ctrl.sv
  $rtl/jsa_tile.sv $rtl/jsa_reduce.sv"

# MITER
# Usage: build SELECTION NAME. Builds NAME.aig in the proof's folder from the sources of check,
# after the yosys selection command SELECTION has run on the elaborated wrapper.
build() {
  local selection=$1 model=$2

  # The flop with both asynchronous clears is read by the Verilog frontend, which takes two of
  # them. Gated registers become registers with enables on clk, so one clock steps the miter. The
  # gate's latch leaves a path from clk to each enable, so clk is held at its value before the
  # edge, or the solver could drop any gated load.
  timeout -k 10 "$limit" yosys -q -l "$dir/yosys-$model.log" -p "
      read_slang -D SYNTHESIS --blackboxed-module DFFASRHQNx1_ASAP7_75t_L $sources --top $wrapper
      read_verilog -overwrite $models/DFFASRHQNx1_ASAP7_75t_L.v
      hierarchy -top $wrapper
      $selection
      prep -flatten -top $wrapper
      formalff -declockgate
      opt_clean
      select -assert-none t:\$dlatch
      memory_map
      opt -fast
      async2sync
      formalff -clk2ff
      formalff -assume
      setundef -zero -init
      techmap
      opt -fast
      setundef -zero
      dffunmap
      aigmap
      opt_clean
      tee -q -o $dir/stat-$model.txt stat
      write_aiger -zinit $dir/$model.aig" > "$dir/yosys-$model.out" 2>&1
}

# ONE PROOF
# Usage: check NAME EXPECT ENGINE MODULE WRAPPER LINES MUTATION FILES.. The mutant is a copy of
# MODULE's file, renamed MODULE_mutant and changed by the sed script MUTATION, which must touch
# LINES lines. Both sides start from zeros. EXPECT is equal for a mutant to prove and differ for a
# bad one. ENGINE is dprove, or abstract where the miter needs a gate-level abstraction first.
# ENGINE induction first proves the assertions of WRAPPER's invariants file on the gold side by
# k-induction, then assumes them in the miter for dprove. EXPECT unproved is for a bad invariant,
# set by the sed script in invariant_change, which must touch one line.
check() {
  local name=$1 expect=$2 engine=$3 module=$4 wrapper=$5 lines=$6 mutation=$7
  shift 7
  local dir=$out/$name
  local start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir"

  sed -e "s/^module $module\$/module ${module}_mutant/" -e "$mutation" "$rtl/$module.sv" > "$dir/${module}_mutant.sv"
  if [ "$(diff "$rtl/$module.sv" "$dir/${module}_mutant.sv" | grep -c '^>')" != $((lines + 1)) ]; then
    echo "FAIL $name: the mutation did not change $lines line(s) of $module.sv"
    return
  fi

  local sources="$* $dir/${module}_mutant.sv $here/$wrapper.sv"
  local selection=
  # ABC writes what it leaves unsolved into its working folder, so it runs in the proof's folder.
  cd "$dir"

  # INVARIANTS
  # The miter's own assertion is deleted for the induction, so the mutant drops out. The search
  # from reset covers the same depth as the induction step, which makes the pair a proof.
  if [ "$engine" = induction ]; then
    local invariants=${wrapper%_check}_invariants
    local changed=0
    if [ -n "${invariant_change:-}" ]; then
      changed=1
    fi
    sed -e "${invariant_change:-}" "$here/$invariants.sv" > "$dir/$invariants.sv"
    if [ "$(diff "$here/$invariants.sv" "$dir/$invariants.sv" | grep -c '^>')" != "$changed" ]; then
      echo "FAIL $name: the change did not touch $changed line(s) of $invariants.sv"
      return
    fi
    sources="$sources $dir/$invariants.sv"
    local own="a:src=*$invariants.sv:*"
    local frames=24

    local assertions="t:\$check r:FLAVOR=assert %i"
    if ! build "select -assert-any $assertions $own %i; delete $assertions $own %d" invariants; then
      echo "FAIL $name: the invariants were not built, see $dir/yosys-invariants.log"
      return
    fi
    timeout -k 10 "$limit" yosys-abc -c "read_aiger invariants.aig; fold; strash; orpos; print_stats;
      bmc3 -F $frames -T 40; ind -v -F $frames" > "$dir/invariants.log" 2>&1 || true

    # The step answers UNDECIDED when it fails at every depth up to the limit.
    local held=undecided
    if grep -q 'was asserted in frame' "$dir/invariants.log"; then
      held=false
    elif grep -q "No output asserted in $frames frames" "$dir/invariants.log"; then
      if grep -q -x 'Networks are equivalent\..*' "$dir/invariants.log"; then
        held=proved
      elif grep -q -x 'Networks are UNDECIDED\..*' "$dir/invariants.log"; then
        held="not inductive"
      fi
    fi

    local seconds=$((SECONDS - start))
    if [ "$expect" = unproved ]; then
      if [ "$held" = false ] || [ "$held" = "not inductive" ]; then
        echo "PASS $name: invariants $held as expected ($seconds s)"
      else
        echo "FAIL $name: invariants $held where unproved was expected ($seconds s), see $dir/invariants.log"
      fi
      return
    elif [ "$held" != proved ]; then
      echo "FAIL $name: invariants $held ($seconds s), see $dir/invariants.log"
      return
    fi

    # Both sides leave the same reset, so the proved invariants hold on every trace of the miter
    # and assuming them drops none of its traces.
    selection="chformal -assert2assume $assertions $own %i"
  fi

  if ! build "$selection" miter; then
    echo "FAIL $name: the miter was not built, see $dir/yosys-miter.log"
    return
  fi

  # Registers proved equal on both sides are merged first, and a bounded search on the whole
  # miter looks for a difference. Only this search can show one: a failure of the proof on an
  # abstraction is left undecided.
  local merge="read_aiger miter.aig; fold; strash; &get; &scorr; &put"
  timeout -k 10 "$limit" yosys-abc -c "$merge; print_stats; bmc3 -F 60 -T 40" > "$dir/search.log" 2>&1 || true
  if grep -q 'was asserted in frame' "$dir/search.log"; then
    : > "$dir/proof.log"
  elif [ "$engine" = abstract ]; then
    timeout -k 10 "$limit" yosys-abc -c "$merge; &gla -F 70; &gla_derive; &put; print_stats; pdr -T 60" \
      > "$dir/proof.log" 2>&1 || true
  else
    timeout -k 10 "$limit" yosys-abc -c "$merge; dprove -v" > "$dir/proof.log" 2>&1 || true
  fi
  local seconds=$((SECONDS - start))

  # A miter without registers goes to a combinational check, which answers UNSATISFIABLE when
  # the output can never rise.
  local answer=undecided
  if grep -q 'was asserted in frame' "$dir/search.log" || grep -q -x 'Networks are not equivalent\.' "$dir/proof.log"; then
    answer=differ
  elif grep -q -x -e 'Networks are equivalent\..*' -e 'UNSATISFIABLE .*' -e 'Property proved\..*' "$dir/proof.log"; then
    answer=equal
  fi

  local frame
  frame=$(grep -o 'asserted in frame [0-9]*' "$dir/search.log" | head -n 1 || true)
  if [ "$answer" = "$expect" ] && [ "$expect" = equal ]; then
    echo "PASS $name: equivalent ($seconds s)"
  elif [ "$answer" = "$expect" ]; then
    echo "PASS $name: differs as expected, ${frame:-no frame given} ($seconds s)"
  else
    echo "FAIL $name: $answer where $expect was expected ($seconds s), see $dir/proof.log"
  fi
}

# MUTANTS AND BAD NEIGHBOURS
# Each mutant is named by its number in the sign-off's draw, with its place and change. Its bad
# neighbour must come out different, which shows that the miter can fail.
run() {
  case $1 in
    2)
      # jsa_sequencer.sv:284, in_flight[1] stuck at 0 where it is read
      check 2 equal induction jsa_sequencer read_path_check 2 \
        "s/in_flight <= in_flight + /in_flight <= {1'b0, in_flight[0]} + /; s/assign busy = (in_flight != 2'd0)/assign busy = ({1'b0, in_flight[0]} != 2'd0)/" \
        $read_path_files ;;
    2-bad)
      # the same bit stuck at 1
      check 2-bad differ induction jsa_sequencer read_path_check 2 \
        "s/in_flight <= in_flight + /in_flight <= {1'b1, in_flight[0]} + /; s/assign busy = (in_flight != 2'd0)/assign busy = ({1'b1, in_flight[0]} != 2'd0)/" \
        $read_path_files ;;
    2-invariant-bad)
      # mutant 2 with a bound on the pair cycle one lower than a read can reach
      invariant_change="s/LAST_ARRIVAL = 15;/LAST_ARRIVAL = 14;/" \
        check 2-invariant-bad unproved induction jsa_sequencer read_path_check 2 \
        "s/in_flight <= in_flight + /in_flight <= {1'b0, in_flight[0]} + /; s/assign busy = (in_flight != 2'd0)/assign busy = ({1'b0, in_flight[0]} != 2'd0)/" \
        $read_path_files ;;
    25)
      # jsa_tile_ctrl.sv:267, 'destination[u] < destination[t]' stuck at 0 for t = 1, u = 3
      check 25 equal dprove jsa_tile_ctrl tile_ctrl_check 1 \
        's/if (destination\[u\] < destination\[t\] ||/if ((destination[u] < destination[t] \&\& !(t == 1 \&\& u == 3)) ||/' \
        $base_files "$rtl/jsa_tile_ctrl.sv" ;;
    25-bad)
      # the same comparison stuck at 1
      check 25-bad differ dprove jsa_tile_ctrl tile_ctrl_check 1 \
        's/if (destination\[u\] < destination\[t\] ||/if ((destination[u] < destination[t] || (t == 1 \&\& u == 3)) ||/' \
        $base_files "$rtl/jsa_tile_ctrl.sv" ;;
    24)
      # jsa_fold.sv:71, sum_2a[49] inverted in the first product of carry_2c
      check 24 equal dprove jsa_fold fold_check 1 \
        "s/assign carry_2c = {(sum_2a\[W2-2:0\] & /assign carry_2c = {((sum_2a[W2-2:0] ^ (54'(1) << 49)) \\& /" \
        "$rtl/jsa_pkg.sv" "$rtl/jsa_fold.sv" ;;
    24-bad)
      # sum_2a[30] inverted there, where carry_2a[30] can be 1
      check 24-bad differ dprove jsa_fold fold_check 1 \
        "s/assign carry_2c = {(sum_2a\[W2-2:0\] & /assign carry_2c = {((sum_2a[W2-2:0] ^ (54'(1) << 30)) \\& /" \
        "$rtl/jsa_pkg.sv" "$rtl/jsa_fold.sv" ;;
    26)
      # jsa_tile_ctrl.sv:274, bit 0 of 'same_after + 1'b1' inverted for t = 0, u = 7
      check 26 equal dprove jsa_tile_ctrl tile_ctrl_check 1 \
        "s/same_after = same_after + 1'b1;/same_after = (same_after + 1'b1) ^ 3'(t == 0 \\&\\& u == 7);/" \
        $base_files "$rtl/jsa_tile_ctrl.sv" ;;
    26-bad)
      # the same bit inverted for t = 6, u = 7, whose destinations can be equal
      check 26-bad differ dprove jsa_tile_ctrl tile_ctrl_check 1 \
        "s/same_after = same_after + 1'b1;/same_after = (same_after + 1'b1) ^ 3'(t == 6 \\&\\& u == 7);/" \
        $base_files "$rtl/jsa_tile_ctrl.sv" ;;
    10)
      # jsa_weight_gen.sv:223, residue_valid stuck at 1 in the gate enable of coefficient 3
      check 10 equal abstract jsa_weight_gen weight_gen_check 1 \
        "s/\.enable    (residue_valid && result_count == 2'(j)),/.enable    ((residue_valid || j == 3) \\&\\& result_count == 2'(j)),/" \
        $base_files "$rtl/jsa_mult.sv" "$rtl/jsa_fold.sv" "$rtl/jsa_weight_gen.sv" ;;
    10-bad)
      # the same input stuck at 0
      check 10-bad differ abstract jsa_weight_gen weight_gen_check 1 \
        "s/\.enable    (residue_valid && result_count == 2'(j)),/.enable    (residue_valid \\&\\& j != 3 \\&\\& result_count == 2'(j)),/" \
        $base_files "$rtl/jsa_mult.sv" "$rtl/jsa_fold.sv" "$rtl/jsa_weight_gen.sv" ;;
  esac
}

names=(2 2-bad 2-invariant-bad 10 10-bad 24 24-bad 25 25-bad 26 26-bad)
start=$SECONDS
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run "$name" > "$out/$name.line" &
done
wait

failed=0
for name in "${names[@]}"; do
  cat "$out/$name.line"
  grep -q '^PASS' "$out/$name.line" || failed=$((failed + 1))
done

if [ "$failed" -eq 0 ]; then
  echo "mutants: PASS, ${#names[@]} checks ($((SECONDS - start)) s)"
else
  echo "mutants: FAIL, $failed of ${#names[@]} checks ($((SECONDS - start)) s)"
  exit 1
fi
