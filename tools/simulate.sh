#!/bin/sh
top=$1
list=$2
log=$3
shift 3

if ! command -v poppy > /dev/null; then
    echo "poppy not found" > "$log"
    exit 127
fi

# the kit's cell models carry zero-delay specify blocks, whose checks would only add notifier X
if [ -z "${SIM_SDF:-}" ]; then
    exec poppy sim --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" -nospecify \
        --top "$top" -f "$list" "$@" > "$log" 2>&1
fi

# With SIM_SDF the paths take the file's maximum delays (its triples leave the typical one
# empty). The checks stay off, because the synchronizers meet asynchronous inputs by design
# and a notifier there would only spread X.
[ -s "$SIM_SDF" ] || { echo "SDF file $SIM_SDF missing" > "$log"; exit 2; }
poppy sim --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" -notimingchecks \
    -sdf "max:${SIM_SDF_SCOPE:-$top.dut}=$SIM_SDF" --top "$top" -f "$list" "$@" > "$log" 2>&1
status=$?

# an annotation that matched no cell or applied no path delay is a failure, not a zero-delay run
summary=$(grep -m 1 '^\[sdf\] ' "$log")
case "$summary" in
    *"cells 0/"*) echo "ERROR SDF annotation matched no cell: $summary" >> "$log"; exit 3 ;;
    *"(0 not found"*) ;;
    *) echo "ERROR SDF annotation incomplete: ${summary:-no annotation summary}" >> "$log"; exit 3 ;;
esac
if echo "$summary" | grep -q 'IOPATH 0 \|(0 applied)'; then
    echo "ERROR SDF annotation applied no path delay: $summary" >> "$log"
    exit 3
fi
exit $status
