#!/bin/sh
# usage: run.sh [build folder] [generator options]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/correlator}
[ $# -gt 0 ] && shift
sources="$here/tb_correlator.sv $root/rtl/pnie_correlator.v $root/rtl/pnie_pn_table.v"
table_sources="$here/tb_pn_table.sv $root/rtl/pnie_pn_table.v"

for tool in python3 iverilog vvp verilator timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

mkdir -p "$build"
cd "$build"
rm -rf model sets
python3 "$root/model/unit_vectors.py" model > /dev/null
python3 "$root/scripts/gen_pn_table.py" --output pnie_pn_table.v
if ! cmp -s pnie_pn_table.v "$root/rtl/pnie_pn_table.v"; then
    echo "FAIL rtl/pnie_pn_table.v differs from scripts/gen_pn_table.py output"
    exit 1
fi
sets=$(python3 "$here/gen_vectors.py" --output-dir sets --model-vectors model "$@")

iverilog -g2012 -s tb_correlator -o icarus.vvp $sources
iverilog -g2012 -s tb_pn_table -o icarus_table.vvp $table_sources
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_correlator \
    -Mdir verilator -o tb $sources > verilator_build.log 2>&1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_pn_table \
    -Mdir verilator_table -o tb $table_sources > verilator_table_build.log 2>&1

status=0

check() {
    if grep -q '^PASS' "$2" && ! grep -q '^FAIL' "$2"; then
        echo "$1: $(grep '^PASS' "$2")"
    else
        echo "$1: FAIL, see $2"
        status=1
    fi
}

(cd model && timeout 60 vvp -n ../icarus_table.vvp > ../icarus_table.log 2>&1) || true
check "icarus pn table" icarus_table.log
(cd model && timeout 60 ../verilator_table/tb > ../verilator_table.log 2>&1) || true
check "verilator pn table" verilator_table.log

for set in $sets; do
    (cd "sets/$set" && timeout 900 vvp -n ../../icarus.vvp > icarus.log 2>&1) || true
    check "icarus $set" "sets/$set/icarus.log"
    (cd "sets/$set" && timeout 900 ../../verilator/tb > verilator.log 2>&1) || true
    check "verilator $set" "sets/$set/verilator.log"
done

grep -h 'cycles start to done' sets/local/verilator.log || true
exit $status
