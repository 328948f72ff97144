#!/usr/bin/env bash
# Scan shift simulation in Icarus on the str_lane or str_top netlist
set -euo pipefail

cd "$(dirname "$0")/../.."

top=""
lane_chains=""
top_chains=""
scan_mode=1
OUT=""
netlist=()
while (($#)); do
    case "$1" in
        --top) top=$2; shift 2 ;;
        --lane-chains) lane_chains=$2; shift 2 ;;
        --top-chains) top_chains=$2; shift 2 ;;
        # 1 is the check, and 0 must fail
        --scan-mode) scan_mode=$2; shift 2 ;;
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

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ "$top" == str_lane || "$top" == str_top ]] || fail "--top must be str_lane or str_top"
[[ "$top" == str_top || "$scan_mode" == 1 ]] || fail "str_lane has no scan_mode port"
((${#netlist[@]})) || fail "no netlist given"

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
OUT=${OUT:-build/scan_shift/$top}

# The output folder is emptied first, so it must be a scratch folder
[[ $OUT == build/?* && $OUT != *..* ]] || fail "--out $OUT is not a folder under build/"
rm -rf "$OUT"
mkdir -p "$OUT/inputs"

# Inputs are copied first, since the flows may rewrite them during the run
copies=()
for file in "${netlist[@]}"; do
    [[ -f "$file" ]] || fail "netlist $file does not exist"
    copy=$OUT/inputs/$(echo "$file" | tr / _)
    cp "$file" "$copy"
    copies+=("$copy")
    echo "netlist: $file ($(md5sum < "$file" | cut -c1-12))"
done

# Expected chain lengths, by scan_in index
[[ -f "$lane_chains" ]] || fail "lane chain report '$lane_chains' does not exist"
cp "$lane_chains" "$OUT/inputs/lane_chains.txt"
lane_lengths=$(awk '$1 == "chain" && $5 ~ /^[0-9]+$/ {print $5}' "$OUT/inputs/lane_chains.txt" | tr '\n' ' ')
(($(echo $lane_lengths | wc -w) == 4)) || fail "$lane_chains does not list four chains with their lengths"
lengths=()
if [[ $top == str_lane ]]; then
    lengths=($lane_lengths)
    define=-DLANE
else
    [[ -f "$top_chains" ]] || fail "top chain report '$top_chains' does not exist"
    cp "$top_chains" "$OUT/inputs/top_chains.txt"
    for lane in 0 1 2 3; do
        lengths+=($lane_lengths)
    done
    for index in 16 17; do
        length=$(awk -v port="scan_in[$index]" '$1 == "chain" && $3 == port && $5 ~ /^[0-9]+$/ {print $5}' "$OUT/inputs/top_chains.txt")
        [[ -n "$length" ]] || fail "$top_chains has no chain on scan_in[$index]"
        lengths+=("$length")
    done
    define=""
fi
plusargs=()
for index in "${!lengths[@]}"; do
    plusargs+=("+length$index=${lengths[$index]}")
done

# Icarus runs the kit's cells without delays, so a flop deeper in the clock tree takes its
# neighbour's new Q on the same edge and the chain loses a bit. A run-time copy of the models
# gives every flop and latch output 1 ns.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #1 (\2, \3);/' \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$OUT/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #1 (Q' "$OUT/sg13g2_stdcell.v" || true)
((delayed > 20)) || fail "only $delayed flop outputs delayed in the cell models"

models=(
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$OUT/sg13g2_stdcell.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
iverilog -g2012 -DFUNCTIONAL $define -s scan_shift_tb -o "$OUT/scan_shift.vvp" \
    "${models[@]}" "${copies[@]}" scripts/scan_shift/scan_shift_tb.sv > "$OUT/iverilog.log" 2>&1 \
    || { grep -v 'ifnone with an edge-sensitive path' "$OUT/iverilog.log" | head -20; fail "iverilog failed"; }

vvp -n "$OUT/scan_shift.vvp" "${plusargs[@]}" +scan_mode="$scan_mode" > "$OUT/sim.log" 2>&1 || true
grep -E '^(shift|PASS|FAIL|ERROR)' "$OUT/sim.log" || true

# The simulation's closing line decides. Without it the run failed.
tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/sim.log" | tail -1 || true)
[[ -n "$tally" ]] || fail "no result in $OUT/sim.log"
echo "$tally"
[[ "$tally" == "${#lengths[@]} passed, 0 failed" ]]
