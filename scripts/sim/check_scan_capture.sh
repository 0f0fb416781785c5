#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

mode=${1:-check}
[ $# -gt 0 ] && shift
check=check_scan_capture
[ "$mode" = selftest ] && check=check_scan_capture_selftest

fail() {
    echo "FAIL $check: $*"
    exit 1
}

[ -x "${SIMULATE:-}" ] || fail "no simulator command"
[ -s "${NETLIST:-}" ] || fail "netlist ${NETLIST:-} missing"
for file in $SIM_MODELS; do
    [ -s "$file" ] || fail "$file missing"
done
case $mode in
    check | selftest) ;;
    *) fail "unknown mode $mode" ;;
esac
work=$SIM_WORK
rewire=()
if [ "$mode" = selftest ]; then
    work=$SIM_WORK/selftest
    scratch=$(mktemp -d)
    trap 'rm -rf "$scratch"' EXIT
    rewire=(--rewire "$scratch/rewired.v")
fi
mkdir -p "$work"

# chain file, protocol and test-mode structure from the netlist
python3 scripts/sim/scan_chains.py "$NETLIST" "$work/chains.args" --models $SIM_MODELS "${rewire[@]}" \
    --chains "$work/pnie_chip.scan_chains" --protocol "$work/pnie_chip.stil" --structure "$work/structure.txt" \
    > "$work/chains.log" 2>&1 || fail "$(tail -n 1 "$work/chains.log") in $NETLIST"
if grep -q 'UNEXPECTED' "$work/structure.txt"; then
    fail "$(grep -m 1 'UNEXPECTED' "$work/structure.txt")"
fi

run() {
    local name=$1
    local chains=$2
    shift 2
    mkdir -p "$work/$name"
    python3 scripts/sim/scan_chains.py --bench "$chains" "$work/$name/scan_capture_refs.svh" > "$work/$name/bench.log" 2>&1 \
        || fail "$(tail -n 1 "$work/$name/bench.log")"
    printf '%s\n' "+incdir+$work/$name" scripts/sim/scan_capture_tb.sv "$NETLIST" $SIM_MODELS > "$work/$name/run.f"
    timeout 1800 "$SIMULATE" scan_capture_tb "$work/$name/run.f" "$work/$name/run.log" "$@"
    status=$?
    [ $status -eq 124 ] && fail "$name run timed out, see $work/$name/run.log"
    result=$(grep -x 'CAPTURE PASS\|CAPTURE FAIL' "$work/$name/run.log" | tail -n 1)
}

if [ "$mode" = check ]; then
    run capture "$work/pnie_chip.scan_chains" "$@"
    if [ $status -ne 0 ] || [ "$result" != "CAPTURE PASS" ]; then
        reason=$(grep -m 1 -e ': unloaded ' -e ': loaded ' -e ': x at D,' -e ' is [01xz] at the capture edge' \
            -e '^no patterns' "$work/capture/run.log")
        fail "${reason:-simulator exit $status, no CAPTURE PASS}, see $work/capture/run.log"
    fi
    counts=$(grep -m 1 'bits compared' "$work/capture/run.log")
    masked=$(grep -c ' macro$' "$work/pnie_chip.scan_chains")
    echo "PASS check_scan_capture: $counts; $masked flops capture an SRAM output and are masked"
    exit 0
fi

# a flop cleared from another flop's output must show in the structure
rewired=$(sed -n 's/^rewired: clear of \([^ ]*\) from .*/\1/p' "$work/chains.log")
[ -n "$rewired" ] || fail "no rewired copy written"
python3 scripts/sim/scan_chains.py "$scratch/rewired.v" "$work/rewired.args" --models $SIM_MODELS \
    --structure "$work/rewired_structure.txt" > "$work/rewired.log" 2>&1 || fail "$(tail -n 1 "$work/rewired.log")"
grep 'UNEXPECTED' "$work/rewired_structure.txt" | grep -qF "$rewired" \
    || fail "a clear moved onto a flop output at $rewired is not reported"
rm -f "$scratch/rewired.v"

# two flops of the middle chain swapped in the chain file
awk '$1 == "flop" && $2 == 4 && $3 >= 570 && $6 == "logic" { if (first == "") first = $3; else if (second == "" && $3 == first + 1) second = $3 }
     END { print first, second }' "$work/pnie_chip.scan_chains" > "$work/swap.txt"
read -r first second < "$work/swap.txt"
[ -n "${second:-}" ] || fail "no two neighbouring flops to swap in chain 4"
names=$(awk -v first="$first" -v second="$second" '$1 == "flop" && $2 == 4 && ($3 == first || $3 == second) { print $4 }' \
    "$work/pnie_chip.scan_chains" | tr '\n' ' ')
set -- $names
awk -v first="$first" -v second="$second" -v one="$1" -v two="$2" '
    $1 == "flop" && $2 == 4 && $3 == first { $4 = two }
    $1 == "flop" && $2 == 4 && $3 == second { $4 = one }
    { print }' "$work/pnie_chip.scan_chains" > "$work/swapped.scan_chains"
run swapped "$work/swapped.scan_chains"
if [ "$result" != "CAPTURE FAIL" ] || ! grep -qF -e "$1" -e "$2" "$work/swapped/run.log"; then
    fail "a chain file with $1 and $2 swapped gave '$result', see $work/swapped/run.log"
fi
swapped=$(grep -c -F -e "$1:" -e "$2:" "$work/swapped/run.log")

# a capture with scan_en held high unloads shift data, not D
run held "$work/pnie_chip.scan_chains" +capture_scan_en=1
wrong=$(sed -n 's/.* \([0-9]*\) wrong, .*/\1/p' "$work/held/run.log")
if [ "$result" != "CAPTURE FAIL" ] || [ "${wrong:-0}" -eq 0 ]; then
    fail "a capture with scan_en high gave '$result' with ${wrong:-no} wrong bits, see $work/held/run.log"
fi

# a chain file that marks no flop as fed by an SRAM must fail on the first unknown capture
awk '$1 == "flop" { $6 = "logic" } { print }' "$work/pnie_chip.scan_chains" > "$work/unmasked.scan_chains"
run unmasked "$work/unmasked.scan_chains"
unexpected=$(sed -n 's/.* \([0-9]*\) unexpected x at D.*/\1/p' "$work/unmasked/run.log")
if [ "$result" != "CAPTURE FAIL" ] || [ "${unexpected:-0}" -eq 0 ]; then
    fail "a chain file without masked flops gave '$result' with ${unexpected:-no} unexpected unknowns, see $work/unmasked/run.log"
fi

echo "PASS check_scan_capture_selftest: a clear taken from a flop output is reported at $rewired," \
    "flops $first and $second of chain 4 swapped fail ($swapped reports name them)," \
    "scan_en held high in capture fails with $wrong wrong bits," \
    "and a chain file without masked flops fails with $unexpected unknown captures"
