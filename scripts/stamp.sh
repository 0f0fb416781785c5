#!/bin/sh
set -eu
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done
mkdir -p "$(dirname "$stamp")"
# The stamp is rewritten only when the hash changes, so make reruns a stage on a
# change of its inputs' content and not of their dates.
hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
