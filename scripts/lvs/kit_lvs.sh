#!/bin/bash
# usage: kit_lvs.sh GDS NETLIST TOP RUN_DIR flat|deep [-rd NAME=VALUE ...]
set -u
layout=$(realpath "$1") netlist=$(realpath "$2") top=$3 run=$(realpath -m "$4") mode=$5
shift 5
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs
name=$(basename "$layout" .gds)

mkdir -p "$run"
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

# a summary line is no verdict: the deck's own log must hold the match, and the database
# must hold the comparison of the top cell
log=$run/$name.log
if [ $status -ne 0 ]; then
    echo "kit_lvs: KLayout failed with status $status ($run/timing.log)"
    exit 2
elif ! grep -q "Netlist file: $netlist$" "$log"; then
    echo "kit_lvs: the deck's log does not name $netlist"
    exit 2
elif grep -q "Congratulations! Netlists match." "$log"; then
    python3 -B "$(dirname "$(realpath "$0")")/lvsdb_report.py" "$run/$name.lvsdb" > "$run/report.txt" || {
        echo "kit_lvs: the deck reports a match, but its database does not ($run/report.txt)"; exit 2; }
    grep -q "^top $top:" "$run/report.txt" || { echo "kit_lvs: $top was not compared"; exit 2; }
    echo "kit_lvs: match"
    grep "^top " "$run/report.txt"
elif grep -q "ERROR : Netlists don't match" "$log"; then
    python3 -B "$(dirname "$(realpath "$0")")/lvsdb_report.py" "$run/$name.lvsdb" > "$run/report.txt"
    echo "kit_lvs: mismatch ($run/report.txt)"
    grep -v "^  " "$run/report.txt" | head -20
    exit 1
else
    echo "kit_lvs: no comparison ($log)"
    exit 2
fi
