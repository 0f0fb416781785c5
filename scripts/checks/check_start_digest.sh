#!/bin/sh
set -u
digest_file=$1
def=$2
what=${3:-the start DEF}

expected=$(awk 'NR == 1 {print $1}' "$digest_file" 2>/dev/null)
if ! echo "$expected" | grep -qxE '[0-9a-f]{64}'; then
    echo "FAIL check_start_digest: $digest_file holds no sha256 digest"
    exit 1
fi
if [ ! -r "$def" ]; then
    echo "FAIL check_start_digest: cannot read $def"
    exit 1
fi

actual=$(sha256sum < "$def" | cut -d ' ' -f 1)
if [ "$actual" != "$expected" ]; then
    echo "FAIL check_start_digest: $def has sha256 $actual, not $expected of $what"
    exit 1
fi
echo "PASS check_start_digest: $def is $what"
