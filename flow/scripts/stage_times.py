#!/usr/bin/env python3
"""Pairs the start and end lines that flow/scripts/stage_time.sh wrote and prints each stage's wall time.

Usage: stage_times.py [FILE]   (default build/stage_times.txt)

A stage that started again before it ended, or never ended, is printed as 'no end'. Lines that do not
parse stop the report with exit status 1, as does a missing or empty file.
"""
import datetime
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/stage_times.txt"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"ERROR: {error}")
        return 1
    if not lines:
        print(f"ERROR: {path} is empty")
        return 1
    open_stages = {}
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[2] not in ("start", "end") or not fields[0].isdigit():
            print(f"ERROR: {path}:{number} does not parse: {line!r}")
            return 1
        seconds, _, kind, label = int(fields[0]), fields[1], fields[2], fields[3]
        if kind == "start":
            if label in open_stages:
                rows.append((open_stages[label], None, label))
            open_stages[label] = seconds
        elif label in open_stages:
            rows.append((open_stages.pop(label), seconds, label))
        else:
            print(f"ERROR: {path}:{number} ends {label}, which has not started")
            return 1
    for label, start in open_stages.items():
        rows.append((start, None, label))
    rows.sort(key=lambda row: (row[0], row[2]))
    first = min(row[0] for row in rows)
    last = max(row[1] or row[0] for row in rows)

    def clock(seconds):
        return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%H:%M:%S")

    print(f"{'stage':32} {'start':>8} {'end':>8} {'minutes':>8}")
    for start, end, label in rows:
        if end is None:
            print(f"{label:32} {clock(start):>8} {'no end':>8} {'':>8}")
        else:
            print(f"{label:32} {clock(start):>8} {clock(end):>8} {(end - start) / 60:8.1f}")
    print(f"{'whole, first start to last end':32} {clock(first):>8} {clock(last):>8} {(last - first) / 60:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
