#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL check_passes: $*"
    exit 1
}

[ -x "${SIMULATE:-}" ] || fail "no simulator command"
[ -n "${RTL_FILES:-}" ] || fail "no RTL files"
for file in tb/pnie_pass_watch.sv tb/pnie_tb.sv $RTL_FILES $SIM_MODELS; do
    [ -s "$file" ] || fail "$file missing"
done
mkdir -p "$SIM_WORK"

# every run of a case with output frames; arguments choose others, PASSES_FILE replaces the case's list
runs=${*:-"multipath echoes pn420 workload preecho cluster lag0 resets bist mode"}
override=
if [ -n "${PASSES_FILE:-}" ]; then
    [ -s "$PASSES_FILE" ] || fail "$PASSES_FILE missing"
    override=+passes_file=$PASSES_FILE
fi

# the watch binds into the RTL's hierarchy, which a flat netlist does not keep
list=$SIM_WORK/rtl.f
printf '%s\n' tb/pnie_pass_watch.sv tb/pnie_tb.sv $RTL_FILES $SIM_MODELS > "$list"

for run in $runs; do
    [ -n "$override" ] || [ -s tests/cases/$run/passes.hex ] || fail "tests/cases/$run/passes.hex missing"
    log=$SIM_WORK/rtl.$run.log
    timeout 3600 "$SIMULATE" pnie_tb "$list" "$log" +test=$run $override
    status=$?
    [ $status -eq 124 ] && fail "$run run timed out, see $log"
    reason=$(grep -m 1 '^ERROR' "$log" | cut -c 1-300)
    [ -z "$reason" ] || fail "$run: $reason, see $log"
    if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log"; then
        fail "$run: simulator exit $status, no BENCH PASS, see $log"
    fi
    count=$(grep -m 1 'estimates of .* equal the model' "$log")
    [ -n "$count" ] || fail "$run: no count of compared estimates, see $log"
    echo "$run: ${count#pass watch: }"
done

echo "PASS check_passes: every path list of the sent frames equals the model in $(echo $runs | wc -w) runs on the RTL"
