#!/bin/bash
# Inductive proof of a hand mutant of the grade's RTL against the original

# Usage: tests/proofs/prove.sh OUT_DIR CASE EXPECT
# CASE names tests/cases/CASE.sed (the mutant) and tests/proofs/CASE.tcl (the
# relation). Two solver jobs run: the step (from any state of the relation,
# equal ports and the relation again) and the base (from any state in which
# both copies are equal, equal ports and either equal copies or the relation).
# EXPECT is "proved" for a mutant that no port shows, where both must hold, and
# "refuted" for a control, where both must fail. Prints one verdict line and
# exits 0 only when the verdict is the expected one.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)
name=$2
expect=$3
timeout_s=${PROOF_TIMEOUT:-1800}
case_file=$root/tests/cases/$name.sed
relation=$root/tests/proofs/$name.tcl
dir=$out/$name
rm -rf "$dir"
mkdir -p "$dir/gold" "$dir/gate"

verdict() {
  echo "proof $name: $1"
  if [ "$1" = "$expect" ]; then
    exit 0
  fi
  exit 1
}

# Apply the mutant to a copy of the RTL
file=$(sed -n 's/^# File: //p' "$case_file")
cp -r "$root/rre1g/rtl" "$dir/gold/rtl"
cp -r "$root/rre1g/rtl" "$dir/gate/rtl"
sed -i -f "$case_file" "$dir/gate/$file"
if cmp -s "$dir/gate/$file" "$root/rre1g/$file"; then
  verdict "error: $case_file changed nothing"
fi

# Flatten each copy, cut out the macros and turn every flop into ports
for copy in gold gate; do
  echo "proof $name: netlist of the $copy copy"
  cat > "$dir/$copy/netlist.ys" <<EOF
read_verilog $root/tests/proofs/macros.v
read_slang $dir/$copy/rtl/*.sv --top rre
hierarchy -top rre
proc
flatten
opt_clean
memory_collect
memory_map
opt_clean
select -assert-none t:\$dlatch* t:\$adff* t:\$adffe* t:\$mem* t:\$aldff* t:\$dffsr* t:\$sr
tee -q -o $dir/$copy/ports.txt select -list x:*
dffunmap
setundef -zero
expose -evert-dff
expose -evert t:fakeram_256x128 t:fakeregfile_128x64 t:fakeregfile_64x64
opt_clean
select -assert-none t:\$dff t:\$ff t:fakeram_256x128 t:fakeregfile_128x64 t:fakeregfile_64x64
rename rre ${copy}_rre
delete =A:blackbox
write_json $dir/$copy/rre.json
write_rtlil $dir/$copy/rre.il
EOF
  if ! timeout "$timeout_s" yosys -q -l "$dir/$copy/netlist.log" "$dir/$copy/netlist.ys" > /dev/null 2>&1; then
    verdict "error: netlist of the $copy copy failed, log $dir/$copy/netlist.log"
  fi
done

# Write the inductive step
if ! timeout "$timeout_s" tclsh "$root/tests/proofs/step.tcl" "$dir/gold/rre.json" "$dir/gate/rre.json" \
    "$dir/gold/ports.txt" "$relation" "$dir/step.sv" > "$dir/step.log" 2>&1; then
  cat "$dir/step.log"
  verdict "error: step not written, log $dir/step.log"
fi
cat "$dir/step.log"

# Prove that ok holds for every state and input
echo "proof $name: solving"
cat > "$dir/solve.ys" <<EOF
read_rtlil $dir/gold/rre.il
read_rtlil $dir/gate/rre.il
read_verilog -sv $dir/step.sv
hierarchy -top proof_step
setattr -set keep 1 w:before* w:after* w:differ w:equal_before w:equal_after
flatten
bmuxmap
demuxmap
bwmuxmap
opt
stat
sat -prove ok 1 -show before,after,same,tick_core,tick_reg,CLAUSES
EOF
sed -i "s/CLAUSES/$(cat "$dir/step.clauses")/" "$dir/solve.ys"

# Run one solver job and print proved, refuted, undecided or error
solve() {
  local job=$1
  timeout "$timeout_s" yosys -l "$dir/$job.log" "$dir/$job.ys" > /dev/null 2>&1
  local rc=$?
  if [ $rc -eq 124 ]; then
    echo "undecided: solver timed out after $timeout_s s, log $dir/$job.log"
  elif grep -q 'SAT proof finished - no model found: SUCCESS' "$dir/$job.log"; then
    echo proved
  elif grep -q 'SAT proof finished - model found: FAIL' "$dir/$job.log"; then
    echo refuted
  else
    echo "error: no solver verdict (exit $rc), log $dir/$job.log"
  fi
}

step=$(solve solve)
echo "proof $name: step $step"
if [ "$step" = proved ]; then
  # Find a state of the relation in which the copies differ, so that the proof
  # does not hold only because no such state exists
  echo "proof $name: witness"
  sed -e 's/^sat .*/sat -set before 1 -set differ 1 -show before,differ/' "$dir/solve.ys" > "$dir/witness.ys"
  timeout "$timeout_s" yosys -l "$dir/witness.log" "$dir/witness.ys" > /dev/null 2>&1
  if ! grep -q 'SAT solving finished - model found' "$dir/witness.log"; then
    verdict "error: no state of the relation has the copies differ, log $dir/witness.log"
  fi
fi

# Base: from equal copies, a step keeps them equal or reaches the relation
echo "proof $name: base"
sed -e 's/^sat .*/sat -prove base_ok 1 -show equal_before,equal_after,same,after,tick_core,tick_reg/' \
  -e 's/^read_verilog -sv /read_verilog -sv -DBASE /' -e 's/^opt$/opt -full/' "$dir/solve.ys" > "$dir/base.ys"
base=$(solve base)
echo "proof $name: base $base"

if [ "$step" = proved ] && [ "$base" = proved ]; then
  verdict proved
elif [ "$step" = refuted ] && [ "$base" = refuted ]; then
  verdict refuted
fi
verdict "step $step, base $base"
