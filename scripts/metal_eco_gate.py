#!/usr/bin/env python3
"""Gate of a change to the final database: the hand-off database against its start.

Reads the endpoint slacks, sink arrivals and clock reports that make
metal-eco-gate writes for each side, lists every endpoint whose slack moves
by more than the threshold, and fails unless every margin holds.
"""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def endpoints(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("setup", "hold"):
            sys.exit(f"unparsed line in {path}: {line}")
        slacks[(fields[0], fields[1])] = float(fields[2])
    if not slacks:
        sys.exit(f"no endpoint in {path}")
    return slacks


def sinks(folder):
    arrivals = {}
    for mode in MODES:
        for corner in CORNERS:
            log = folder / f"{mode}_{corner}.log"
            for line in log.read_text().splitlines():
                if line.startswith("GATE_SINK "):
                    fields = line.split()
                    if len(fields) != 9:
                        sys.exit(f"unparsed line in {log}: {line}")
                    _, line_mode, line_corner, net, pin, _, arrival, _, slew = fields
                    arrivals[(line_mode, line_corner, net, pin)] = (float(arrival), float(slew))
    return arrivals


def clock_figures(folder):
    figures = {}
    for corner in ("SS", "TT", "FF"):
        log = folder / f"clock_{corner}.log"
        text = log.read_text()
        slew = re.search(rf"^CLOCK {corner} clock_pin_slew_max_ps (\S+) at (\S+)", text, re.M)
        ports = re.search(rf"^CLOCK {corner} port_registers (\d+) worst_offset_ps (\S+) outside_limit (\d+) limit_ps (\S+)",
                          text, re.M)
        mean = re.search(rf"^CLOCK {corner} insertion_mean_ps (\S+)", text, re.M)
        if not (slew and ports and mean):
            sys.exit(f"clock figures missing from {log}")
        figures[corner] = {
            "slew": float(slew.group(1)), "slew_pin": slew.group(2),
            "port_offset": float(ports.group(2)), "port_outside": int(ports.group(3)),
            "port_limit": float(ports.group(4)), "insertion": float(mean.group(1)),
        }
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True)
    parser.add_argument("--after", type=Path, required=True)
    parser.add_argument("--nets", type=Path, required=True, help="nets.tsv of the metal-only stage")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--moved", type=Path, required=True, help="every endpoint that moves, tab-separated")
    parser.add_argument("--threshold", type=float, default=1.0, help="slack move in ps that is listed")
    parser.add_argument("--setup-margin", type=float, default=5.0)
    parser.add_argument("--hold-margin", type=float, default=5.0)
    parser.add_argument("--slew-limit", type=float, default=60.0)
    parser.add_argument("--port-limit", type=float, default=48.8)
    parser.add_argument("--no-sinks", action="store_true", help="no clock net changed, so no sink is followed")
    args = parser.parse_args()

    lines = []
    failures = []
    worst = {}
    moved = []
    for mode in MODES:
        for corner in CORNERS:
            before = endpoints(args.before / f"{mode}_{corner}.end")
            after = endpoints(args.after / f"{mode}_{corner}.end")
            if set(before) != set(after):
                lost = sorted(set(before) - set(after))
                gained = sorted(set(after) - set(before))
                failures.append(f"{mode} {corner}: endpoints differ, {len(lost)} lost {lost[:5]}, "
                                f"{len(gained)} new {gained[:5]}")
            for check in ("setup", "hold"):
                keys = [key for key in before if key[0] == check]
                worst[(mode, corner, check)] = (min(before[key] for key in keys),
                                                min(after[key] for key in after if key[0] == check))
            for key in sorted(set(before) & set(after)):
                delta = after[key] - before[key]
                if abs(delta) > args.threshold:
                    moved.append((mode, corner, key[0], key[1], before[key], after[key], delta))
            lines.append(f"GATE_COUNT {mode} {corner} endpoints {len(before)} moved_over_threshold "
                         f"{sum(1 for item in moved if item[0] == mode and item[1] == corner)}")

    clocks_before = clock_figures(args.before)
    clocks_after = clock_figures(args.after)
    arrivals_before = sinks(args.before)
    arrivals_after = sinks(args.after)
    if args.no_sinks:
        if arrivals_before or arrivals_after:
            failures.append("sink arrivals reported, but --no-sinks says that no clock net changed")
    elif not arrivals_before or not arrivals_after:
        failures.append("no sink arrival reported")

    def check(name, value, ok):
        lines.append(f"GATE_MARGIN {name} {value} {'holds' if ok else 'FAILS'}")
        if not ok:
            failures.append(f"{name} {value}")

    setup_ss = worst[("func", "SS", "setup")][1]
    hold_ff = worst[("func", "FF", "hold")][1]
    shift_hold = min(worst[("shift", corner, "hold")][1] for corner in CORNERS)
    slew_tt = clocks_after["TT"]["slew"]
    port_offset = max(abs(clocks_after[corner]["port_offset"]) for corner in CORNERS)
    port_outside = sum(clocks_after[corner]["port_outside"] for corner in CORNERS)
    check("func_setup_SS_ps", f"{setup_ss:.2f}", setup_ss >= args.setup_margin)
    check("func_hold_FF_ps", f"{hold_ff:.2f}", hold_ff >= args.hold_margin)
    check("shift_hold_ps", f"{shift_hold:.2f}", shift_hold >= 0.0)
    check("clock_pin_slew_TT_ps", f"{slew_tt:.1f}", slew_tt <= args.slew_limit)
    check("port_register_offset_ps", f"{port_offset:.1f}", port_offset <= args.port_limit and not port_outside)

    changed = [line.split("\t") for line in args.nets.read_text().splitlines() if line.strip()]

    out = []
    out.append("Worst slack by mode, corner and check, in ps (start, hand-off):")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - mode, corner\n     - setup, start\n     - setup, hand-off\n     - hold, start\n     - hold, hand-off")
    for mode in MODES:
        for corner in CORNERS:
            setup = worst[(mode, corner, "setup")]
            hold = worst[(mode, corner, "hold")]
            out.append(f"   * - {mode}, {corner}\n     - {setup[0]:+.2f}\n     - {setup[1]:+.2f}\n"
                       f"     - {hold[0]:+.2f}\n     - {hold[1]:+.2f}")
    out.append("")
    out.append("Clock figures (start, hand-off):")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - corner\n     - clock pin slew, ps\n     - port registers, worst offset from the mean, ps\n"
               "     - mean insertion, ps")
    for corner in ("SS", "TT", "FF"):
        before, after = clocks_before[corner], clocks_after[corner]
        out.append(f"   * - {corner}\n     - {before['slew']:.1f}, {after['slew']:.1f}\n"
                   f"     - {before['port_offset']:.1f}, {after['port_offset']:.1f}\n"
                   f"     - {before['insertion']:.1f}, {after['insertion']:.1f}")
    out.append("")
    out.append(f"Endpoints whose slack moves by more than {args.threshold:g} ps: {len(moved)}.")
    ordered = sorted(moved, key=lambda item: (item[6], item[0], item[1], item[2], item[3]))
    if moved:
        out.append(f"The {min(20, len(moved))} that lose most, of {len(moved)} listed in ``{args.moved.name}``:")
        out.append("")
        out.append(".. list-table::")
        out.append("   :header-rows: 1")
        out.append("")
        out.append("   * - mode, corner, check\n     - endpoint\n     - start, ps\n     - hand-off, ps\n     - change, ps")
        for mode, corner, kind, name, before, after, delta in ordered[:20]:
            out.append(f"   * - {mode}, {corner}, {kind}\n     - ``{name}``\n     - {before:+.2f}\n"
                       f"     - {after:+.2f}\n     - {delta:+.2f}")
    with args.moved.open("w") as table:
        table.write(f"# generated by scripts/metal_eco_gate.py (make metal-eco-gate, make eco-gate): every endpoint whose slack moves "
                    f"by more than {args.threshold:g} ps from the start to the hand-off database, in ps\n")
        table.write("mode\tcorner\tcheck\tendpoint\tstart\thand-off\tchange\n")
        for mode, corner, kind, name, before, after, delta in ordered:
            table.write(f"{mode}\t{corner}\t{kind}\t{name}\t{before:.2f}\t{after:.2f}\t{delta:+.2f}\n")
    if not args.no_sinks:
        out.append("")
        out.append("Clock arrival and slew at every sink of the clock nets that lose a load, in ps:")
        out.append("")
        out.append(".. list-table::")
        out.append("   :header-rows: 1")
        out.append("")
        out.append("   * - mode, corner\n     - net\n     - sink\n     - arrival, start\n     - arrival, hand-off\n"
                   "     - slew, start\n     - slew, hand-off")
        for key in sorted(set(arrivals_before) | set(arrivals_after), key=lambda k: (k[0], k[1], k[2], k[3])):
            mode, corner, net, pin = key
            if mode != "func":
                continue
            before = arrivals_before.get(key)
            after = arrivals_after.get(key)
            text = lambda value, index: "removed" if value is None else f"{value[index]:.1f}"
            out.append(f"   * - {mode}, {corner}\n     - ``{net}``\n     - ``{pin}``\n"
                       f"     - {text(before, 0)}\n     - {text(after, 0)}\n     - {text(before, 1)}\n     - {text(after, 1)}")
    out.append("")
    out.append(f"Nets routed by the stage: {len(changed)}, of which "
               f"{sum(1 for item in changed if 'crosses' not in item[1])} changed:")
    out.append("")
    for name, reason in changed:
        if "crosses" not in reason:
            out.append(f"- ``{name}``: {reason}")
    args.out.write_text("\n".join(out) + "\n")

    for line in lines:
        print(line)
    for item in sorted(moved, key=lambda item: item[6])[:20]:
        print("GATE_MOVED %s %s %s %s %+.2f -> %+.2f (%+.2f)" % item)
    if failures:
        for failure in failures:
            print(f"GATE_FAIL {failure}")
        print("metal-eco-gate: FAIL")
        return 1
    print(f"metal-eco-gate: PASS, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
