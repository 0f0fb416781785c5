#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL check_cases: $*"
    exit 1
}

# the patched bench of build/bench/design.json, on the RTL it names or on the same files in RTL_DIR
design=${BENCH_DESIGN:-build/bench/design.json}
work=${CASES_WORK:-build/bench/cases}
# the folder whose tests/cases holds the cases, since the bench reads them from there
root=${CASES_ROOT:-.}
cases=${*:-"dtmb420 dtmb945 silent945 gap420 gap945"}

command -v verilator > /dev/null || fail "verilator not found"
[ -s "$design" ] || fail "$design missing, run make bench_sources"
[ -n "${SIM_MODELS:-}" ] || fail "no kit models"
for case in $cases; do
    [ -d "$root/tests/cases/$case" ] || fail "case folder $root/tests/cases/$case missing"
done

read -r top bench rtl period < <(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
rtl_dir = os.environ.get("RTL_DIR", "")
files = [os.path.join(rtl_dir, os.path.basename(name)) if rtl_dir else name for name in design["files"]]
print(design["bench"]["top"], ",".join(design["bench"]["files"]), ",".join(files), design["clocks"][0]["period_ns"])
' "$design") || fail "$design unreadable"
for file in ${bench//,/ } ${rtl//,/ } $SIM_MODELS; do
    [ -s "$file" ] || fail "$file missing"
done

# one build for every case, with the sign-off command's options
rm -rf "$work" && mkdir -p "$work" && work=$(cd "$work" && pwd)
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -DFUNCTIONAL --timescale 1ns/1ps -j "${BUILD_JOBS:-2}" \
    --top-module "$top" -Mdir "$work/obj" -o "$top" ${bench//,/ } ${rtl//,/ } $SIM_MODELS \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the bench did not build, see $work/build.log"; }
echo "check_cases: bench built in $(( $(date +%s) - start )) s"

# the runs side by side, each judged as the sign-off command judges a run
for case in $cases; do
    ( begin=$(date +%s.%N)
      ( cd "$root" && timeout 600 "$work/obj/$top" +test=case +case=$case +period_ns=$period > "$work/$case.log" 2>&1 )
      echo $? $begin $(date +%s.%N) > "$work/$case.status" ) &
done
wait

status=0
for case in $cases; do
    log=$work/$case.log
    read -r code begin end < "$work/$case.status"
    reason=$(grep -m 1 -E '^ERROR|BENCH FAIL|Assertion failed|%Error' "$log" | cut -c 1-300)
    # the simulator's own report follows the bench's last line
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$code" = 124 ]; then
        echo "$case: timed out, see $log"
        status=1
    elif [ "$code" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
        echo "$case: ${reason:-exit $code, last line $last}, see $log"
        status=1
    else
        seconds=$(awk -v begin=$begin -v end=$end 'BEGIN { printf "%.1f", end - begin }')
        echo "$case: BENCH PASS in $seconds s, $(grep -m 1 'errors, .* frames out' "$log")"
    fi
done
[ $status -eq 0 ] || fail "$(echo $cases | wc -w) cases, not every run ended in BENCH PASS"
echo "PASS check_cases: $(echo $cases | wc -w) cases end in BENCH PASS"
