#!/bin/sh
# usage: run.sh [build folder] [generator options]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/path_select}
[ $# -gt 0 ] && shift
sources="$here/tb_path_select.sv $root/rtl/pnie_path_select.v"

for tool in python3 iverilog vvp verilator timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

mkdir -p "$build"
cd "$build"
rm -rf model vectors
mkdir vectors
python3 "$root/model/unit_vectors.py" model > /dev/null
python3 "$here/gen_vectors.py" --output-dir vectors --model-vectors model "$@"

iverilog -g2012 -s tb_path_select -o icarus.vvp $sources
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_path_select \
    -Mdir verilator -o tb $sources > verilator_build.log 2>&1

status=0

check() {
    if grep -q '^PASS' "$2" && ! grep -q '^FAIL' "$2"; then
        echo "$1: $(grep '^PASS' "$2")"
    else
        echo "$1: FAIL, see $2"
        status=1
    fi
}

(cd vectors && timeout 900 vvp -n ../icarus.vvp > ../icarus.log 2>&1) || true
check icarus icarus.log
(cd vectors && timeout 900 ../verilator/tb > ../verilator.log 2>&1) || true
check verilator verilator.log

grep -h 'cycles start to done' verilator.log || true
exit $status
