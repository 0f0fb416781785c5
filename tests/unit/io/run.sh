#!/bin/sh
# usage: tests/unit/io/run.sh [build folder] [bench ...]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/r4}
shift 2>/dev/null
rtl=${RTL_DIR:-$root/rtl}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cells="$kit/sg13g2_udp.v $kit/sg13g2_stdcell.v"
here=$root/tests/unit/io

benches=${*:-"tb_spi_regs tb_sample_if tb_sample_flush tb_clock_reset tb_output"}

sources() {
    case $1 in
        tb_spi_regs)
            echo "pnie_spi_regs pnie_clock_reset pnie_clock_gate pnie_clock_mux pnie_reset_mux pnie_reset_sync pnie_sync2" ;;
        tb_sample_if | tb_sample_flush)
            echo "pnie_sample_if pnie_clock_reset pnie_clock_gate pnie_clock_mux pnie_reset_mux pnie_reset_sync pnie_sync2" ;;
        tb_clock_reset)
            echo "pnie_clock_reset pnie_clock_gate pnie_clock_mux pnie_reset_mux pnie_reset_sync pnie_sync2 pnie_scan_mux" ;;
        tb_output)
            echo "pnie_csi_out pnie_ddr_out pnie_ddr_mux pnie_clock_reset pnie_clock_gate pnie_clock_mux pnie_reset_mux pnie_reset_sync pnie_sync2" ;;
    esac
}

passed=0
failed=0
mkdir -p "$build"

run_one() {
    name=$1
    simulator=$2
    log=$build/$name.$simulator.log
    files=""
    for module in $(sources "$name"); do
        files="$files $rtl/$module.v"
    done
    if [ "$simulator" = verilator ]; then
        rm -rf "$build/obj_$name"
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
            --x-assign unique --x-initial unique \
            --timescale 1ns/1ps --top-module "$name" --Mdir "$build/obj_$name" -o "$name" \
            "$here/$name.sv" $files $cells > "$log" 2>&1 \
            && timeout 600 "$build/obj_$name/$name" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} >> "$log" 2>&1
    else
        iverilog -g2012 -DFUNCTIONAL -s "$name" -o "$build/$name.vvp" \
            "$here/$name.sv" $files $cells > "$log" 2>&1 \
            && timeout 900 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    fi
    if grep -q "^TEST PASS" "$log" && ! grep -q "^TEST FAIL\|^FAIL" "$log"; then
        echo "PASS $name ($simulator)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($simulator), see $log"
        grep "FAIL\|rror" "$log" | head -5
        failed=$((failed + 1))
    fi
}

for name in $benches; do
    run_one "$name" verilator
    run_one "$name" icarus
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
