#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

dump=""
fail() {
    [ -n "$dump" ] && rm -f "$dump"
    echo "FAIL activity: $*"
    exit 1
}

[ -x "${SIMULATE:-}" ] || fail "no simulator command"
[ -s "${NETLIST:-}" ] || fail "netlist ${NETLIST:-} missing"
for file in tb/pnie_tb.sv scripts/sim/activity_dump.sv $SIM_MODELS; do
    [ -s "$file" ] || fail "$file missing"
done
mkdir -p "$SIM_WORK"

for run in workload idle; do
    if [ $run = workload ]; then
        dump=$WORKLOAD_ACTIVITY
    else
        dump=$IDLE_ACTIVITY
    fi
    mkdir -p "$(dirname "$dump")"
    rm -f "$dump"
    list=$SIM_WORK/$run.f
    log=$SIM_WORK/$run.log
    printf '%s\n' tb/pnie_tb.sv scripts/sim/activity_dump.sv "$NETLIST" $SIM_MODELS > "$list"

    start=$(date +%s)
    timeout 3600 "$SIMULATE" pnie_tb "$list" "$log" +test=$run +activity=$dump
    status=$?
    [ $status -eq 124 ] && fail "$run run timed out, see $log"
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
        reason=$(grep -m 1 '^ERROR' "$log" | cut -c 1-160)
        fail "$run run: ${reason:-simulator exit $status, no BENCH PASS}, see $log"
    fi
    python3 -B scripts/sim/trim_activity.py "$log" "$NETLIST" "$dump" $run || fail "$run window not taken"
    echo "$run run on $NETLIST took $(( $(date +%s) - start )) s"
done
