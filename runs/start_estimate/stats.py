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
parser.add_argument("--modulation", type=int, choices=range(5), help="fix the modulation code (drawn otherwise)")
parser.add_argument("--length", type=int, choices=range(16, 33), help="fix the preamble length (drawn otherwise)")
parser.add_argument("--level", type=int, choices=range(4),
                    help="fix the preamble level code v, P = 2v + 1 (else 0, 0, 1, 1, 3 for QPSK to 64-QAM)")
parser.add_argument("--keep-amplitude", action="store_true",
                    help="keep the cases' amplitude whatever the level, so that a strong preamble is driven past the limit")
args = parser.parse_args()

sys.path.insert(0, args.root + "/model")
from channel import burst_symbols, channel_samples  # noqa: E402
from ubr.burst import start_state  # noqa: E402
from ubr.formats import Entry, Profile  # noqa: E402

# transmit amplitude and preamble level code per modulation, as the cases' profiles 0 to 3 and 7 use them
AMPLITUDE = {0: 0.35, 1: 0.15, 2: 0.15, 3: 0.09, 4: 0.072}
LEVEL = {0: 0, 1: 0, 2: 1, 3: 1, 4: 3}
# largest component level of the data symbols
DATA_LEVEL = {0: 1, 1: 3, 2: 3, 3: 5, 4: 7}


def amplitude(modulation, level):
    # a preamble stronger than the cases' gets a smaller amplitude, so that the burst's largest symbol component is no
    # larger than with the cases' level; samples still reach the 10-bit limit (-512, 511) where the pulses add up
    if args.keep_amplitude:
        return AMPLITUDE[modulation]
    usual = max(2 * LEVEL[modulation] + 1, DATA_LEVEL[modulation])
    return AMPLITUDE[modulation] * min(1.0, usual / max(2 * level + 1, DATA_LEVEL[modulation]))


rng = np.random.default_rng(args.seed)
late = 0
worst = 0.0
clipped = 0
for _ in range(args.count):
    arrival = rng.uniform(args.low, args.high)
    modulation = int(rng.integers(0, 5))
    length = int(rng.integers(16, 33))
    # a fixed value is set after the draw, so that the generator's sequence is the same either way
    modulation = modulation if args.modulation is None else args.modulation
    length = length if args.length is None else args.length
    level = LEVEL[modulation] if args.level is None else args.level
    pattern = int(rng.integers(0, 2**62)) | int(rng.integers(0, 4)) << 62
    profile = Profile(modulation, length, level, pattern)
    symbols = burst_symbols(profile, length + 8, rng)
    samples = channel_samples(symbols, 2 * length + 30, amplitude(modulation, level), arrival, phase=rng.uniform(0, 65536))
    clipped += any(value in (-512, 511) for sample in samples for value in sample)
    error = {"exact": 0.0, "edge": float(rng.choice((-0.2, 0.2))), "uniform": rng.uniform(-0.2, 0.2)}[args.stored]
    timing = int(math.floor(((arrival + error) % 1.0) * 4096)) % 4096
    start = start_state(samples[:3 * profile.window_beats()], profile, Entry(timing=timing))
    miss = abs(start.position / 4096 - arrival)
    worst = max(worst, miss)
    late += miss > 0.5

fixed = ", ".join(f"{name} {value}" for name, value in
                  (("modulation", args.modulation), ("length", args.length), ("level code", args.level))
                  if value is not None)
print(f"symbol 0 at {args.low} to {args.high}, stored fraction {args.stored}{', ' + fixed if fixed else ''}: "
      f"{late} of {args.count} start more "
      f"than half a sample off, worst {worst:.3f} sample; {clipped} with a sample at the 10-bit limit")
