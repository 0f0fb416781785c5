#!/usr/bin/env python3
"""A built file against the SHA-256 digest recorded for it."""

import hashlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_digest.py FILE DIGEST_FILE")
    path, record = sys.argv[1:]
    try:
        expected = open(record).read().split()[0]
    except (OSError, IndexError) as error:
        sys.exit(f"check_digest: cannot read a digest from {record}: {error}")
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as built:
            for block in iter(lambda: built.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        sys.exit(f"check_digest: cannot read {path}: {error}")
    if digest.hexdigest() != expected:
        sys.exit(f"check_digest: {path} differs from the recorded one ({digest.hexdigest()} against {expected} in {record})")
    print(f"check_digest: {path} is the recorded one ({expected[:16]})")


if __name__ == "__main__":
    main()
