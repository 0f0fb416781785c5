#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL check_reset_watch: $*"
    exit 1
}

[ -x "${SIMULATE:-}" ] || fail "no simulator command"
[ -n "${RTL_FILES:-}" ] || fail "no RTL files"
[ -s "${NETLIST:-}" ] || fail "netlist ${NETLIST:-} missing"
watch=${BENCH_DIR:-}/pnie_reset_watch.sv
bench=${BENCH_DIR:-}/pnie_tb.sv
for file in $watch $bench $RTL_FILES $SIM_MODELS; do
    [ -s "$file" ] || fail "$file missing"
done
mkdir -p "$SIM_WORK"

# the runs that hold the datapath at each divider phase
runs=${*:-"resets bist mode"}

for view in rtl netlist; do
    design=$NETLIST
    define=+define+RESET_WATCH_NETLIST
    if [ $view = rtl ]; then
        design=$RTL_FILES
        define=
    fi
    list=$SIM_WORK/$view.f
    printf '%s\n' $define "$watch" "$bench" $design $SIM_MODELS > "$list"

    for run in $runs; do
        log=$SIM_WORK/$view.$run.log
        timeout 7200 "$SIMULATE" pnie_tb "$list" "$log" +test=$run
        status=$?
        [ $status -eq 124 ] && fail "$view $run run timed out, see $log"
        reason=$(grep -m 1 '^ERROR' "$log" | cut -c 1-240)
        [ -z "$reason" ] || fail "$view $run: $reason, see $log"
        if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log"; then
            fail "$view $run: simulator exit $status, no BENCH PASS, see $log"
        fi

        # each run must have moved dp_run, ended a hold and handed the memories over, or it judged nothing
        edges=$(grep -m 1 '^reset watch: .* clk edges' "$log")
        holds=$(grep -m 1 '^reset watch: .* holds ended' "$log")
        memories=$(grep -m 1 '^reset watch: .* memory handovers' "$log")
        echo "$edges" | grep -q 'dp_run changed [1-9]' \
            || fail "$view $run: dp_run never changed, see $log"
        echo "$holds" | grep -q ', [1-9][0-9]* first samples' || fail "$view $run: no sample after a hold, see $log"
        if [ $run != resets ]; then
            echo "$memories" | grep -q ': [1-9][0-9]* memory handovers' || fail "$view $run: no handover to BIST, see $log"
        fi
        echo "$view $run: ${edges#reset watch: }; ${holds#reset watch: }; ${memories#reset watch: }"
    done
done

echo "PASS check_reset_watch: dp_run, the handovers to BIST and the discarded samples in $(echo $runs | wc -w) runs, on the RTL and on $NETLIST"
