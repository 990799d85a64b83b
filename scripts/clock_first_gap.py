"""Compares the FF hold endpoints that each set of parasitics puts under the
hold margin with those of the extraction, and prints worst setup and hold.

Reads the endpoint files of scripts/clock_first_timing.tcl. An endpoint is
found if both put it under the margin, missed if only the extraction does, and
invented if only the other set does; 'by 5 ps' counts those whose two slacks
differ by more than 5 ps (an endpoint absent from a file counts at 50 ps, the
files' limit).
"""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as f:
        for line in f:
            parts = line.split()
            if len(parts) != 4:
                sys.exit(f'{path}: unparsed line {line!r}')
            corner, check, endpoint, slack = parts
            slacks[(corner, check, endpoint)] = float(slack)
    if not any(k[:2] == ('fast', 'hold') for k in slacks):
        sys.exit(f'{path}: no fast hold endpoint')
    return slacks


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--extracted', required=True)
    ap.add_argument('--margin', type=float, required=True)
    ap.add_argument('sets', nargs='+', help='name=endpoint file')
    args = ap.parse_args()
    ext = read(args.extracted)

    def hold(s):
        return {k[2]: v for k, v in s.items() if k[:2] == ('fast', 'hold')}

    def setup(s):
        v = [x for k, x in s.items() if k[:2] == ('slow', 'setup')]
        return min(v) if v else 50.0, sum(x for x in v if x < 0)

    e = hold(ext)
    under_e = {k for k, v in e.items() if v < args.margin}
    print(f'{"parasitics":28s} {"SS WNS":>7s} {"SS TNS":>8s} {"FF hold":>8s} {"<margin":>8s} '
          f'{"found":>6s} {"missed":>7s} {"by 5 ps":>8s} {"invented":>9s} {"by 5 ps":>8s}')
    rows = [('extracted', ext)] + [(s.split('=', 1)[0], read(s.split('=', 1)[1])) for s in args.sets]
    for name, data in rows:
        h = hold(data)
        under = {k for k, v in h.items() if v < args.margin}
        missed = under_e - under
        invented = under - under_e
        far_missed = sum(1 for k in missed if h.get(k, 50.0) - e[k] > 5)
        far_invented = sum(1 for k in invented if e.get(k, 50.0) - h[k] > 5)
        wns, tns = setup(data)
        print(f'{name:28s} {wns:7.1f} {tns:8.1f} {min(h.values()):8.1f} {len(under):8d} '
              f'{len(under & under_e):6d} {len(missed):7d} {far_missed:8d} {len(invented):9d} {far_invented:8d}')


if __name__ == '__main__':
    main()
