import argparse
import csv
import os
import re
import sys

import numpy as np

NAME = "rc_layers"
LAYERS = [f"M{level}" for level in range(1, 8)]
CUTS = [f"V{level}" for level in range(1, 8)]
# a layer or cut with less routed wire than this keeps the kit's value
MIN_LENGTH_UM = 500.0
MIN_VIAS = 100
# the placement estimator joins every pin by the mean of these cuts
PIN_CUTS = ["V2", "V3", "V4", "V5", "V6"]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="per-net wires of the routed database (rc_wires.py)")
    parser.add_argument("--extracted", required=True, help="extraction of the routed database")
    parser.add_argument("--estimates", required=True, help="folder of the unit estimates (rc_lengths.tcl)")
    parser.add_argument("--platform", required=True, help="the kit's setRC.tcl")
    parser.add_argument("--data", required=True, help="name of the databases, for the first line")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_spef(path):
    """Capacitance (fF, couplings included) and summed resistance (ohm) per net."""
    cap_units = {"PF": 1000.0, "FF": 1.0}
    res_units = {"OHM": 1.0, "KOHM": 1000.0}
    names = {}
    nets = {}
    cap_scale = res_scale = 1.0
    section = None
    net = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                cap_scale = float(fields[1]) * cap_units[fields[2]]
            elif head == "*R_UNIT":
                res_scale = float(fields[1]) * res_units[fields[2]]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                net = [float(fields[2]) * cap_scale, 0.0]
                nets[names.get(fields[1], fields[1]).replace("\\", "")] = net
                section = None
            elif head == "*RES":
                section = "res"
            elif head in ("*CAP", "*CONN", "*END", "*PORTS"):
                section = None
            elif section == "res":
                net[1] += float(fields[3]) * res_scale
            elif section == "map":
                names[head] = fields[1]
    return nets


def read_platform(path):
    layers = {}
    wires = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
            if match:
                layers[match[2]] = (float(match[3]) * 1000, float(match[4] or 0))
            match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                wires[match[1]] = (float(match[2]) * 1000, float(match[3]))
    return layers, wires


def fit(columns, target, weight):
    """Weighted least squares through the origin over the columns with data."""
    used = columns.sum(axis=0) > 0
    values = np.zeros(columns.shape[1])
    values[used] = np.linalg.lstsq(columns[:, used] * weight[:, None], target * weight, rcond=None)[0]
    return values


def spread(estimate, extracted):
    ratio = estimate / extracted
    low, middle, high = np.percentile(ratio, [10, 50, 90])
    return f"total {estimate.sum() / extracted.sum():.2f}, median {middle:.2f}, 10-90% {low:.2f}-{high:.2f}"


