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
exec poppy sim --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" -nospecify \
    --top "$top" -f "$list" "$@" > "$log" 2>&1
