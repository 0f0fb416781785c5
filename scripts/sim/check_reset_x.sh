#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL check_reset_x: $*"
    exit 1
}

[ -x "${SIMULATE:-}" ] || fail "no simulator command"
[ -n "${RTL_FILES:-}" ] || fail "no RTL files"
[ -s "${NETLIST:-}" ] || fail "netlist ${NETLIST:-} missing"
for file in $RTL_FILES $SIM_MODELS; do
    [ -s "$file" ] || fail "$file missing"
done
mkdir -p "$SIM_WORK"

for view in rtl netlist; do
    design=$NETLIST
    [ $view = rtl ] && design=$RTL_FILES
    list=$SIM_WORK/$view.f
    log=$SIM_WORK/$view.log
    printf '%s\n' scripts/sim/reset_x_tb.sv $design $SIM_MODELS > "$list"

    timeout 600 "$SIMULATE" reset_x_tb "$list" "$log"
    status=$?
    [ $status -eq 124 ] && fail "$view run timed out, see $log"
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "RESET_X PASS" ]; then
        reason=$(grep -m 1 -E 'unknown from|read as' "$log")
        fail "$view: ${reason:-simulator exit $status}, see $log"
    fi
done

echo "PASS check_reset_x: no output unknown after reset, on the RTL and on $NETLIST"
