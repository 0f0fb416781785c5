#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL check_scan_shift: $*"
    exit 1
}

[ -x "${SIMULATE:-}" ] || fail "no simulator command"
[ -s "${NETLIST:-}" ] || fail "netlist ${NETLIST:-} missing"
for file in $SIM_MODELS; do
    [ -s "$file" ] || fail "$file missing"
done
mkdir -p "$SIM_WORK"
cut_dir=$(mktemp -d)
trap 'rm -rf "$cut_dir"' EXIT

# chains from the netlist, and a copy with one scan connection cut
python3 scripts/sim/scan_chains.py "$NETLIST" "$SIM_WORK/chains.args" --cut "$cut_dir/cut.v" > "$SIM_WORK/chains.log" 2>&1 \
    || fail "$(tail -n 1 "$SIM_WORK/chains.log") in $NETLIST"
lengths=$(head -n 1 "$SIM_WORK/chains.log")
cut_chain=$(sed -n 's/.* of chain \([0-9]*\)$/\1/p' "$SIM_WORK/chains.log")

run() {
    local name=$1
    local netlist=$2
    printf '%s\n' scripts/sim/scan_shift_tb.sv "$netlist" $SIM_MODELS > "$SIM_WORK/$name.f"
    timeout 1200 "$SIMULATE" scan_shift_tb "$SIM_WORK/$name.f" "$SIM_WORK/$name.log" $(cat "$SIM_WORK/chains.args")
    status=$?
    [ $status -eq 124 ] && fail "$name run timed out, see $SIM_WORK/$name.log"
    result=$(tail -n 1 "$SIM_WORK/$name.log")
}

run shift "$NETLIST"
if [ $status -ne 0 ] || [ "$result" != "SCAN PASS" ]; then
    reason=$(grep -m 1 '^chain ' "$SIM_WORK/shift.log")
    fail "${reason:-simulator exit $status}, see $SIM_WORK/shift.log"
fi

# the same shift must fail on the cut chain alone
run cut "$cut_dir/cut.v"
failed=$(grep '^chain ' "$SIM_WORK/cut.log" | cut -d ' ' -f 2 | tr '\n' ' ')
if [ "$result" != "SCAN FAIL" ] || [ "$failed" != "$cut_chain " ]; then
    fail "a cut in chain $cut_chain gave '$result' with failing chains '$failed', see $SIM_WORK/cut.log"
fi

echo "PASS check_scan_shift: $lengths shift exactly, and a cut in chain $cut_chain is seen"
