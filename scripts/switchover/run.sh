#!/usr/bin/env bash
# Switchover simulation of str_top in Icarus, on the RTL, on netlist files given as arguments,
# or with --sdf on sign-off's final netlists with the delays of their extraction
set -euo pipefail

cd "$(dirname "$0")/../.."

clk_w_ns=8.680556
phases=8
phase_list=""
jobs=2
net=dut.clk_dsp
OUT=build/switchover
netlist=()
sdf=0
top_signoff=build/signoff/str_top
lane_signoff=build/signoff/str_lane
corners="slow fast"
case_run=""
late_enable=""
# event report fields of release 1.0 (0) or 1.1 (the refused start's channel and SF code)
release=1.0
# wall-clock limit of one simulation, in minutes
limit=30
while (($#)); do
    case "$1" in
        --sdf) sdf=1; shift ;;
        --top-signoff) top_signoff=$2; shift 2 ;;
        --lane-signoff) lane_signoff=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        # a failing input: the switch's wide enable reaches its gate this many ns late
        --late-enable) late_enable=$2; shift 2 ;;
        --case) case_run=$2; shift 2 ;;
        --release) release=$2; shift 2 ;;
        --clk-w-ns) clk_w_ns=$2; shift 2 ;;
        --phases) phases=$2; shift 2 ;;
        # some of the phase indices only, for a rerun
        --phase-list) phase_list=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --limit) limit=$2; shift 2 ;;
        --out) OUT=$2; shift 2 ;;
        # clk_dsp below the testbench, for a netlist that renames it
        --net) net=$2; shift 2 ;;
        -*) echo "unknown option $1" >&2; exit 2 ;;
        *) netlist+=("$1"); shift ;;
    esac
done

fail() {
    kill $(jobs -p) 2>/dev/null || true
    echo "ERROR: $1"
    echo "0 passed, 1 failed"
    exit 1
}

