#!/bin/bash
# Equivalence proofs of surviving mutants, with caught mutants as controls
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/mutants
work_root=${MUTANTS_WORK:-$root/build/mutants}
# the RTL under test: the released tree, or a patched copy that holds rtl/
sources=${MUTANTS_SOURCES:-$root}
bounded=40
induction=10

survivors="lane_92 lane_95 top_93 top_97"

# caught by the testbench, so the proof must find them
controls="lane_1 lane_27 lane_30"
names=${*:-"$survivors $controls"}

declare -A unit=(
    [lane_92]=fft_unit
    [lane_27]=fft_unit
)

# registers that the mutant changes, kept apart in the two copies
declare -A kept=(
    [lane_92]="u_fft.u_peak.pair_valid"
    [lane_95]="u_loop.sum"
    [top_93]="u_loop.time_sum"
    [top_97]="u_loop.rate_advance"
    [lane_30]="u_loop.ki"
)

failed=0
for name in $names; do
    work=$work_root/$name
    rm -rf "$work"
    mkdir -p "$work/gate"
    cp -r "$sources/rtl" "$work/gate/rtl"

    if ! patch -s -d "$work/gate" -p1 < "$here/$name.patch"; then
        echo "$name: FAIL, the patch does not apply"
        failed=1
        continue
    fi

    if ! ROOT=$root SOURCES=$sources WORK=$work UNIT=${unit[$name]:-engine_unit} KEPT="${kept[$name]:-}" \
        yosys -q -l "$work/miter.log" -c "$here/miter.tcl" > /dev/null 2>&1; then
        echo "$name: FAIL, no miter (see $work/miter.log)"
        failed=1
        continue
    fi

    # base case by bounded model check, then the induction step
    timeout 1200 yosys-abc -c "read_aiger $work/miter.aig; bmc3 -F $bounded; ind -F $induction" > "$work/proof.log" 2>&1
    if grep -a -q "was asserted in frame" "$work/proof.log"; then
        verdict="differs ($(grep -a -o 'asserted in frame [0-9]*' "$work/proof.log"))"
    elif grep -a -q "No output asserted in $bounded frames" "$work/proof.log" \
        && grep -a -q "Networks are equivalent" "$work/proof.log"; then
        verdict="equivalent"
    else
        verdict="undecided"
    fi

    expected=equivalent
    if [[ " $controls " == *" $name "* ]]; then
        expected=differs
    fi
    if [[ $verdict == $expected* ]]; then
        echo "$name: PASS, $verdict"
    else
        echo "$name: FAIL, $verdict, expected $expected (see $work/proof.log)"
        failed=1
    fi
done
exit $failed
