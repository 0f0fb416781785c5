#!/bin/bash
# usage: kit_lvs.sh GDS NETLIST TOP RUN_DIR flat|deep [-rd NAME=VALUE ...]
set -u
here=$(dirname "$(realpath "$0")")
layout=$(realpath "$1") netlist=$(realpath "$2") top=$3 run=$(realpath -m "$4") mode=$5
shift 5
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs
name=$(basename "$layout" .gds)

mkdir -p "$run"
SECONDS=0
sha256sum "$layout" "$netlist" > "$run/inputs.sha256"

# the deck is called as run_lvs.py calls it, which has no option for KLayout's timing of
# each deck operation (-d 31); the deck's own log goes to a file and is written at once,
# while its copy on standard output lags by a buffer
cd "$deck" && klayout -b -d 31 -r sg13g2.lvs \
    -rd run_mode="$mode" -rd no_net_names=false -rd spice_comments=false -rd net_only=false \
    -rd top_lvl_pins=false -rd no_simplify=false -rd no_series_res=false -rd no_parallel_res=false \
    -rd combine_devices=false -rd purge=false -rd purge_nets=false -rd topcell="$top" \
    -rd input="$layout" -rd schematic="$netlist" -rd ignore_top_ports_mismatch=false -rd implicit_nets="" \
    -rd report="$run/$name.lvsdb" -rd log="$run/$name.log" -rd target_netlist="$run/${name}_extracted.cir" \
    "$@" > "$run/timing.log" 2>&1
status=$?
peak=$(grep -o "Memory Usage ([0-9]*K)" "$run/$name.log" 2>/dev/null | tr -dc '0-9\n' | sort -n | tail -1)
echo "kit_lvs: $top, $SECONDS s, peak ${peak:-unknown} KB in the deck's log" > "$run/time.txt"

# a summary line is no verdict: the deck's own log must hold the match, and the database
# must hold the comparison of the top cell. Nets joined by name are no connection, so a run
# with the deck's implicit nets, or any must-connect warning, gives no verdict.
log=$run/$name.log
if [ $status -ne 0 ]; then
    echo "kit_lvs: KLayout failed with status $status ($run/timing.log)"
    exit 2
elif ! grep -q "Netlist file: $netlist$" "$log"; then
    echo "kit_lvs: the deck's log does not name $netlist"
    exit 2
elif ! grep -q "Selected IMPLICIT_NETS option: (none)$" "$log" || grep -q "Applying implicit connections" "$log"; then
    echo "kit_lvs: nets joined by name ($(grep -m1 'IMPLICIT_NETS option' "$log" | sed 's/.*: //'))"
    exit 2
elif grep -qi "must-connect" "$log" "$run/timing.log"; then
    echo "kit_lvs: must-connect warning: $(grep -hi -m1 'must-connect' "$log" "$run/timing.log")"
    exit 2
fi

python3 -B "$here/lvsdb_report.py" "$run/$name.lvsdb" 1000000 > "$run/report.txt" || true
top_line=$(grep -i "^top $top: " "$run/report.txt")
# a netlist read back from SPICE has its names in upper case
shopt -s nocasematch
if grep -q "Congratulations! Netlists match." "$log"; then
    case $top_line in
        "top $top: Match;"*) echo "kit_lvs: match"; echo "$top_line" ;;
        *) echo "kit_lvs: the deck reports a match, but its database does not hold $top matched ($run/report.txt)"; exit 2 ;;
    esac
elif grep -q "ERROR : Netlists don't match" "$log"; then
    case $top_line in
        "top $top: NoMatch;"*)
            echo "kit_lvs: mismatch with $top compared ($run/report.txt)"
            grep -v "^  " "$run/report.txt" | grep -v ": Match$" | head -20
            exit 1 ;;
        *)
            echo "kit_lvs: $top not compared (${top_line:-no top in $run/report.txt}); circuits not matched below it:"
            grep -v "^  " "$run/report.txt" | grep -v ": Match$\|^top " | head -20
            exit 2 ;;
    esac
else
    echo "kit_lvs: no comparison ($log)"
    exit 2
fi
