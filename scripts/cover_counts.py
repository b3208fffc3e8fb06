#!/usr/bin/env python3
"""Print the hit count of every cover point in a Verilator coverage file, summed over instances."""

import sys


def points(path):
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            if not line.startswith("C '"):
                continue
            key, _, count = line.rstrip("\n").rpartition("' ")
            fields = dict(item.split("\x02", 1) for item in key[3:].split("\x01") if "\x02" in item)
            if fields.get("t") != "user":
                continue
            module = fields["page"].rpartition("/")[2]
            yield f"{module}.{fields['o']}", int(count)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cover_counts.py COVERAGE_FILE")
    try:
        found = sorted(points(sys.argv[1]))
    except FileNotFoundError:
        sys.exit(f"{sys.argv[1]}: not written, the run stopped before its end")
    if not found:
        sys.exit(f"{sys.argv[1]}: no cover point")
    totals = {}
    for name, count in found:
        totals[name] = totals.get(name, 0) + count
    for name, count in totals.items():
        print(f"COVER {name} {count}")


if __name__ == "__main__":
    main()
