import argparse
import csv

import odb

from odb_common import load

NAME = "rc_wires"
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
CUTS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# centreline length per layer and via count per cut layer, from the
# router's wire paths; patches (RECT) carry no length
def wire_figures(wire, dbu):
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            layer = decoder.getLayer().getName()
            if last is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point[:2]
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            cut = "V" + bottom[1:]
            if cut in vias:
                vias[cut] += 1
    return lengths, vias


def main():
    args = parse_args()
    _, block = load(args.db, NAME)
    dbu = block.getDbUnitsPerMicron()
    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["net", "type", "pins", *LAYERS, *CUTS])
        for net in block.getNets():
            if net.isSpecial() or net.getWire() is None:
                continue
            lengths, vias = wire_figures(net.getWire(), dbu)
            kind = "clock" if net.getSigType() == "CLOCK" else "signal"
            pins = len(net.getITerms()) + len(net.getBTerms())
            writer.writerow([net.getName(), kind, pins, *(f"{lengths[layer]:.3f}" for layer in LAYERS),
                             *(vias[cut] for cut in CUTS)])


if __name__ == "__main__":
    main()
