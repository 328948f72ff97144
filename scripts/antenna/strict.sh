#!/usr/bin/env bash
# Antenna check of a GDS with a stricter copy of the kit's antenna deck (--plain: the kit's deck as it is)
set -euo pipefail

cd "$(dirname "$0")/../.."

deck=strict
timeout=7200
OUT=build/antenna_strict
arguments=()
while (($#)); do
    case "$1" in
        --plain) deck=plain; shift ;;
        --out) OUT=$2; shift 2 ;;
        --timeout) timeout=$2; shift 2 ;;
        -*) arguments=(); break ;;
        *) arguments+=("$1"); shift ;;
    esac
done

# Status 1 means items over the limit, 2 a run that gave no verdict
fail() {
    echo "ERROR: $1"
    echo "FAIL $deck deck: no verdict"
    exit 2
}

((${#arguments[@]} == 2)) || fail "usage: strict.sh [--plain] [--out build/FOLDER] [--timeout SECONDS] GDS TOPCELL"
gds=${arguments[0]}
top=${arguments[1]}

for tool in klayout python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -s $gds ]] || fail "$gds is missing or empty"

rule_decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $rule_decks/antenna.drc && -f $rule_decks/sg13g2_tech_default.json ]] \
    || fail "the kit's antenna deck is missing in $rule_decks"

# The output folder is emptied first, so it must be a scratch folder
[[ $OUT == build/?* && $OUT != *..* ]] || fail "--out $OUT is not a folder under build/"
rm -rf "$OUT"
mkdir -p "$OUT"

# Strict deck, written at run time
# The kit's deck takes any diffusion on a gate's net as its diode, however high the metal that
# joins it, and then judges the net against Ant.e (20000). The edits judge every net against
# Ant.b (200) and count a layer's area only while no diffusion is joined through the layers up
# to it, so a driver that only Metal3 reaches protects nothing on Metal2. Each edit must change
# the deck, or a new kit would pass unnoticed as the plain deck.
if [[ $deck == strict ]]; then
    run_deck=$OUT/strict.drc
    edits=(
        's/area(d) > 0.16 ? 1 : 0/0/'
        's/{ var =>/{ "d" => diode, var =>/'
        's/area(#{var})/area(d) > 0.16 ? 0 : &/'
        "s|^ *script_dir = .*|script_dir = '$rule_decks'|"
    )
    cp "$rule_decks/antenna.drc" "$run_deck"
    for edit in "${edits[@]}"; do
        sed -e "$edit" "$run_deck" > "$run_deck.next"
        cmp -s "$run_deck" "$run_deck.next" && fail "the edit $edit leaves the kit's antenna.drc unchanged"
        mv "$run_deck.next" "$run_deck"
    done
else
    run_deck=$rule_decks/antenna.drc
fi

pin=()
if [[ -n ${CPUS:-} ]]; then
    pin=(taskset -c "$CPUS")
fi
threads=$("${pin[@]}" nproc)

# The deck resolves relative paths from its own folder. An error while the report is saved
# leaves klayout's status at 0, so its log is searched as well.
echo "$deck deck on $gds ($top), $threads threads"
start=$SECONDS
status=0
"${pin[@]}" timeout "$timeout" klayout -b -r "$run_deck" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$(realpath "$OUT")/antenna.lyrdb" -rd threads="$threads" > "$OUT/klayout.log" 2>&1 || status=$?
((status != 124)) || fail "klayout timed out after $timeout s ($OUT/klayout.log)"
((status == 0)) || { tail -5 "$OUT/klayout.log"; fail "klayout ended with status $status ($OUT/klayout.log)"; }
if grep -m 3 '^ERROR' "$OUT/klayout.log"; then
    fail "klayout reported an error ($OUT/klayout.log)"
fi
[[ -s $OUT/antenna.lyrdb ]] || fail "klayout wrote no $OUT/antenna.lyrdb"
echo "klayout took $((SECONDS - start)) s"

python3 scripts/antenna/lyrdb_items.py --deck "$deck" --top "$top" "$OUT/antenna.lyrdb"
