#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

NAME = "check-margins"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def fail(message):
    sys.exit(f"{NAME}: FAIL, {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def worst_slacks(path):
    worst = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("setup", "hold"):
            fail(f"unparsed line in {path}: {line}")
        worst[fields[0]] = min(worst.get(fields[0], float("inf")), float(fields[2]))
    for check in ("setup", "hold"):
        if check not in worst:
            fail(f"no {check} endpoint in {path}")
    return worst


def clock_figures(path, corner):
    text = read(path)
    slew = re.search(rf"^CLOCK {corner} clock_pin_slew_max_ps (\S+) at (\S+)", text, re.M)
    ports = re.search(rf"^CLOCK {corner} port_registers (\d+) worst_offset_ps (\S+) outside_limit (\d+)", text, re.M)
    if not (slew and ports):
        fail(f"clock pin slew or port register figures missing from {path}")
    return float(slew.group(1)), slew.group(2), abs(float(ports.group(2))), int(ports.group(3))


# every numeric value of a key anywhere in the report
def report_values(node, key, found):
    if isinstance(node, dict):
        for name, value in node.items():
            if name == key and isinstance(value, (int, float)) and not isinstance(value, bool):
                found.add(float(value))
            else:
                report_values(value, key, found)
    elif isinstance(node, list):
        for value in node:
            report_values(value, key, found)
    return found


def report_figure(report, path, key):
    values = report_values(report, key, set())
    if len(values) != 1:
        fail(f"{path} gives {len(values)} values of {key}")
    return values.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", type=Path, required=True, help="MODE_CORNER.end slacks of the hand-off database")
    parser.add_argument("--clock-logs", required=True, help="clock report logs, CORNER.log appended")
    parser.add_argument("--hold-log", type=Path, required=True, help="hold-classes log of the hand-off database")
    parser.add_argument("--slvt-log", type=Path, required=True, help="check_slvt log of the hand-off database")
    parser.add_argument("--report", type=Path, required=True, help="report.json of the sign-off run")
    parser.add_argument("--database", required=True, help="the hand-off database that the report must name")
    parser.add_argument("--start", help="a frozen check's start database, which the report may name besides")
    parser.add_argument("--setup-margin", type=float, default=5.0)
    parser.add_argument("--hold-margin", type=float, default=5.0)
    parser.add_argument("--slew-limit", type=float, default=60.0)
    parser.add_argument("--port-limit", type=float, default=48.8)
    parser.add_argument("--hold-buffers", type=int, default=1668)
    parser.add_argument("--power-outside-macros", type=float, default=38.86)
    parser.add_argument("--slvt-cells", type=int, default=2852)
    args = parser.parse_args()

    worst = {(mode, corner): worst_slacks(args.timing / f"{mode}_{corner}.end") for mode in MODES for corner in CORNERS}
    slew, slew_pin, _, _ = clock_figures(Path(f"{args.clock_logs}TT.log"), "TT")
    port_offset = 0.0
    port_outside = 0
    for corner in CORNERS:
        _, _, offset, outside = clock_figures(Path(f"{args.clock_logs}{corner}.log"), corner)
        port_offset = max(port_offset, offset)
        port_outside += outside

    hold = re.search(r"^HOLD \S+ all .* total=(\d+)$", read(args.hold_log), re.M)
    if not hold:
        fail(f"no hold buffer total in {args.hold_log}")
    slvt = re.search(r"cells, LVT \d+, SLVT (\d+)", read(args.slvt_log))
    if not slvt:
        fail(f"no SLVT count in {args.slvt_log}")

    text = read(args.report)
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{args.report} is not JSON: {error}")
    databases = set(re.findall(r'[\w./-]+\.odb', text))
    if not databases:
        fail(f"{args.report} names no database")
    allowed = {Path(args.database).resolve()} | ({Path(args.start).resolve()} if args.start else set())
    if Path(args.database).resolve() not in {Path(name).resolve() for name in databases} \
            or any(Path(name).resolve() not in allowed for name in databases):
        fail(f"{args.report} judged {sorted(databases)}, not {args.database}"
             + (f" with the start {args.start}" if args.start else ""))
    outside = report_figure(report, args.report, "power_mw") - report_figure(report, args.report, "macro_power_mw")

    rows = [
        ("func_setup_SS_ps", worst[("func", "SS")]["setup"], f">= {args.setup_margin:+.1f}",
         worst[("func", "SS")]["setup"] >= args.setup_margin),
        ("func_hold_FF_ps", worst[("func", "FF")]["hold"], f">= {args.hold_margin:+.1f}",
         worst[("func", "FF")]["hold"] >= args.hold_margin),
        ("shift_hold_SS_ps", worst[("shift", "SS")]["hold"], ">= 0", worst[("shift", "SS")]["hold"] >= 0.0),
        ("shift_hold_FF_ps", worst[("shift", "FF")]["hold"], ">= 0", worst[("shift", "FF")]["hold"] >= 0.0),
        ("clock_pin_slew_TT_ps", slew, f"<= {args.slew_limit:.1f}", slew <= args.slew_limit),
        ("port_register_offset_ps", port_offset, f"<= {args.port_limit:.1f}",
         port_offset <= args.port_limit and port_outside == 0),
        ("hold_buffers", int(hold.group(1)), f"<= {args.hold_buffers}", int(hold.group(1)) <= args.hold_buffers),
        ("power_outside_macros_mw", outside, f"<= {args.power_outside_macros:.2f}",
         outside <= args.power_outside_macros),
        ("slvt_cells", int(slvt.group(1)), f"<= {args.slvt_cells}", int(slvt.group(1)) <= args.slvt_cells),
    ]
    print(f"MARGIN database {args.database}, report {args.report}, clock pin slew worst at {slew_pin}")
    for mode in MODES:
        for corner in CORNERS:
            print(f"MARGIN {mode} {corner} setup_worst_ps {worst[(mode, corner)]['setup']:.3f} "
                  f"hold_worst_ps {worst[(mode, corner)]['hold']:.3f}")
    failed = []
    for name, value, bound, ok in rows:
        shown = f"{value:.3f}" if isinstance(value, float) else str(value)
        print(f"MARGIN {name} {shown} {bound} {'holds' if ok else 'FAILS'}")
        if not ok:
            failed.append(f"{name} {shown}")
    if failed:
        fail("; ".join(failed))
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
