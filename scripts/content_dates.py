#!/usr/bin/env python3
"""Give make content stamps: a file whose contents are unchanged gets its recorded date back.

Usage: content_dates.py RECORD FILE...
A changed file is dated now, so it is newer than every output built from it.
"""
import hashlib
import json
import os
import sys
import time


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    record_path, files = sys.argv[1], sys.argv[2:]
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}
    now = time.time()
    for path in files:
        if not os.path.isfile(path):
            continue
        sha = digest(path)
        seen = record.get(path)
        if seen and seen[0] == sha:
            os.utime(path, (seen[1], seen[1]))
            continue
        if seen:
            os.utime(path, (now, now))
        record[path] = [sha, os.stat(path).st_mtime]
    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    # Sub-makes of one run read and write the record side by side, so each writes a file of its own first.
    scratch = f"{record_path}.next.{os.getpid()}"
    with open(scratch, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(scratch, record_path)


if __name__ == "__main__":
    main()
