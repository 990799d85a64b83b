#!/usr/bin/env python3
"""Hand-off checksum list of a release, read from its run record.

The record's table of hand-off files gives the record run's SHA-256 of each
file and the release run's, or "the same"; a SPEF file has a second row
with its checksum without the *DATE line. The release run's column is
written in the list format of scripts/handoff_checksums.py.
"""
import argparse
import re
import sys

COLUMNS = ["file", "sha256", "content_sha256", "without"]
HASH = r"``([0-9a-f]{64})``"


def read_table(path):
    lines = open(path).read().splitlines()
    rows = []
    for index, line in enumerate(lines):
        match = re.fullmatch(r"   \* - ``([\w.]+)``( without ``(\*\w+)``)?", line)
        if not match:
            continue
        if index + 2 >= len(lines):
            sys.exit(f"{path} line {index + 1}: row ends early")
        record = re.fullmatch(r"     - " + HASH, lines[index + 1])
        release = re.fullmatch(r"     - (?:" + HASH + r"|the same)", lines[index + 2])
        if not record or not release:
            sys.exit(f"{path} line {index + 1}: unparsed row: {line}")
        rows.append((match.group(1), match.group(3), release.group(1) or record.group(1)))
    if not rows:
        sys.exit(f"{path} has no table of hand-off checksums")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="run record of the release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plain = {}
    content = {}
    order = []
    for name, field, checksum in read_table(args.record):
        target = content if field else plain
        if (name, field) in target:
            sys.exit(f"{args.record} lists {name} twice")
        target[(name, field)] = checksum
        if not field:
            order.append(name)
    lines = [" ".join(COLUMNS)]
    for name in order:
        fields = [key for key in content if key[0] == name]
        if fields:
            field = fields[0][1]
            lines.append(f"{name} {plain[(name, None)]} {content[(name, field)]} {field}")
        else:
            lines.append(f"{name} {plain[(name, None)]} - -")
    if len(content) != sum(1 for name in order if any(key[0] == name for key in content)):
        sys.exit(f"{args.record} has a content checksum of a file without a plain one")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"release-checksums: {len(order)} files from {args.record}")


if __name__ == "__main__":
    main()
