#!/bin/bash
# usage: kit_cell_lvs.sh CELL LIBRARY OUTPUT_DIR [run_lvs.py options]
set -u
cell=$1 library=$2 output=$(realpath -m "$3")
shift 3
views=$PDK_ROOT/ihp-sg13g2/libs.ref/$library
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs
here=$(dirname "$(realpath "$0")")
script=$here/../kit_lvs_netlist.py

# a macro has a GDS and a CDL of its own, a cell library one of each for all its cells
layout=$views/gds/$library.gds
netlists=("$views"/cdl/*.cdl)
if [ -f "$views/gds/$cell.gds" ]; then
    layout=$views/gds/$cell.gds
    netlists=("$views/cdl/$cell.cdl")
fi

mkdir -p "$output"
python3 -B "$script" --top "$cell" "$output/$cell.joined.cdl" "${netlists[@]}" > "$output/$cell.netlist.log" || exit 2
"${PYTHON_EXE:-python3}" -B "$here/layout_names.py" --top "$cell" "$layout" "$output/$cell.joined.cdl" "$output/$cell.cdl" \
    >> "$output/$cell.netlist.log" || exit 2

# run_lvs.py exits 0 on a mismatch and on a netlist it cannot read, so the verdict is
# taken from the deck's own log
cd "$deck" && python3 run_lvs.py --layout="$layout" --netlist="$output/$cell.cdl" \
    --topcell="$cell" --run_dir="$output/$cell" "$@" > "$output/$cell.log" 2>&1
log=$output/$cell/$(basename "$layout" .gds).log
if grep -q "Congratulations! Netlists match." "$log" 2>/dev/null; then
    echo "$cell: match"
elif grep -q "ERROR : Netlists don't match" "$log" 2>/dev/null; then
    echo "$cell: mismatch"
    exit 1
else
    echo "$cell: no comparison ($output/$cell.log)"
    exit 2
fi
