#!/bin/sh
# usage: tests/unit/core/run.sh [build folder]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/core}
tests="pn420 pn945 k0 search gap lock_check mode sample_reset"
sources="$root/tests/unit/core/tb_sequencer.sv $root/rtl/pnie_sequencer.v"
mkdir -p "$build"

if ! verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_sequencer \
    --Mdir "$build/verilator" -o tb_sequencer $sources > "$build/verilator.log" 2>&1; then
    echo "verilator build failed, see $build/verilator.log"
    exit 1
fi
if ! iverilog -g2012 -o "$build/tb_sequencer.vvp" $sources > "$build/iverilog.log" 2>&1; then
    echo "iverilog build failed, see $build/iverilog.log"
    exit 1
fi

# a sample every 4 cycles keeps the schedule busy, every 15 cycles (the chip's rate)
# leaves the clock gate closed between samples
passed=0
failed=0
for period in 4 15; do
    for test in $tests; do
        for simulator in verilator icarus; do
            log="$build/$test.$period.$simulator.log"
            if [ $simulator = verilator ]; then
                set -- "$build/verilator/tb_sequencer"
            else
                set -- vvp -n "$build/tb_sequencer.vvp"
            fi
            if timeout 600 "$@" "+test=$test" "+sample_period=$period" > "$log" 2>&1 && grep -q "^PASS $test" "$log"; then
                passed=$((passed + 1))
            else
                failed=$((failed + 1))
                echo "failed: $test, sample period $period ($simulator), see $log"
                grep -E "^(ERROR|FAIL)" "$log" | head -5 || true
            fi
        done
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
