#!/usr/bin/env bash
# Equivalence proof of one mutant against the design:
#   tests/proofs/run.sh NAME lms|tap_bank EDIT_SCRIPT HELPERS [expect-fail]
# NAME names the work folder under build/proofs. The edit is applied to rtl/hfb_lms.sv or
# rtl/hfb_tap_bank.sv in a copy, which is proved equal to the design at the outputs that the
# rest of the core reads (tests/proofs/mutant_miter.sv). HELPERS names the set of induction
# helpers in that file (none for the common set alone). With expect-fail the proof must fail.
set -u
cd "$(dirname "$0")/../.."
root=$PWD

[ $# -ge 4 ] || { echo "usage: $0 NAME lms|tap_bank EDIT_SCRIPT HELPERS [expect-fail]"; exit 1; }
name=$1
unit=$2
edit=$3
helpers=$4
expect=${5:-pass}
depth=${PROOF_DEPTH:-4}
work=build/proofs/$name
limit=${PROOF_SECONDS:-1800}

fail() {
  echo "proof $name: $*"
  echo "PROOF FAIL"
  exit 1
}

for tool in sby yosys z3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f "$edit" ] || fail "no edit script $edit"
rm -rf "$work"
mkdir -p "$work"

# Mutated copy
# The edit must change the file, or the proof would compare the design with itself.
lms_copy=hfb_lms
tap_source=rtl/hfb_tap_bank.sv
case $unit in
  lms)
    sed -E -f "$edit" rtl/hfb_lms.sv > "$work/edited.sv" || fail "edit $edit did not apply"
    cmp -s rtl/hfb_lms.sv "$work/edited.sv" && fail "edit $edit leaves rtl/hfb_lms.sv unchanged"
    sed -E 's/^module hfb_lms$/module hfb_lms_mutant/' "$work/edited.sv" > "$work/hfb_lms_mutant.sv"
    lms_copy=hfb_lms_mutant
    ;;
  tap_bank)
    sed -E -f "$edit" rtl/hfb_tap_bank.sv > "$work/edited.sv" || fail "edit $edit did not apply"
    cmp -s rtl/hfb_tap_bank.sv "$work/edited.sv" && fail "edit $edit leaves rtl/hfb_tap_bank.sv unchanged"
    tap_source=$work/edited.sv
    ;;
  *)
    fail "unit must be lms or tap_bank"
    ;;
esac
diff -u "rtl/$([ "$unit" = lms ] && echo hfb_lms || echo hfb_tap_bank).sv" "$work/edited.sv" > "$work/mutant.diff"
sed -E -f tests/proofs/copy_tap_bank.sed "$tap_source" > "$work/hfb_tap_bank_copy.sv"
sed -E -f tests/proofs/copy_memory.sed rtl/hfb_rf_128x64.sv > "$work/hfb_rf_128x64_copy.sv"
grep -q 'hfb_rf_128x64_copy #' "$work/hfb_tap_bank_copy.sv" || fail "the tap bank copy still uses the design's memories"
grep -q 'fakeregfile_128x64_copy #' "$work/hfb_rf_128x64_copy.sv" || fail "the memory copy still has its own storage"

# Proof
rtl_files="hfb_pkg hfb_clock_gate hfb_sync hfb_sram_256x64 hfb_sram_256x32 hfb_rf_128x64 hfb_tap_bank hfb_snapshot hfb_lms hfb_core_regs"
files=""
list=""
for module in $rtl_files; do
  files="$files $module.sv"
  list="$list$root/rtl/$module.sv"$'\n'
done
for model in tb/kit_cells.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv \
             tests/proofs/fakeregfile_128x64.sv tests/proofs/fakeregfile_128x64_copy.sv \
             $work/hfb_rf_128x64_copy.sv $work/hfb_tap_bank_copy.sv tests/proofs/mutant_miter.sv; do
  files="$files $(basename "$model")"
  list="$list$root/$model"$'\n'
done
if [ "$unit" = lms ]; then
  files="$files hfb_lms_mutant.sv"
  list="$list$root/$work/hfb_lms_mutant.sv"$'\n'
fi

defines=""
[ "$helpers" = none ] || defines="-D STRENGTHEN_$helpers"

# The clock gates become clock enables, every register starts at zero in both copies, and the
# proof is k-induction with z3 on the word-level model, where the memories stay arrays. Yices
# is never used, because the LMS entries hold 64-bit sums.
cat > "$work/$name.sby" <<SBY
[options]
mode prove
depth $depth

[engines]
smtbmc z3

[script]
plugin -i slang
read_slang${defines:+ $defines} -D LMS_COPY=$lms_copy --top mutant_miter$files
prep -top mutant_miter
flatten
formalff -declockgate
opt_clean
zinit -all
select -assert-none t:\$dlatch
check -assert

[files]
$list
SBY

start=$SECONDS
timeout "$limit" sby -f "$work/$name.sby" > "$work/sby.log" 2>&1
status=$?
grep -E 'summary|DONE|Assert failed|failed assertion' "$work/sby.log" | grep -v 'undriven' | tail -8
seconds=$((SECONDS - start))
[ $status -eq 124 ] && fail "timed out after $limit s"
if grep -q 'DONE (PASS' "$work/sby.log"; then
  verdict=pass
elif grep -q 'DONE (FAIL' "$work/sby.log"; then
  verdict=fail
else
  fail "no verdict after $seconds s (see $work/sby.log)"
fi

if [ "$expect" = expect-fail ]; then
  [ $verdict = fail ] || fail "the proof passed a mutant that changes an output ($seconds s)"
  echo "proof $name: refused, as it must be ($seconds s)"
  echo "PROOF PASS"
  exit 0
fi
[ $verdict = pass ] || fail "the copies differ (see $work/sby.log)"
echo "proof $name: equivalent in $seconds s"
echo "PROOF PASS"
