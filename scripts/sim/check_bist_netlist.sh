#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL check_bist_netlist: $*"
    exit 1
}

[ -x "${SIMULATE:-}" ] || fail "no simulator command"
[ -s "${NETLIST:-}" ] || fail "netlist ${NETLIST:-} missing"
for file in tb/pnie_tb.sv $SIM_MODELS; do
    [ -s "$file" ] || fail "$file missing"
done
mkdir -p "$SIM_WORK"
list=$SIM_WORK/bist.f
log=$SIM_WORK/bist.log
printf '%s\n' tb/pnie_tb.sv "$NETLIST" $SIM_MODELS > "$list"

timeout 1800 "$SIMULATE" pnie_tb "$list" "$log" +test=bist
status=$?
[ $status -eq 124 ] && fail "timed out, see $log"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    reason=$(grep -m 1 '^ERROR' "$log" | cut -c 1-160)
    fail "${reason:-simulator exit $status, no BENCH PASS}, see $log"
fi

echo "PASS check_bist_netlist: the bench's bist run passes on $NETLIST ($(grep -m 1 '^FIGURE cycles' "$log" | cut -d ' ' -f 3) cycles)"