tools=(iverilog vvp yosys python3 timeout)
((sdf)) && tools+=(sta sha1sum)
for tool in "${tools[@]}"; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
if ((sdf && ${#netlist[@]})); then
    fail "--sdf takes its netlists from the sign-off folders"
fi
if [[ -n $late_enable ]] && ((!sdf)); then
    fail "--late-enable needs --sdf"
fi
[[ $release == 1.0 || $release == 1.1 ]] || fail "--release $release is neither 1.0 nor 1.1"

# The output folder is emptied first, so it must be a scratch folder
[[ $OUT == build/?* && $OUT != *..* ]] || fail "--out $OUT is not a folder under build/"

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$OUT"
mkdir -p "$OUT"

# Timed netlists
# Sign-off empties its folder when it starts again, so the netlists are copied first and the
# SDF is written from the copies. Delays do not depend on the mode, so the wide mode's
# constraints serve both. The testbench is compiled while sta runs.
prepare=(python3 scripts/switchover/icarus_sdf.py --netlist "$OUT/inputs/final_top.v" --netlist "$OUT/inputs/final_lane.v"
    --models "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
if ((sdf)); then
    mkdir -p "$OUT/inputs"
    for level in top lane; do
        folder=$([[ $level == top ]] && echo "$top_signoff" || echo "$lane_signoff")
        for file in layout/final.v parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef; do
            [[ -s $folder/$file ]] || fail "$folder/$file is missing"
        done
        cp "$folder/layout/final.v" "$OUT/inputs/final_$level.v"
    done
    (cd "$OUT/inputs" && sha1sum final_top.v final_lane.v)

    for corner in $corners; do
        [[ $corner == slow || $corner == fast ]] || fail "corner $corner is neither slow nor fast"
        mkdir -p "$OUT/$corner"
        LEVEL=top MODE=wide CORNER=$corner TOP_NETLIST=$OUT/inputs/final_top.v LANE_NETLIST=$OUT/inputs/final_lane.v \
            TOP_SPEF=$top_signoff/parasitics/%.spef LANE_SPEF=$lane_signoff/parasitics/%.spef \
            SDF=$OUT/$corner/str_top.sdf \
            sta -no_init -no_splash -exit scripts/switchover/write_sdf.tcl > "$OUT/$corner/sta.log" 2>&1 &
    done

    "${prepare[@]}" --output "$OUT/inputs/str_top_grouped.v" --annotations "$OUT/inputs/sdf_annotate.svh" \
        > "$OUT/inputs/grouped.log" 2>&1 || { tail -3 "$OUT/inputs/grouped.log"; fail "the netlists could not be grouped"; }
    cat "$OUT/inputs/grouped.log"

    # The timed run fills the FIFO with event reports instead of the case's symbol reports,
    # since with the lanes working through symbols one run takes over an hour.
    case_run=${case_run:-none}
fi

# Design sources
if ((sdf)); then
    design=("$OUT/inputs/str_top_grouped.v")
elif ((${#netlist[@]})); then
    design=("${netlist[@]}")
    echo "netlist: ${design[*]}"
else
    # Icarus rejects a variable index into a packed array inside always_comb (str_report_formatter),
    # so the RTL is read by Yosys and simulated as Yosys elaborates it, before any optimisation.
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
# sees the new Q of its neighbour. Without SDF a run-time copy of the cell models gives every flop
# and latch output 100 ps, which no clock path crosses. With SDF the copy keeps the cells as they
# are but resolves 1 ps instead of 10 ps, the tolerance of the timed phase check.
mkdir -p "$OUT/models"
if ((sdf)); then
    sed -E 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        > "$OUT/models/sg13g2_stdcell.v"
    resolved=$(grep -c '^`timescale 1ns/1ps' "$OUT/models/sg13g2_stdcell.v" || true)
    ((resolved >= 80)) || fail "only $resolved timescales of the cell models were changed"
else
    sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        > "$OUT/models/sg13g2_stdcell.v"
    delayed=$(grep -c 'buf #(0.1) (Q' "$OUT/models/sg13g2_stdcell.v" || true)
    ((delayed >= 21)) || fail "only $delayed flop outputs of the cell models were given a delay"
fi

# The SRAM models and the netlists have no timescale of their own and take the 1 ps of the cell
# models, which must therefore come first.
# FUNCTIONAL selects the SRAM models without timing checks or specify blocks, and Icarus ignores
# the cells' specify blocks unless -gspecify is given, so gates switch without delay. A timed run
# takes the SRAM models with their specify blocks, whose clock-to-output the SDF sets, and
# -ginterconnect for the wire delays. Icarus does not run timing checks and makes their delayed
# signals plain copies.
models=(
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$OUT/models/sg13g2_stdcell.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
timing=(-DFUNCTIONAL)
((sdf)) && timing=(-gspecify -ginterconnect -DSDF_ANNOTATIONS -I"$OUT/inputs")
((sdf || ${#netlist[@]})) && timing+=(-DLANE_INSTANCES)
iverilog -g2012 "${timing[@]}" -DCLK_DSP_NET="$net" -s switchover_tb -o "$OUT/switchover.vvp" \
    "${models[@]}" "${design[@]}" scripts/switchover/phase_monitor.sv scripts/switchover/switchover_tb.sv \
    > "$OUT/iverilog.log" 2>&1 \
    || { grep -v 'ifnone with an edge-sensitive path\|Timing checks are not supported' "$OUT/iverilog.log" | head -20
         fail "iverilog failed"; }

# SDF of each corner, split by group of cells
if ((sdf)); then
    wait
    for corner in $corners; do
        log=$OUT/$corner/sta.log
        grep -q '^parasitics on every loaded net' "$log" && grep -q '^sdf written' "$log" \
            || { grep -E '^Error|error' "$log" | head -5; fail "sta could not write the $corner SDF ($log)"; }
        grep -E '^read top' "$log"
        "${prepare[@]}" --sdf "$OUT/$corner/str_top.sdf" "$OUT/$corner/icarus" > "$OUT/$corner/split.log" 2>&1 &
    done
    wait
    for corner in $corners; do
        grep -q "^$OUT/$corner/icarus: " "$OUT/$corner/split.log" \
            || { tail -3 "$OUT/$corner/split.log"; fail "the $corner SDF could not be split"; }
        cat "$OUT/$corner/split.log"
        if [[ -n $late_enable ]]; then
            python3 scripts/switchover/late_enable.py "$OUT/$corner/icarus" "$late_enable" \
                || fail "the $corner SDF has no wire into the wide gate's enable"
        fi
    done
fi

# One simulation per clk_n phase, and with SDF one per corner and phase
[[ -n $phase_list ]] || phase_list=$(seq 0 $((phases - 1)))
common=(+phases="$phases" +clk_w_ns="$clk_w_ns" +release="$release")
[[ -z $case_run ]] || common+=(+case="$case_run")
runs=()
for phase in $phase_list; do
    ((phase >= 0 && phase < phases)) || fail "phase $phase is not below --phases $phases"
    if ((sdf)); then
        for corner in $corners; do
            runs+=("$corner/phase_$phase +phase=$phase +timed +sdf=$OUT/$corner/icarus")
        done
    else
        runs+=("phase_$phase +phase=$phase")
    fi
done

simulate() {
    local name=$1
    shift
    timeout "${LIMIT}m" vvp -n "$OUT/switchover.vvp" "$@" $COMMON > "$OUT/$name.log" 2>&1 \
        || echo "vvp ended with status $? after $SECONDS s" >> "$OUT/$name.log"
}
export -f simulate
export OUT LIMIT=$limit COMMON="${common[*]}"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 bash -c 'simulate "$@"' simulate

# Summary over the runs. A log without its closing line counts as a failure, and with SDF so
# does any message of the annotation.
passed=0
failed=0
min_phase=""
for run in "${runs[@]}"; do
    name=${run%% *}
    log=$OUT/$name.log
    grep -E '^(FAIL|ERROR|vvp ended)' "$log" | head -8 || true
    tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
    figure=$(grep -E '^FIGURE switch_min_phase_ns ' "$log" | awk '{print $3}' || true)
    reports=$(grep -E '^REPORTS ' "$log" || true)
    if [[ -z "$tally" || -z "$figure" ]]; then
        echo "$name: no result in $log"
        failed=$((failed + 1))
        continue
    fi
    if ((sdf)); then
        messages=$(grep -cE 'SDF (ERROR|WARNING)|VPI error|^ERROR: NULL' "$log" || true)
        grep -q '^SDF annotated from' "$log" || messages=$((messages + 1))
        if ((messages)); then
            grep -E 'SDF (ERROR|WARNING)|VPI error|^ERROR: NULL' "$log" | head -5
            echo "$name: $messages messages of the SDF annotation"
            failed=$((failed + 1))
        fi
        grep -E '^FIGURE min_phase_ns ' "$log" | sed "s#^FIGURE min_phase_ns #$name: #"
    fi
    echo "$name: $tally, shortest phase $figure ns, ${reports#REPORTS }"
    passed=$((passed + $(echo "$tally" | awk '{print $1}')))
    failed=$((failed + $(echo "$tally" | awk '{print $3}')))
    if [[ -z "$min_phase" ]] || awk -v a="$figure" -v b="$min_phase" 'BEGIN { exit !(a < b) }'; then
        min_phase=$figure
    fi
done

if ((sdf)); then
    for corner in $corners; do
        cat "$OUT/$corner"/phase_*.log | awk -v corner="$corner" '
            $1 == "FIGURE" && $2 == "min_phase_ns" && (!($3 in shortest) || $4 < shortest[$3]) { shortest[$3] = $4 }
            END { for (point in shortest) printf "%s: shortest %s phase %s ns\n", corner, point, shortest[point] }' | sort
    done
fi
if [[ -n "$min_phase" ]]; then
    echo "FIGURE switch_min_phase_ns $min_phase"
fi
echo "$passed passed, $failed failed"
((failed == 0))
