#!/usr/bin/env bash
# Four-state reset simulation of str_top in Icarus, on the RTL or on netlist files given as arguments
set -euo pipefail

cd "$(dirname "$0")/../.."

reset=both
net=dut.clk_dsp
OUT=build/four_state
netlist=()
while (($#)); do
    case "$1" in
        # both is the check, and dsp or none must fail
        --reset) reset=$2; shift 2 ;;
        # clk_dsp below the testbench, for a netlist that renames it
        --net) net=$2; shift 2 ;;
        --out) OUT=$2; shift 2 ;;
        -*) echo "unknown option $1" >&2; exit 2 ;;
        *) netlist+=("$1"); shift ;;
    esac
done

fail() {
    echo "ERROR: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in iverilog vvp yosys python3; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# The output folder is emptied first, so it must be a scratch folder
[[ $OUT == build/?* && $OUT != *..* ]] || fail "--out $OUT is not a folder under build/"

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rm -rf "$OUT"
mkdir -p "$OUT"

# Design sources
if ((${#netlist[@]})); then
    design=("${netlist[@]}")
    echo "netlist: ${design[*]}"
else
    # Icarus rejects a variable index into a packed array inside always_comb (str_report_formatter),
    # so the RTL is read by Yosys and simulated as Yosys elaborates it. Its if statements become
    # multiplexers, which pass an unknown select on as X where the RTL would take the else branch.
    # DESIGN_JSON names another design description, such as an ECO's patched RTL.
    design_json=${DESIGN_JSON:-designs/str_top.json}
    files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
        || fail "$design_json could not be read"
    for file in $files; do
        [[ -f $file ]] || fail "$file of $design_json does not exist"
    done
    yosys -q -l "$OUT/yosys.log" -p "
        read_liberty -lib $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
        read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
        read_slang --top str_top $files
        proc
        bwmuxmap
        opt_clean
        write_verilog -noattr $OUT/str_top_rtl.v" || fail "yosys could not read the RTL ($OUT/yosys.log)"
    design=("$OUT/str_top_rtl.v")
    echo "rtl: $design_json through yosys read_slang"
fi

# Zero-delay flops race the clock tree in Icarus: a flop a few buffers further down the tree already
# sees the new Q of its neighbour. A run-time copy of the cell models gives every flop and latch
# output 100 ps, which no clock path crosses.
mkdir -p "$OUT/models"
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    > "$OUT/models/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$OUT/models/sg13g2_stdcell.v" || true)
((delayed >= 21)) || fail "only $delayed flop outputs of the cell models were given a delay"

models=(
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$OUT/models/sg13g2_stdcell.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
iverilog -g2012 -DFUNCTIONAL -DCLK_DSP_NET="$net" -s four_state_tb -o "$OUT/four_state.vvp" \
    "${models[@]}" "${design[@]}" scripts/four_state/four_state_tb.sv > "$OUT/iverilog.log" 2>&1 \
    || { grep -v 'ifnone with an edge-sensitive path' "$OUT/iverilog.log" | head -20; fail "iverilog failed"; }

vvp -n "$OUT/four_state.vvp" +reset="$reset" > "$OUT/sim.log" 2>&1 || true
grep -E '^(PASS|FAIL|ERROR|resets|first)' "$OUT/sim.log" || true

# The simulation's closing line decides. Without it the run failed.
tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/sim.log" | tail -1 || true)
[[ -n "$tally" ]] || fail "no result in $OUT/sim.log"
echo "$tally"
[[ "$tally" == *" 0 failed" ]]
