#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one design.

Each net's connections and its routing statements are compared as sets of
lines, so that the order in which the router wrote its segments does not
count. Nets that the change list names are told apart from the others.
"""
import argparse
import sys


def nets(path):
    found = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not inside:
                if text.startswith("NETS "):
                    inside = True
                continue
            if text == "END NETS":
                break
            if text.startswith("- "):
                if name is not None:
                    sys.exit(f"{path} line {number}: net {name} has no closing semicolon")
                name = text.split()[1]
                lines = [text[2 + len(name):]]
            elif name is None:
                sys.exit(f"{path} line {number}: unparsed line in NETS: {text}")
            else:
                lines.append(text)
            if text.endswith(";"):
                if name in found:
                    sys.exit(f"{path}: net {name} listed twice")
                found[name] = lines
                name = None
    if not inside or not found:
        sys.exit(f"{path} has no NETS section")
    return found


def routing(lines):
    text = " ".join(lines).rstrip(";").strip()
    head, _, routed = text.partition("+ ROUTED")
    pins = frozenset(head.replace(") (", ")\n(").split("\n"))
    segments = frozenset(part.strip() for part in routed.split(" NEW ") if part.strip())
    return pins, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--changed", required=True, help="nets.tsv of the change: name and reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = {}
    for line in open(args.changed).read().splitlines():
        fields = line.split("\t")
        if len(fields) < 2 or not fields[0]:
            sys.exit(f"{args.changed}: unparsed line: {line}")
        changed.setdefault(fields[0], fields[1])
    before = nets(args.before)
    after = nets(args.after)
    rows = []
    for name in sorted(set(before) | set(after)):
        if name not in before:
            kind = "new"
        elif name not in after:
            kind = "removed"
        else:
            old_pins, old_segments = routing(before[name])
            new_pins, new_segments = routing(after[name])
            if old_pins == new_pins and old_segments == new_segments:
                continue
            kind = "rerouted" if old_pins == new_pins else "reconnected"
        rows.append((name, kind, "changed" if name in changed else "other"))
    missing = sorted(name for name in changed if not any(row[0] == name for row in rows))
    with open(args.out, "w") as table:
        table.write("net\tkind\tlisted\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    others = [row for row in rows if row[2] == "other"]
    print(f"REROUTED nets_compared {len(set(before) | set(after))} differing {len(rows)} "
          f"listed {len(rows) - len(others)} other {len(others)}")
    for name, kind, _ in others:
        print(f"REROUTED other {name} {kind}")
    if missing:
        print(f"REROUTED listed nets whose routing did not change: {' '.join(missing)}")


if __name__ == "__main__":
    main()
