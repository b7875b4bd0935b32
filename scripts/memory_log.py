#!/usr/bin/env python3
"""Samples the machine's memory in use while a release run lasts, and prints its peak."""
import argparse
import os
import signal
import sys
import time


def used_mb():
    fields = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    if "MemTotal" not in fields or "MemAvailable" not in fields:
        sys.exit("memory_log: /proc/meminfo has no MemTotal or MemAvailable")
    return (fields["MemTotal"] - fields["MemAvailable"]) // 1024, fields["MemTotal"] // 1024


def largest_processes(count):
    sizes = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/status") as status:
                fields = dict(line.split(":", 1) for line in status if ":" in line)
            with open(f"/proc/{entry}/cmdline", "rb") as cmdline:
                words = cmdline.read().split(b"\0")
        except (OSError, ValueError):
            continue
        rss = int(fields.get("VmRSS", "0 kB").split()[0]) // 1024
        name = os.path.basename(words[0].decode(errors="replace")) if words and words[0] else fields["Name"].strip()
        sizes.append((rss, f"{name}:{entry}"))
    return sorted(sizes, reverse=True)[:count]


def summary(path):
    rows = [line.rstrip("\n").split(",") for line in open(path) if not line.startswith("seconds")]
    if not rows:
        sys.exit(f"memory_log: {path} holds no sample")
    peak = max(rows, key=lambda row: int(row[1]))
    print(f"memory: peak {int(peak[1]) / 1024:.1f} GB of {int(peak[2]) / 1024:.1f} GB at {int(peak[0]) // 60} min "
          f"of {int(rows[-1][0]) // 60} min, largest processes then: {peak[3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--every", type=float, default=10.0)
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_args()
    if args.summary:
        summary(args.log)
        return
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(0))
    began = time.time()
    with open(args.log, "w") as log:
        log.write("seconds,used_mb,total_mb,largest\n")
        while True:
            used, total = used_mb()
            largest = " ".join(f"{name}={rss}MB" for rss, name in largest_processes(3))
            log.write(f"{int(time.time() - began)},{used},{total},{largest}\n")
            log.flush()
            time.sleep(args.every)


if __name__ == "__main__":
    main()