def main():
    args = parse_args()
    extracted = read_spef(args.extracted)
    groute = [read_spef(os.path.join(args.estimates, f"unit_groute_{level}.spef")) for level in range(1, 8)]
    steiner = read_spef(os.path.join(args.estimates, "unit_place.spef"))
    platform, platform_wires = read_platform(args.platform)

    rows = []
    with open(args.routed) as file:
        for row in csv.DictReader(file):
            name = row["net"].replace("\\", "")
            if name in extracted and name in steiner and extracted[name][0] > 0:
                rows.append((name, row))
    if not rows:
        sys.exit(f"{NAME}: FAIL, no net is in all inputs")
    names = [name for name, _ in rows]
    clock = np.array([row["type"] == "clock" for _, row in rows])
    routed_length = np.array([[float(row[layer]) for layer in LAYERS] for _, row in rows])
    routed_vias = np.array([[float(row[cut]) for cut in CUTS] for _, row in rows])
    cap = np.array([extracted[name][0] for name in names])
    res = np.array([extracted[name][1] for name in names])
    # unit passes, with lengths in um and 1 kohm a via
    groute_length = np.array([[groute[level][name][0] for level in range(7)] for name in names])
    groute_vias = np.array([[groute[level][name][1] / 1000 for level in range(7)] for name in names])
    steiner_length = np.array([steiner[name][0] for name in names])
    steiner_pins = np.array([steiner[name][1] / 1000 for name in names])
    ones = np.ones(len(names))

    # extraction per um of routed wire and per via
    routed = np.hstack([routed_length, routed_vias])
    layer_cap = fit(routed_length, cap, ones)
    via_res = fit(routed, res, ones)[7:]
    by_kind = {}
    for kind, nets in (("signal", ~clock), ("clock", clock)):
        by_kind[kind] = (fit(routed_length[nets], cap[nets], ones[nets]), fit(routed[nets], res[nets], ones[nets])[:7])

    # global route
    # Resistance is fitted with each net weighted by its capacitance, which
    # is the load that the resistance delays.
    routed_total = routed_length.sum(axis=0)
    groute_total = groute_length.sum(axis=0)
    groute_cap = layer_cap * np.divide(routed_total, groute_total, out=np.zeros(7), where=groute_total > 0)
    groute_via = via_res.copy()
    groute_via[0] *= routed_vias[:, 0].sum() / groute_vias[:, 0].sum()
    groute_res = fit(groute_length, res - groute_vias @ groute_via, cap)

    # placement
    pin_res = np.mean([groute_via[CUTS.index(cut)] for cut in PIN_CUTS])
    place = {}
    for kind, nets in (("signal", ~clock), ("clock", clock)):
        length = steiner_length[nets]
        wire_cap = cap[nets].sum() / length.sum()
        weight = cap[nets] ** 2
        wire = ((res[nets] - steiner_pins[nets] * pin_res) * length * weight).sum() / (length * length * weight).sum()
        place[kind] = (wire, wire_cap)

    fitted_layers = [index for index in range(7) if routed_total[index] >= MIN_LENGTH_UM]
    fitted_cuts = [index for index in range(7) if routed_vias[:, index].sum() >= MIN_VIAS]
    fitted = [*groute_cap[fitted_layers], *groute_res[fitted_layers], *groute_via[fitted_cuts],
              *(wire for pair in place.values() for wire in pair)]
    if min(fitted) <= 0:
        sys.exit(f"{NAME}: FAIL, a fitted value is not positive: {fitted}")

    with open(args.out, "w") as file:
        file.write(f"# generated by scripts/{NAME}.py from the extraction of {args.data}\n")
        file.write("\n# global route, per layer\n")
        file.write("# Capacitance matches the extraction layer by layer on the global route's\n"
                   "# own lengths, and resistance is fitted on them. Against the router, those\n"
                   "# lengths add pin stubs to m2, put less wire on m4 and count two v1 a pin,\n"
                   "# so m2, m4 and v1 differ from the wire's own values.\n")
        for index in fitted_layers:
            file.write(f"set_layer_rc -layer {LAYERS[index]} -resistance {groute_res[index] / 1000:.3e} "
                       f"-capacitance {groute_cap[index]:.3e}\n")
        for index in fitted_cuts:
            file.write(f"set_layer_rc -via {CUTS[index]} -resistance {groute_via[index] / 1000:.3e}\n")
        file.write("\n# placement, steiner length\n")
        for kind in ("signal", "clock"):
            file.write(f"set_wire_rc -{kind} -resistance {place[kind][0] / 1000:.3e} -capacitance {place[kind][1]:.3e}\n")

    # the table for the run record
    print(f"nets {len(names)} (signal {int((~clock).sum())}, clock {int(clock.sum())})")
    print("layer  platform R C | extracted signal R C | extracted clock R C | global route R C | routed um  global route um")
    for index, layer in enumerate(LAYERS):
        kit = platform.get(layer, (0.0, 0.0))
        signal = by_kind["signal"]
        clocks = by_kind["clock"]
        print(f"{layer}  {kit[0]:.1f} {kit[1]:.3f} | {signal[1][index]:.1f} {signal[0][index]:.3f} | "
              f"{clocks[1][index]:.1f} {clocks[0][index]:.3f} | {groute_res[index]:.1f} {groute_cap[index]:.3f} | "
              f"{routed_total[index]:.0f} {groute_total[index]:.0f}")
    for index, cut in enumerate(CUTS):
        print(f"{cut}  {platform.get(cut, (0.0, 0.0))[0]:.1f} | extracted {via_res[index]:.1f} | global route {groute_via[index]:.1f} | "
              f"routed {routed_vias[:, index].sum():.0f} global route {groute_vias[:, index].sum():.0f}")
    # the flow before this file took m5 for clock wires
    kit_place = {"signal": platform_wires["signal"], "clock": platform["M5"]}
    for kind in ("signal", "clock"):
        print(f"placement {kind}: platform {kit_place[kind][0]:.1f} {kit_place[kind][1]:.3f}, "
              f"corrected {place[kind][0]:.1f} {place[kind][1]:.3f}")

    # per-net agreement with extraction, in total and in spread
    kit_cap = np.array([platform.get(layer, (0, 0))[1] for layer in LAYERS])
    kit_res = np.array([platform.get(layer, (0, 0))[0] for layer in LAYERS])
    kit_via = np.array([platform.get(cut, (0, 0))[0] for cut in CUTS])
    kit_pin = np.mean([kit_via[CUTS.index(cut)] for cut in PIN_CUTS])
    for kind, nets in (("signal", ~clock), ("clock", clock)):
        for label, layer_c, layer_r, via_r, wires, pin in (
                ("platform", kit_cap, kit_res, kit_via, kit_place, kit_pin),
                ("corrected", groute_cap, groute_res, groute_via, place, pin_res)):
            print(f"{kind} global route {label}: C {spread(groute_length[nets] @ layer_c, cap[nets])}; "
                  f"R {spread(groute_length[nets] @ layer_r + groute_vias[nets] @ via_r, res[nets])}")
            wire_r, wire_c = wires[kind]
            print(f"{kind} placement {label}: C {spread(steiner_length[nets] * wire_c, cap[nets])}; "
                  f"R {spread(steiner_length[nets] * wire_r + steiner_pins[nets] * pin, res[nets])}")


if __name__ == "__main__":
    main()
