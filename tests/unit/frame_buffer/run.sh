#!/bin/sh
# usage: run.sh [build folder]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/frame_buffer}
models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources="$here/tb_frame_buffer.sv $root/rtl/pnie_frame_buffer.v $root/rtl/pnie_sram_512x64.v
    $models/RM_IHPSG13_1P_512x64_c2_bm_bist.v $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

for tool in iverilog vvp verilator; do
    command -v "$tool" >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done
for file in $sources; do
    [ -f "$file" ] || { echo "FAIL $file not found"; exit 1; }
done

mkdir -p "$build"
cd "$build"
status=0

verilator --lint-only -Wall --top-module pnie_frame_buffer -DFUNCTIONAL \
    $root/rtl/pnie_frame_buffer.v $root/rtl/pnie_sram_512x64.v $models/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v > lint.log 2>&1 || true
if grep '^%' lint.log | grep -v "$models" | grep -q 'rtl/'; then
    echo "lint: FAIL, see $build/lint.log"
    status=1
else
    echo "lint: clean"
fi

iverilog -g2012 -DFUNCTIONAL -s tb_frame_buffer -o icarus.vvp $sources > icarus_build.log 2>&1 || true
timeout 900 vvp -n icarus.vvp > icarus.log 2>&1 || true
if grep -q '^PASS' icarus.log && ! grep -q '^FAIL' icarus.log; then
    echo "icarus: $(grep '^PASS' icarus.log)"
else
    echo "icarus: FAIL, see $build/icarus.log"
    status=1
fi

verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module tb_frame_buffer \
    -Mdir verilator -o tb $sources > verilator_build.log 2>&1 || true
timeout 900 ./verilator/tb > verilator.log 2>&1 || true
if grep -q '^PASS' verilator.log && ! grep -q '^FAIL' verilator.log; then
    echo "verilator: $(grep '^PASS' verilator.log)"
else
    echo "verilator: FAIL, see $build/verilator.log"
    status=1
fi

grep -h 'longest write delay' verilator.log || true
exit $status
