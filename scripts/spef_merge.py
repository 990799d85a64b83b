"""Generator: writes a SPEF file that holds one SPEF's nets except a listed set,
whose D_NET sections come from a second SPEF, with its name map resolved and
its units converted to the first file's.

Used by scripts/clock_first_gap.sh to put extracted clock nets into the global
route estimate. Fails if a listed net is missing from either file.
"""
import argparse
import re
import sys

UNITS = {'PF': 1e-12, 'FF': 1e-15, 'OHM': 1.0, 'KOHM': 1e3}


def units(path):
    found = {}
    with open(path) as f:
        for line in f:
            if line.startswith(('*C_UNIT', '*R_UNIT')):
                key, scale, unit = line.split()
                found[key] = float(scale) * UNITS[unit.upper()]
            if line.startswith('*D_NET'):
                break
    if set(found) != {'*C_UNIT', '*R_UNIT'}:
        sys.exit(f'{path}: no *C_UNIT or *R_UNIT before the first *D_NET')
    return found


def plain(name):
    return name.replace('\\', '')


def sections(path, wanted):
    """D_NET sections of the wanted nets, with *N references resolved."""
    names = {}
    blocks = {}
    current = None
    in_map = False
    ref = re.compile(r'\*(\d+)(?=[:\s])')
    with open(path) as f:
        for line in f:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                m = re.match(r'^\*(\d+) (\S+)\s*$', line)
                if m:
                    names[m.group(1)] = m.group(2)
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                net = line.split()[1]
                if net.startswith('*'):
                    net = names[net[1:]]
                current = [] if plain(net) in wanted else None
                if current is not None:
                    blocks[plain(net)] = current
            if current is not None:
                current.append(ref.sub(lambda m: names.get(m.group(1), m.group(0)), line))
                if line.startswith('*END'):
                    current = None
    return blocks


def convert(lines, cap, res):
    out = []
    section = None
    for line in lines:
        if line.startswith('*D_NET'):
            parts = line.split()
            line = f'*D_NET {parts[1]} {float(parts[2]) * cap:.6g}\n'
        elif line.startswith(('*CONN', '*CAP', '*RES', '*END')):
            section = line.split()[0]
        elif section in ('*CAP', '*RES') and line.strip():
            parts = line.split()
            parts[-1] = f'{float(parts[-1]) * (cap if section == "*CAP" else res):.6g}'
            line = ' '.join(parts) + '\n'
        out.append(line)
    return out


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--base', required=True, help='SPEF whose other nets are kept')
    ap.add_argument('--replace', required=True, help='SPEF the listed nets come from')
    ap.add_argument('--nets', required=True, help='file with one net name a line')
    ap.add_argument('--out', required=True)
    args = ap.parse_args()
    wanted = {plain(l.strip()) for l in open(args.nets) if l.strip()}
    base_units = units(args.base)
    new_units = units(args.replace)
    cap = new_units['*C_UNIT'] / base_units['*C_UNIT']
    res = new_units['*R_UNIT'] / base_units['*R_UNIT']
    blocks = sections(args.replace, wanted)
    if set(blocks) != wanted:
        sys.exit(f'{len(wanted - set(blocks))} listed nets are not in {args.replace}')
    dropped = set()
    skip = False
    with open(args.base) as f, open(args.out, 'w') as out:
        for line in f:
            if line.startswith('*D_NET'):
                net = plain(line.split()[1])
                skip = net in wanted
                if skip:
                    dropped.add(net)
            if not skip:
                out.write(line)
            if line.startswith('*END'):
                skip = False
        for net in sorted(blocks):
            out.write('\n')
            out.writelines(convert(blocks[net], cap, res))
    if dropped != wanted:
        sys.exit(f'{len(wanted - dropped)} listed nets are not in {args.base}')
    print(f'SPEF_MERGE {len(wanted)} nets from {args.replace}, capacitance x{cap:g}, resistance x{res:g}')


if __name__ == '__main__':
    main()
