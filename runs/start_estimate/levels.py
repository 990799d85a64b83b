import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

MODULATIONS = {0: "QPSK", 1: "8-QAM", 2: "16-QAM", 3: "32-QAM", 4: "64-QAM"}
LENGTHS = (16, 20, 24, 28, 32)
STORED = ("exact", "uniform")
LINE = re.compile(r": (\d+) of (\d+) start more than half a sample off, worst ([0-9.]+) sample; "
                  r"(\d+) with a sample at the 10-bit limit$")

parser = argparse.ArgumentParser(description="start figures by modulation, preamble level and length")
parser.add_argument("root", help="a checkout whose model is judged")
parser.add_argument("count", type=int, help="bursts a row")
parser.add_argument("seed", type=int)
parser.add_argument("--jobs", type=int, default=6)
parser.add_argument("--keep-amplitude", action="store_true",
                    help="keep the cases' amplitude at every level, so that strong preambles reach the sample limit")
args = parser.parse_args()

stats = pathlib.Path(__file__).with_name("stats.py")


def row(key):
    stored, modulation, level, length = key
    command = [sys.executable, str(stats), args.root, "0", "8", stored, str(args.count), str(args.seed),
               "--modulation", str(modulation), "--level", str(level), "--length", str(length)]
    if args.keep_amplitude:
        command.append("--keep-amplitude")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"row {key} failed: {result.stderr.strip()}")
    match = LINE.search(result.stdout.strip())
    if not match or int(match.group(2)) != args.count:
        raise SystemExit(f"row {key}: unread output {result.stdout.strip()!r}")
    return int(match.group(1)), float(match.group(3)), int(match.group(4))


keys = [(s, m, v, n) for s in STORED for m in MODULATIONS for v in range(4) for n in LENGTHS]
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    results = dict(zip(keys, pool.map(row, keys)))

print("Written by runs/start_estimate/levels.py " + " ".join(sys.argv[1:]) + ", which runs stats.py for each row")
print(f"{args.count} clean bursts a row, seed {args.seed}, symbol 0 uniform over samples 0 to 8"
      + (", the cases' amplitude at every level" if args.keep_amplitude else ""))
print("each cell: starts more than half a sample off (worst miss in samples); * where a burst reached the limit")
for stored in STORED:
    print()
    print(f"stored fraction {'exact' if stored == 'exact' else 'up to 0.2 sample off'}")
    print(f"{'modulation':<10} {'P':>2}  " + "  ".join(f"{'Lp ' + str(n):>12}" for n in LENGTHS))
    for modulation, name in MODULATIONS.items():
        for level in range(4):
            cells = []
            for length in LENGTHS:
                late, worst, clipped = results[(stored, modulation, level, length)]
                cells.append(f"{late:>4} ({worst:5.3f}){'*' if clipped else ' '}")
            print(f"{name:<10} {2 * level + 1:>2}  " + "  ".join(f"{cell:>12}" for cell in cells))
