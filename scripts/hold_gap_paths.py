"""Splits the FF hold slack difference between the global route estimate and
the extraction, on the same startpoint and endpoint pairs, into the launch
clock, the data path and the capture side (the required time: capture clock,
hold time and reconvergence credit).

Reads two files of scripts/hold_gap_paths.tcl (extraction and estimate), each
with its .clk file of clock arrivals. Differences are estimate minus
extraction, in ps. The launch clock is the arrival at the startpoint register's
clock pin; pairs that start at a port have none and count in the slack and
required columns only.
"""
import argparse
import statistics
import sys


def paths(path):
    rows = {}
    for line in open(path):
        parts = line.split()
        if len(parts) != 6:
            sys.exit(f'{path}: unparsed line {line!r}')
        rows[(parts[0], parts[1])] = [float(x) for x in parts[2:]]
    if not rows:
        sys.exit(f'{path}: no path')
    return rows


def clocks(path):
    out = {}
    for line in open(path):
        parts = line.split()
        if len(parts) != 2:
            sys.exit(f'{path}: unparsed line {line!r}')
        out[parts[0]] = float(parts[1])
    return out


def clock_pin(arrivals, pin):
    if '/' not in pin:
        return None
    inst = pin.rsplit('/', 1)[0]
    for name in ('CLK', 'clk'):
        if f'{inst}/{name}' in arrivals:
            return arrivals[f'{inst}/{name}']
    return None


def kind(start, end):
    if '.u_sram/' in end:
        return 'SRAM input'
    if '/' not in start:
        return 'from a port'
    if end.endswith('/SI'):
        return 'scan input'
    return 'logic'


def line(name, values):
    if not values:
        return f'{name:34s} {0:5d}'
    return (f'{name:34s} {len(values):5d} {statistics.mean(values):+7.2f} '
            f'{statistics.pstdev(values):6.2f} {min(values):+7.1f} {max(values):+7.1f}')


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--extracted', required=True)
    ap.add_argument('--estimate', required=True)
    args = ap.parse_args()
    ext, est = paths(args.extracted), paths(args.estimate)
    if set(ext) != set(est):
        sys.exit(f'the files hold different pairs ({len(set(ext) ^ set(est))} apart)')
    ext_clk, est_clk = clocks(args.extracted + '.clk'), clocks(args.estimate + '.clk')
    groups = {}
    for key, (_, arr_x, req_x, slack_x) in ext.items():
        _, arr_g, req_g, slack_g = est[key]
        launch = None
        lx, lg = clock_pin(ext_clk, key[0]), clock_pin(est_clk, key[0])
        if lx is not None and lg is not None:
            launch = lg - lx
        row = {'slack': slack_g - slack_x, 'required': req_g - req_x, 'launch': launch,
               'data': (arr_g - arr_x) - launch if launch is not None else None}
        for g in ('all pairs', kind(*key)):
            groups.setdefault(g, []).append(row)
    print(f'{"":34s} {"pairs":>5s} {"mean":>7s} {"sd":>6s} {"min":>7s} {"max":>7s}')
    for g, rows in groups.items():
        print(f'{g} ({len(rows)} pairs)')
        for col, name in (('slack', 'slack'), ('launch', 'launch clock'), ('data', 'data path'),
                          ('required', 'required (capture side)')):
            print(line('  ' + name, [r[col] for r in rows if r[col] is not None]))


if __name__ == '__main__':
    main()
