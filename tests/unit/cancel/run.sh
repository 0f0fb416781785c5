#!/bin/sh
# usage: run.sh [verilator|icarus] [lanes] [random cases] [seed] [--corrupt]
# builds and runs in the current folder, on the model's unit vectors and random cases;
# with KIT_MEMORY=1 the frame buffer is its own RTL on the kit's memory models
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
simulator=${1:-verilator}
lanes=${2:-2}
cases=${3:-8}
seed=${4:-1}
corrupt=${5:-}

sources="$root/rtl/pnie_cancel.v $root/rtl/pnie_pn_table.v $here/tb_pnie_cancel.sv"
defines=""
work=$PWD/cancel_${simulator}_lanes${lanes}
if [ "${KIT_MEMORY:-0}" = 1 ]; then
    models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sources="$sources $root/rtl/pnie_frame_buffer.v $root/rtl/pnie_sram_512x64.v
        $models/RM_IHPSG13_1P_512x64_c2_bm_bist.v $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    defines="-DFUNCTIONAL -DKIT_MEMORY"
    work=${work}_kit
fi
for file in $sources; do
    [ -f "$file" ] || { echo "FAIL $file not found"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
python3 "$root/model/unit_vectors.py" "$work/model" > /dev/null
python3 "$here/gen_cancel_vectors.py" --out "$work/vectors" --model "$work/model" --random "$cases" \
    --seed "$seed" --lanes "$lanes" $corrupt

case $simulator in
    verilator)
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_pnie_cancel \
            -GLANES="$lanes" $defines -Mdir "$work/obj" -o sim $sources > "$work/build.log" 2>&1 ||
            { cat "$work/build.log"; exit 1; }
        run="$work/obj/sim"
        ;;
    icarus)
        iverilog -g2012 $defines -o "$work/sim.vvp" -P tb_pnie_cancel.LANES="$lanes" -s tb_pnie_cancel \
            $sources
        run="vvp -n $work/sim.vvp"
        ;;
    *)
        echo "unknown simulator $simulator"
        exit 1
        ;;
esac

passed=0
failed=0
for folder in "$work"/vectors/case*; do
    $run +vectors="$folder" > "$folder/sim.log" 2>&1 || true
    if grep -q "^PASS" "$folder/sim.log" && ! grep -q "ERROR\|FAIL" "$folder/sim.log"; then
        passed=$((passed + 1))
        grep "^PASS" "$folder/sim.log"
    else
        failed=$((failed + 1))
        echo "FAIL $folder"
        grep -m 20 "ERROR\|FAIL" "$folder/sim.log" || tail -5 "$folder/sim.log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
