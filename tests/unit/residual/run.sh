#!/bin/sh
# usage: run.sh [verilator|icarus] [random cases] [seed] [steal percent] [--corrupt]
# builds and runs in the current folder, on the model's unit vectors and random cases;
# with KIT_MEMORY=1 the workspace and spectrum are the memory wrappers on the kit's models
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
simulator=${1:-verilator}
cases=${2:-4}
seed=${3:-1}
steal=${4:-0}
corrupt=${5:-}

sources="$root/rtl/pnie_residual.v $root/rtl/pnie_pn_table.v $root/rtl/pnie_twiddle_table.v
    $here/tb_pnie_residual.sv"
defines=""
work=$PWD/residual_${simulator}
if [ "${KIT_MEMORY:-0}" = 1 ]; then
    models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sources="$sources $root/rtl/pnie_sram_256x32.v $root/rtl/pnie_sram_256x16.v
        $models/RM_IHPSG13_1P_256x32_c2_bm_bist.v $models/RM_IHPSG13_1P_256x16_c2_bm_bist.v
        $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    defines="-DFUNCTIONAL -DKIT_MEMORY"
    work=${work}_kit
fi
for file in $sources; do
    [ -f "$file" ] || { echo "FAIL $file not found"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
python3 "$root/model/unit_vectors.py" "$work/model" > /dev/null
python3 "$here/gen_residual_vectors.py" --out "$work/vectors" --model "$work/model" --random "$cases" \
    --seed "$seed" $corrupt

case $simulator in
    verilator)
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_pnie_residual \
            $defines -Mdir "$work/obj" -o sim $sources > "$work/build.log" 2>&1 ||
            { cat "$work/build.log"; exit 1; }
        run="$work/obj/sim"
        ;;
    icarus)
        iverilog -g2012 $defines -o "$work/sim.vvp" -s tb_pnie_residual $sources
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
    $run +vectors="$folder" +steal="$steal" > "$folder/sim.log" 2>&1 || true
    if grep -q "^PASS" "$folder/sim.log" && ! grep -q "ERROR\|FAIL" "$folder/sim.log"; then
        passed=$((passed + 1))
        grep "^PASS\|^round" "$folder/sim.log"
    else
        failed=$((failed + 1))
        echo "FAIL $folder"
        grep -m 20 "ERROR\|FAIL\|^round" "$folder/sim.log" || tail -5 "$folder/sim.log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
