#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL check_clock_gates: $*"
    exit 1
}

[ -x "${SIMULATE:-}" ] || fail "no simulator command"
[ -n "${RTL_FILES:-}" ] || fail "no RTL files"
[ -s "${NETLIST:-}" ] || fail "netlist ${NETLIST:-} missing"
for file in tb/pnie_gate_watch.sv tb/pnie_tb.sv $RTL_FILES $SIM_MODELS; do
    [ -s "$file" ] || fail "$file missing"
done
mkdir -p "$SIM_WORK"

# every run driven by a case has a window, spi_first has none
runs="workload pn420 multipath lag0 cluster preecho echoes resets bist mode idle"

for view in rtl netlist; do
    design=$NETLIST
    [ $view = rtl ] && design=$RTL_FILES
    list=$SIM_WORK/$view.f
    printf '%s\n' tb/pnie_gate_watch.sv tb/pnie_tb.sv $design $SIM_MODELS > "$list"

    for run in $runs; do
        log=$SIM_WORK/$view.$run.log
        timeout 3600 "$SIMULATE" pnie_tb "$list" "$log" +test=$run
        status=$?
        [ $status -eq 124 ] && fail "$view $run run timed out, see $log"
        if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
            reason=$(grep -m 1 '^ERROR' "$log" | cut -c 1-200)
            fail "$view $run: ${reason:-simulator exit $status, no BENCH PASS}, see $log"
        fi
        grep -q ' unit clock gates closed ' "$log" || fail "$view $run: no clock gate window was judged, see $log"
    done
done

echo "PASS check_clock_gates: every unit clock gate closed in the windows of $(echo $runs | wc -w) runs, on the RTL and on $NETLIST"
