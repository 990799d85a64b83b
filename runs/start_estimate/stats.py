import argparse
import math
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("root", help="a checkout whose model is judged")
parser.add_argument("low", type=float, help="earliest symbol 0, in samples")
parser.add_argument("high", type=float, help="latest symbol 0, in samples")
parser.add_argument("stored", choices=("exact", "uniform", "edge"),
                    help="stored fraction exact, up to 0.2 sample off, or exactly 0.2 sample off")
parser.add_argument("count", type=int)
parser.add_argument("seed", type=int)
args = parser.parse_args()

sys.path.insert(0, args.root + "/model")
from channel import burst_symbols, channel_samples  # noqa: E402
from ubr.burst import start_state  # noqa: E402
from ubr.formats import Entry, Profile  # noqa: E402

# transmit amplitude and preamble level code per modulation, as the cases use them
AMPLITUDE = {0: 0.35, 1: 0.15, 2: 0.15, 3: 0.09, 4: 0.072}
LEVEL = {0: 0, 1: 0, 2: 1, 3: 1, 4: 3}

rng = np.random.default_rng(args.seed)
late = 0
worst = 0.0
for _ in range(args.count):
    arrival = rng.uniform(args.low, args.high)
    modulation = int(rng.integers(0, 5))
    length = int(rng.integers(16, 33))
    pattern = int(rng.integers(0, 2**62)) | int(rng.integers(0, 4)) << 62
    profile = Profile(modulation, length, LEVEL[modulation], pattern)
    symbols = burst_symbols(profile, length + 8, rng)
    samples = channel_samples(symbols, 2 * length + 30, AMPLITUDE[modulation], arrival, phase=rng.uniform(0, 65536))
    error = {"exact": 0.0, "edge": float(rng.choice((-0.2, 0.2))), "uniform": rng.uniform(-0.2, 0.2)}[args.stored]
    timing = int(math.floor(((arrival + error) % 1.0) * 4096)) % 4096
    start = start_state(samples[:3 * profile.window_beats()], profile, Entry(timing=timing))
    miss = abs(start.position / 4096 - arrival)
    worst = max(worst, miss)
    late += miss > 0.5

print(f"symbol 0 at {args.low} to {args.high}, stored fraction {args.stored}: {late} of {args.count} start more "
      f"than half a sample off, worst {worst:.3f} sample")
