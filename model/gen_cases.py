#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from channel import burst_symbols, channel_samples  # noqa: E402
from ubr import formats as fmt  # noqa: E402
from ubr.burst import (DEFAULT_EQ_TAPS, ONE_SAMPLE, correlate, fractional_step_back, peak_index,  # noqa: E402
                       start_state, track)
from ubr.formats import Descriptor, Entry, Gains, Profile  # noqa: E402
from ubr.stream import UbrModel  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"
NOISE = 0.003
NO_RESET = 0xFFFFFFFF
GROUPS_ENDING_TOGETHER = 5
RESET_SHORT_BURSTS = (120, 113, 109)


# profiles: modulation, preamble, loop gains and transmit amplitude per level

@dataclass(frozen=True)
class ProfileSpec:
    profile: Profile
    gains: Gains
    amplitude: float


def pattern(seed):
    return int(np.random.default_rng(seed).integers(0, 1 << 63)) << 1 | seed & 1


PROFILES = {
    0: ProfileSpec(Profile(fmt.MOD_QPSK, 16, 0, pattern(100)), Gains(2, 4, 5, 14, 4), 0.35),
    1: ProfileSpec(Profile(fmt.MOD_8QAM, 16, 0, pattern(101)), Gains(3, 6, 5, 14, 4), 0.15),
    2: ProfileSpec(Profile(fmt.MOD_16QAM, 24, 1, pattern(102)), Gains(3, 5, 6, 14, 4), 0.15),
    3: ProfileSpec(Profile(fmt.MOD_32QAM, 24, 1, pattern(103)), Gains(4, 6, 7, 14, 4), 0.09),
    4: ProfileSpec(Profile(fmt.MOD_64QAM, 32, 2, pattern(104)), Gains(7, 10, 8, 14, 4), 0.072),
    5: ProfileSpec(Profile(fmt.MOD_QPSK, 8, 0, pattern(105)), Gains(2, 4, 5, 14, 4), 0.35),
    6: ProfileSpec(Profile(7, 16, 0, pattern(106)), Gains(2, 4, 5, 14, 4), 0.35),
    7: ProfileSpec(Profile(fmt.MOD_64QAM, 20, 3, pattern(107)), Gains(6, 9, 9, 13, 5), 0.072),
    8: ProfileSpec(Profile(fmt.MOD_16QAM, 12, 0, pattern(108)), Gains(3, 5, 6, 10, 4), 0.15),
    9: ProfileSpec(Profile(fmt.MOD_8QAM, 28, 1, pattern(109)), Gains(3, 6, 5, 9, 3), 0.15),
    10: ProfileSpec(Profile(fmt.MOD_QPSK, 32, 0, pattern(110)), Gains(3, 5, 4, 8, 5), 0.35),
    11: ProfileSpec(Profile(fmt.MOD_32QAM, 6, 2, pattern(111)), Gains(4, 6, 7, 12, 4), 0.09),
    12: ProfileSpec(Profile(5, 10, 0, pattern(112)), Gains(2, 4, 5, 9, 4), 0.35),
    13: ProfileSpec(Profile(fmt.MOD_16QAM, 32, 1, pattern(113)), Gains(3, 6, 6, 11, 5), 0.15),
    14: ProfileSpec(Profile(fmt.MOD_QPSK, 5, 0, pattern(114)), Gains(2, 5, 5, 13, 4), 0.35),
    15: ProfileSpec(Profile(6, 16, 0, pattern(115)), Gains(1, 3, 4, 7, 6), 0.35),
}


# preambles of 29 to 32 symbols, written to profiles 12 to 15 by the errors case alone
LONG_PREAMBLES = {
    12: ProfileSpec(Profile(fmt.MOD_QPSK, 29, 0, pattern(120)), Gains(3, 5, 4, 8, 5), 0.35),
    13: ProfileSpec(Profile(fmt.MOD_16QAM, 30, 1, pattern(121)), Gains(3, 6, 6, 11, 5), 0.15),
    14: ProfileSpec(Profile(fmt.MOD_8QAM, 31, 1, pattern(122)), Gains(3, 6, 5, 9, 3), 0.15),
    15: ProfileSpec(Profile(fmt.MOD_QPSK, 32, 0, pattern(123)), Gains(2, 4, 5, 14, 4), 0.35),
}


# modems: echo path, level and stored offsets

@dataclass
class Modem:
    entry: int
    profile: int
    echo: complex = 0j
    pre_echo: complex = 0j
    level: float = 1.0
    timing: int = 0
    freq: int = 0
    gain_error: float = 1.0
    taps: tuple = ()
    gain: int = 0
    custom_spec: object = None

    def __post_init__(self):
        self.taps = equalizer_taps(self.echo, self.pre_echo)
        cursor = cursor_gain(self.taps, self.echo, self.pre_echo)
        amplitude = (self.custom_spec or PROFILES[self.profile]).amplitude * self.level
        self.gain = min(255, max(1, round(16 * self.gain_error / (amplitude * cursor))))

    def entry_value(self, timing=None, freq=None, gain=None):
        return Entry(self.taps, self.timing if timing is None else timing, self.freq if freq is None else freq,
                     self.gain if gain is None else gain)


def equalizer_taps(echo, pre_echo):
    # least-squares inverse of the echo channel at tap offsets +1 .. -4 samples
    channel = {-1: pre_echo, 0: 1.0, 1: echo}
    lags = range(-9, 6)
    matrix = np.zeros((len(lags), fmt.MAX_TAPS), dtype=complex)
    for row, lag in enumerate(lags):
        for k in range(fmt.MAX_TAPS):
            matrix[row, k] = channel.get(1 - k - lag, 0.0)
    target = np.array([1.0 if lag == 0 else 0.0 for lag in lags])
    weights = np.linalg.lstsq(matrix, target, rcond=None)[0]
    weights = weights / max(abs(weights[1].real), 1e-9) * 511 / 512
    return tuple((int(max(-512, min(511, math.floor(512 * w.real + 0.5)))),
                  int(max(-512, min(511, math.floor(512 * w.imag + 0.5))))) for w in weights)


def cursor_gain(taps, echo, pre_echo):
    channel = {-1: pre_echo, 0: 1.0, 1: echo}
    total = sum(complex(*taps[k]) / 512 * channel.get(1 - k, 0.0) for k in range(fmt.MAX_TAPS))
    return abs(total)


# bursts: channel samples and the transmitted symbols

@dataclass
class BurstPlan:
    tag: int
    modem: Modem
    count: int
    timing: float
    freq: float = 0.0
    phase: float = 0.0
    noise: float = NOISE
    level: float = 1.0
    extra: int = 6
    sample_count: int = 0
    seed: int = 0
    profile: int = -1
    note: str = ""
    edge: bool = False
    shape: object = None
    custom_spec: object = None
    symbols: list = field(default_factory=list)
    beats: list = field(default_factory=list)

    def __post_init__(self):
        if self.profile < 0:
            self.profile = self.modem.profile
        if self.custom_spec is None and self.profile == self.modem.profile:
            self.custom_spec = self.modem.custom_spec
        spec = self.spec
        rng = np.random.default_rng(self.seed or (self.tag * 7919 + self.modem.entry * 31 + self.count))
        self.symbols = burst_symbols(spec.profile, self.count, rng)
        samples = self.sample_count or int(math.ceil(self.timing + 2 * self.count + self.extra))
        samples = 3 * -(-samples // 3)
        amplitude = spec.amplitude * self.modem.level * self.level
        echoes = [(1.0, self.modem.echo), (-1.0, self.modem.pre_echo)]
        values = channel_samples(self.symbols, samples, amplitude, self.timing, self.freq, self.phase,
                                 [path for path in echoes if path[1]], self.noise, rng)
        if self.shape:
            values = self.shape(self, values)
        self.beats = [fmt.sample_word(values[3 * b:3 * b + 3]) for b in range(samples // 3)]

    @property
    def spec(self):
        return self.custom_spec or PROFILES[self.profile]

    def window_beats(self):
        return self.spec.profile.window_beats()


# west stream

class Stream:
    def __init__(self):
        self.words = []
        self.notes = []

    def __len__(self):
        return len(self.words)

    def profile(self, index, profile=None):
        profile = profile or PROFILES[index].profile
        self.words.append(fmt.config_header(fmt.TARGET_PROFILE, index))
        self.words += [fmt.config_data(beat) for beat in profile.to_beats()]

    def gains(self, index, gains=None):
        gains = gains or PROFILES[index].gains
        self.words.append(fmt.config_header(fmt.TARGET_GAINS, index))
        self.words += [fmt.config_data(beat) for beat in gains.to_beats()]

    def entry(self, index, value):
        self.words.append(fmt.config_header(fmt.TARGET_ENTRY, index))
        self.words += [fmt.config_data(beat) for beat in value.to_beats()]

    def configure(self, profiles, modems):
        for index in profiles:
            self.profile(index)
            self.gains(index)
        for modem in modems:
            self.entry(modem.entry, modem.entry_value())

    def descriptor(self, tag, entry, profile, length, first, last, count):
        self.words.append(Descriptor(tag, entry, profile, length, first, last, count).to_word())

    def raw(self, words):
        self.words += list(words)

    def reserved(self, count, kind=0xF):
        self.words += [kind << 60 | (0x5A5A5A5A5A5A5A5 + k) & fmt.MASK60 for k in range(count)]


class Cursor:
    def __init__(self, plan):
        self.plan = plan
        self.next = 0

    @property
    def remaining(self):
        return len(self.plan.beats) - self.next

    @property
    def started(self):
        return self.next > 0

    def emit(self, stream, length, declared=None, last=None):
        plan = self.plan
        first = not self.started
        if first:
            length = max(length, plan.window_beats())
        length = min(length, self.remaining, 128)
        if last is None:
            last = length == self.remaining
        declared = declared if declared is not None else length
        if first:
            declared = max(declared, plan.window_beats())
        stream.descriptor(plan.tag, plan.modem.entry, plan.profile, declared, first, last, plan.count)
        stream.raw(plan.beats[self.next:self.next + length])
        self.next += length
        return last


def round_robin(stream, plans, lengths=(16,), max_open=8, first_extra=2, cut_every=0, gap=None, hooks=None):
    # one segment per open burst per round; a burst opens once its entry and tag are free
    pending = list(plans)
    active = []
    turn = 0
    rounds = 0
    hooks = hooks or {}
    while pending or active:
        while pending and len(active) < max_open:
            plan = pending[0]
            if any(cursor.plan.modem.entry == plan.modem.entry or cursor.plan.tag == plan.tag for cursor in active):
                break
            pending.pop(0)
            active.append(Cursor(plan))
        for cursor in list(active):
            length = lengths[turn % len(lengths)]
            if not cursor.started:
                length = cursor.plan.window_beats() + first_extra
            turn += 1
            # a declared length past the beats sent is cut by the next packet start
            declared = None
            if cut_every and turn % cut_every == 0 and cursor.started and (pending or len(active) > 1):
                declared = min(128, min(length, cursor.remaining) + 3)
            if cursor.emit(stream, length, declared):
                active.remove(cursor)
        rounds += 1
        if rounds in hooks:
            hooks[rounds](stream)
        if gap:
            stream.reserved(gap(rounds))


# running a case through the model

@dataclass
class Case:
    name: str
    summary: str
    stream: Stream
    plans: list
    reset_point: int = NO_RESET
    notes: list = field(default_factory=list)
    model: object = None

    def run(self, eq_taps=DEFAULT_EQ_TAPS):
        model = UbrModel(eq_taps)
        words = self.stream.words
        if self.reset_point != NO_RESET:
            model.run(words[:self.reset_point])
            model.reset(keep_configuration=False)
            words = words[self.reset_point:]
        model.run(words)
        if model.unfinished():
            raise RuntimeError(f"{self.name}: bursts open at the end of the stream")
        if model.order_hazards():
            raise RuntimeError(f"{self.name}: report order depends on timing: {model.order_hazards()}")
        self.model = model
        return model

    @staticmethod
    def profile_index(burst):
        for index, spec in PROFILES.items():
            if spec.profile == burst.profile:
                return index
        return -1

    def symbol_errors(self):
        rows = []
        used = set()
        for burst in self.model.bursts:
            for index, plan in enumerate(self.plans):
                if index in used or plan.tag != burst.tag or plan.modem.entry != burst.entry \
                        or plan.count != burst.count:
                    continue
                used.add(index)
                pre_len = burst.profile.pre_len
                errors = sum(1 for n in range(pre_len, burst.count)
                             if burst.result.decisions[n] != plan.symbols[n])
                rows.append((burst, plan, errors))
                break
        return rows

    def write(self, root=CASES, eq_taps=DEFAULT_EQ_TAPS):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        symbols = self.model.symbol_words()
        reports = self.model.report_words()
        (folder / "west.hex").write_text("".join(f"{word:016x}\n" for word in self.stream.words))
        (folder / "sym.hex").write_text("".join(f"{word:04x}\n" for word in symbols))
        (folder / "rpt.hex").write_text("".join(f"{word:016x}\n" for word in reports))
        meta = [len(self.stream.words), len(symbols), len(reports), self.reset_point]
        (folder / "meta.hex").write_text("".join(f"{word:08x}\n" for word in meta))
        (folder / "README.txt").write_text(self.readme(eq_taps))

    def readme(self, eq_taps):
        model = self.model
        lines = ["generated by model/gen_cases.py, do not edit", "", f"{self.name}: {self.summary}", ""]
        lines += self.notes
        if self.notes:
            lines.append("")
        reset = "none" if self.reset_point == NO_RESET else f"after beat {self.reset_point}"
        lines.append(f"beats {len(self.stream.words)}, expected symbols {len(model.symbol_words())}, "
                     f"expected reports {len(model.report_words())}, reset point {reset}, EQ_TAPS {eq_taps}")
        lines.append("")
        lines.append("tag  entry profile modulation   N  peak  t_new  f_new g_new  data symbol errors  note")
        errors = {id(burst): (plan, count) for burst, plan, count in self.symbol_errors()}
        for burst in model.bursts:
            result = burst.result
            plan, count = errors.get(id(burst), (None, None))
            name = fmt.MOD_NAMES[burst.profile.effective_modulation]
            profile = plan.profile if plan else self.profile_index(burst)
            lines.append(f"{burst.tag:3d} {burst.entry:6d} {profile:7d} {name:10s} {burst.count:4d}"
                         f" {result.start.peak:5d} {result.t_new:6d} {result.f_new:6d} {result.g_new:5d}"
                         f" {'-' if count is None else count:>19}  {plan.note if plan else ''}")
        errors_seen = [(word >> 60, (word >> 52) & 0xFF, (word >> 41) & 0x7FF)
                       for word in model.report_words() if word >> 60]
        if errors_seen:
            lines.append("")
            lines.append("error reports (code, tag, entry): "
                         + ", ".join(f"({code}, {tag}, {entry})" for code, tag, entry in errors_seen))
        return "\n".join(lines) + "\n"


# cases

def modem_set(first_entry, profiles, seed, spacing=37, specs=None):
    rng = np.random.default_rng(seed)
    modems = []
    for index, profile in enumerate(profiles):
        echo = complex(rng.uniform(-0.08, 0.08), rng.uniform(-0.05, 0.05))
        pre_echo = complex(rng.uniform(-0.04, 0.04), rng.uniform(-0.03, 0.03))
        modems.append(Modem(entry=(first_entry + spacing * index) % 2048, profile=profile, echo=echo,
                            pre_echo=pre_echo, level=float(rng.uniform(0.92, 1.08)),
                            timing=int(rng.integers(0, ONE_SAMPLE)), freq=int(rng.integers(-60, 61)),
                            gain_error=float(rng.uniform(0.97, 1.03)),
                            custom_spec=(specs or {}).get(profile)))
    return modems


def burst_for(modem, tag, count, rng, offset=None, profile=None, **options):
    # a modem keeps its timing fraction and frequency between bursts, with small residuals
    if offset is None:
        offset = int(rng.integers(1, 7))
    profile = modem.profile if profile is None else profile
    timing = offset + modem.timing / ONE_SAMPLE + float(rng.uniform(-0.03, 0.03))
    freq = modem.freq + float(rng.uniform(-3, 3))
    phase = float(rng.uniform(0, 65536))
    return BurstPlan(tag=tag, modem=modem, count=count, timing=timing, freq=freq, phase=phase, profile=profile,
                     **options)


# crafted bursts for the start rules and saturation

def preamble_metrics(values, profile):
    sums = correlate(values[:3 * profile.window_beats()], profile)
    return sums, [abs(real) + abs(imag) for real, imag in sums]


def tied_peaks(low, high, seed):
    # equal metrics at offsets low and high, with |Re C| odd at low and even at high. Every metric is even, so only a
    # tie lets the lowest-offset rule and the last bit of |Re C| decide the peak.
    def shape(plan, values):
        profile = plan.spec.profile
        values = list(values)
        rng = np.random.default_rng(seed)

        def cost(trial):
            sums, magnitudes = preamble_metrics(trial, profile)
            others = max(magnitudes[k] for k in range(len(magnitudes)) if k not in (low, high))
            return (abs(magnitudes[low] - magnitudes[high]) + 2 * (sums[low][0] % 2 == 0)
                    + 2 * (sums[high][0] % 2 == 1) + 2 * max(0, others - magnitudes[low] + 1))

        current = cost(values)
        for _ in range(20000):
            if current == 0:
                return values
            offset = low if rng.integers(2) else high
            m = offset + 2 * int(rng.integers(profile.pre_len))
            part = int(rng.integers(2))
            sample = list(values[m])
            sample[part] = max(-512, min(511, sample[part] + int(rng.choice((-1, 1)))))
            trial = values[:m] + [tuple(sample)] + values[m + 1:]
            trial_cost = cost(trial)
            if trial_cost <= current:
                values, current = trial, trial_cost
        raise RuntimeError(f"tag {plan.tag}: no tie between offsets {low} and {high}")
    return shape


def step_back_edge(plan):
    # stored offsets for which the step-back rule turns on bit 1 of the upper neighbour's metric
    profile = plan.spec.profile
    values = [value for beat in plan.beats for value in fmt.sample_values(beat)]
    _, magnitudes = preamble_metrics(values, profile)
    peak = peak_index(magnitudes)
    if not 0 < peak < len(magnitudes) - 1 or not magnitudes[peak + 1] & 2:
        return []
    cleared = list(magnitudes)
    cleared[peak + 1] &= ~2
    return [timing for timing in range(ONE_SAMPLE)
            if fractional_step_back(magnitudes, peak, timing) != fractional_step_back(cleared, peak, timing)]


def full_scale_blocks(plan, values):
    # after the preamble window, blocks of twelve full-scale samples in four directions
    start = 3 * plan.window_beats()
    corners = [(511, -512), (-512, 511), (511, 511), (-512, -512)]
    return values[:start] + [corners[(m - start) // 12 % 4] for m in range(start, len(values))]


def last_beats_needed(plan, gains):
    # beats holding the last sample of the last and of the second last symbol
    samples = [value for beat in plan.beats for value in fmt.sample_values(beat)]
    entry = plan.modem.entry_value()
    start = start_state(samples, plan.spec.profile, entry)
    last = track(samples, plan.count, plan.spec.profile, gains, entry, start).last_sample
    before = track(samples, plan.count - 1, plan.spec.profile, gains, entry, start).last_sample
    return last // 3, before // 3


def ending_together(stream, plans, gains, gap):
    # each burst gets every beat but the one that only its last symbol needs, and the gap lets it use them. The
    # last beats then follow back to back, so the last symbols leave in runs of neighbouring slots.
    for index, plan in enumerate(plans):
        while True:
            last, before = last_beats_needed(plan, gains[plan.profile])
            if before < last < len(plan.beats):
                break
            plan = replace(plan, count=plan.count + 1)
        plan.beats = plan.beats[:last + 1]
        plans[index] = plan
    cursors = [Cursor(plan) for plan in plans]
    for cursor in cursors:
        cursor.emit(stream, 0, last=False)
    for cursor in cursors:
        while cursor.remaining > 1:
            cursor.emit(stream, cursor.remaining - 1, last=False)
    stream.reserved(gap)
    for cursor in cursors:
        cursor.emit(stream, 1, last=True)


def case_workload():
    rng = np.random.default_rng(1)
    profiles = [0, 2, 4, 1, 3, 0, 2, 0]
    modems = modem_set(0, profiles, seed=2, spacing=251)
    plans = [burst_for(modem, 0x10 + index, int(rng.integers(960, 1040)), rng) for index, modem in enumerate(modems)]
    stream = Stream()
    stream.configure(sorted(set(profiles)), modems)
    # a cycle of three lengths against eight bursts, so every burst takes each length in turn and is fed at its rate
    round_robin(stream, plans, lengths=(16, 12, 20))
    return Case("workload", "eight concurrent bursts of about 1,000 symbols each, so all eight contexts track "
                "together; segments of 12, 16 and 20 beats in round robin, each burst taking every length in turn, "
                "keep every ring fed at its rate of use.", stream, plans)


def case_rate655():
    rng = np.random.default_rng(3)
    profiles = [0, 2, 1, 0, 3, 5, 2, 0, 4, 0]
    modems = modem_set(300, profiles, seed=4, spacing=113)
    plans = []
    for index in range(18):
        modem = modems[index % len(modems)]
        count = int(rng.choice([24, 60, 90, 150, 200, 260, 320]))
        count = max(count, PROFILES[modem.profile].profile.pre_len + 8)
        plans.append(burst_for(modem, 0x40 + index, count, rng))
    stream = Stream()
    stream.configure(sorted(set(profiles)), modems)
    round_robin(stream, plans, lengths=(10, 24, 6, 17, 32, 3), max_open=6, cut_every=7,
                gap=lambda rounds: 40 if rounds % 9 == 0 else 0)
    symbols = sum(plan.count for plan in plans)
    return Case("rate655", "traffic for the 655 Msym/s run: 18 bursts of 24 to 320 symbols on ten modems, at most "
                "six open, varied and cut segments, and runs of 40 reserved-kind beats (discarded) as idle gaps, so "
                "rings starve at times.", stream, plans,
                notes=[f"{symbols} symbols in {len(stream)} beats. The bench paces the west port for 655 Msym/s at "
                       "1.024 GHz (0.64 symbol per cycle)."])


def case_stall():
    rng = np.random.default_rng(5)
    profiles = [0, 2, 3, 0, 1, 2]
    modems = modem_set(1500, profiles, seed=6, spacing=61)
    plans = [burst_for(modem, 0x60 + index, int(rng.integers(220, 420)), rng) for index, modem in enumerate(modems)]
    plans.append(burst_for(modems[0], 0x70, 200, rng, note="after the gain change"))
    stream = Stream()
    stream.configure(sorted(set(profiles)), modems)

    def change_gains(stream):
        stream.gains(0, Gains(3, 5, 5, 13, 5))

    round_robin(stream, plans, lengths=(14, 9, 22), hooks={6: change_gains})

    # groups of eight bursts whose done reports and some error reports meet in the report queue
    gains = {index: spec.gains for index, spec in PROFILES.items()}
    gains[0] = Gains(3, 5, 5, 13, 5)
    groups = []
    for group in range(GROUPS_ENDING_TOGETHER):
        members = modem_set(1600 + 8 * group, [0, 2, 1, 0, 3, 2, 0, 1], seed=30 + group, spacing=31)
        stream.configure([], members)
        first_tag = 0x78 + 8 * group
        group_plans = [burst_for(modem, first_tag + index, int(rng.integers(40, 72)), rng,
                                 note=f"group {group}, ends with its neighbours")
                       for index, modem in enumerate(members)]
        ending_together(stream, group_plans, gains, gap=400)
        for index in range(4):
            if index % 2:
                stream.descriptor(0xD0 + 4 * group + index, 1700 + index, 0, 13, True, False, 0)
            else:
                stream.descriptor(0xD0 + 4 * group + index, 1700 + index, 0, 1, False, False, 0)
        groups += group_plans
    return Case("stall", "six bursts of 220 to 420 symbols with a loop gain write for profile 0 sent while two "
                "profile 0 bursts are open (they keep their copy), and a seventh burst that uses the new gains; "
                f"then {GROUPS_ENDING_TOGETHER} groups of eight short bursts, each fed up to the beat that its last "
                "symbol needs, held through a gap of reserved beats and then given that beat back to back with the "
                "others, so that their done reports are queued together, followed by error reports of codes 3 and "
                "5; for random e_ready patterns.", stream, plans + groups,
                notes=["The report queue holds a head and up to two reports behind it. The groups fill it when "
                       "e_ready falls while their last symbols leave, and the error reports join it."])


def case_reset():
    rng = np.random.default_rng(7)
    old = modem_set(40, [0, 2, 1, 0, 3, 0, 2, 1], seed=8, spacing=5)
    counts = [400] * 5 + list(RESET_SHORT_BURSTS)
    pre = [burst_for(modem, 0x21 + index, count, rng) for index, (modem, count) in enumerate(zip(old, counts))]
    stream = Stream()
    stream.configure([0, 1, 2, 3], old)
    cursors = [Cursor(plan) for plan in pre]

    # five bursts with most of a ring each, so they track and fill the pipeline when the block stops, and three short
    # ones that are complete in the same rounds and end first. The short counts differ by the rounds between their
    # starts on the RTL, so that all three end in one round, in adjacent slots.
    for length in (20, 40, 40, 20):
        for cursor in cursors:
            if cursor.remaining:
                cursor.emit(stream, length)

    new = modem_set(900, [0, 2, 3, 1], seed=9, spacing=3)
    cut_target = new[0]
    stream.raw([fmt.config_header(fmt.TARGET_ENTRY, cut_target.entry),
                fmt.config_data(cut_target.entry_value().to_beats()[0])])
    reset_point = len(stream)

    # after reset: a continuation of a burst no longer open as the first beat, the rest of the cut packet, sample
    # beats and a second such continuation
    cursors[0].emit(stream, 10)
    stream.raw(fmt.config_data(beat) for beat in cut_target.entry_value().to_beats()[1:])
    stream.raw(cursors[3].plan.beats[cursors[3].next:cursors[3].next + 5])
    cursors[3].next += 5
    cursors[1].emit(stream, 10, last=True)
    stream.configure([0, 1, 2, 3], new)
    plans = [burst_for(modem, tag, count, rng) for modem, tag, count in
             zip(new, (0x21, 0x30, 0x31, 0x32), (260, 300, 180, 240))]
    plans[0].note = "tag of a burst open at reset"
    round_robin(stream, plans, lengths=(15, 8))
    return Case("reset", "reset in mid-traffic: five bursts tracking with 120 beats each, three bursts of "
                f"{min(RESET_SHORT_BURSTS)} to {max(RESET_SHORT_BURSTS)} symbols that end in one round before the "
                "reset, and a modem entry write cut after its first data beat; after reset the stream starts with a "
                "continuation descriptor of a burst that is no longer open (error 3), then the rest of the cut write, "
                "sample beats, a second such continuation, new configuration and four new bursts.", stream, plans,
                reset_point,
                notes=["Expected symbols and reports cover only the beats after the reset point. Every profile, "
                       "loop gain set and entry used after reset is configured after it, so the outcome does not "
                       "depend on writes that were in flight at the reset.",
                       "The bench holds e_ready high after the reset point until a symbol has left in each of 24 "
                       "cycles in a row and then until the first short burst's last symbol has left. It then holds "
                       "e_ready low for 12 cycles before and during the reset, so that the first short burst's done "
                       "report is offered, the second one's last symbol waits at the east port, and the done reports "
                       "of the second and third are queued behind the first when reset comes. The first beat after "
                       "the reset is offered in the first cycle in which rst_n is high.",
                       "The bench also offers that first beat alone in the first cycle after the power-up reset, "
                       "where it must give the first error report and nothing else."])


def case_config():
    rng = np.random.default_rng(11)
    modems = modem_set(700, [2, 0, 1, 0], seed=12, spacing=9)
    shared = modems[0]
    shared.timing = 1024
    shared.freq = 0
    stream = Stream()
    stream.configure([0, 1, 2], modems)
    first = BurstPlan(tag=0x80, modem=shared, count=360, timing=3.25, freq=0.5, phase=20000.0,
                      note="entry written before it")
    other = burst_for(modems[1], 0x81, 300, rng, note="profile 0, first gain set")
    bystander = burst_for(modems[2], 0x82, 340, rng)
    cursors = [Cursor(first), Cursor(other), Cursor(bystander)]
    for cursor in cursors:
        cursor.emit(stream, 18)

    # entry write while the first burst on it is open: its write-back is dropped
    stream.entry(shared.entry, shared.entry_value(freq=30, gain=shared.gain + 3))
    for _ in range(3):
        for cursor in cursors:
            if cursor.remaining:
                cursor.emit(stream, 24)

    # a profile packet cut by a descriptor writes nothing
    stream.raw([fmt.config_header(fmt.TARGET_PROFILE, 1),
                fmt.config_data(Profile(fmt.MOD_64QAM, 4, 3, 0).to_beats()[0])])
    while any(cursor.remaining for cursor in cursors):
        for cursor in cursors:
            if cursor.remaining:
                cursor.emit(stream, 30)

    # loop gain change between two bursts of profile 0
    stream.gains(0, Gains(3, 6, 6, 12, 5))
    second = BurstPlan(tag=0x83, modem=shared, count=280, timing=3.25, freq=31.0, phase=12000.0,
                       note="sees the written entry, not the dropped write-back")
    same_profile = burst_for(modems[3], 0x84, 260, rng, note="profile 0, second gain set")
    again = burst_for(modems[2], 0x85, 200, rng, note="profile 1 after the cut profile packet")
    round_robin(stream, [second, same_profile, again], lengths=(20, 11))
    third = BurstPlan(tag=0x86, modem=shared, count=200, timing=3.3, freq=31.0, phase=30000.0,
                      note="reads the write-back of tag 131")
    round_robin(stream, [third], lengths=(25,))
    return Case("config", "configuration interleaved with bursts on one entry: a write before the first burst, a "
                "write while it is open (its write-back is dropped), a later burst that sees the written values and "
                "one after it that reads that burst's write-back; a loop gain change between two bursts of profile "
                "0; a profile packet cut by a descriptor, which writes nothing.",
                stream, [first, other, bystander, second, same_profile, again, third])


def case_entry():
    rng = np.random.default_rng(13)
    profiles = [0, 2, 0, 1, 3, 0, 2, 0]
    modems = modem_set(1200, profiles, seed=14, spacing=17)
    shared = modems[0]
    long_burst = burst_for(shared, 0x90, 900, rng, note="long burst")
    others = [burst_for(modem, 0x91 + index, int(rng.integers(620, 700)), rng)
              for index, modem in enumerate(modems[1:])]
    short_burst = burst_for(shared, 0x98, 60, rng, note="short burst on the long burst's entry")
    stream = Stream()
    stream.configure(sorted(set(profiles)), modems)
    cursors = [Cursor(long_burst)] + [Cursor(plan) for plan in others]
    while any(cursor.remaining for cursor in cursors):
        for cursor in cursors:
            if not cursor.remaining:
                continue
            long_turn = cursor.plan is long_burst
            if cursor.emit(stream, 24 if long_turn else 16) and long_turn:
                Cursor(short_burst).emit(stream, 128)
    tail = [burst_for(modems[1], 0x99, 200, rng)]
    round_robin(stream, tail)
    return Case("entry", "a 900-symbol and a 60-symbol burst on one entry at full load: the short one opens right "
                "after the long one's last segment, while the long one's ring is still full, so its table read "
                "waits for the long one's write-back; seven other bursts around them.",
                stream, [long_burst] + others + [short_burst] + tail)


def case_errors():
    rng = np.random.default_rng(15)
    profiles = [0, 2, 0, 1, 0, 3, 0, 2, 0]
    modems = modem_set(60, profiles, seed=16, spacing=23)
    spare = modems[8]
    spare.timing = 819
    stream = Stream()
    stream.configure([0, 1, 2, 3], modems)
    plans = [burst_for(modem, 0xA0 + index, int(rng.integers(200, 280)), rng)
             for index, modem in enumerate(modems[:8])]
    cursors = [Cursor(plan) for plan in plans]
    for cursor in cursors:
        cursor.emit(stream, 0)
    filler = [fmt.sample_word([(k, -k), (2 * k, 5), (-3, k)]) for k in range(4)]

    def error_descriptor(tag, entry, profile, length, first, last, count, beats=2):
        stream.descriptor(tag, entry, profile, length, first, last, count)
        stream.raw(filler[:beats])

    # eight open: ninth opening, first descriptor on an open tag, unknown continuation tag
    error_descriptor(0xE1, spare.entry, 0, 16, True, False, 300, beats=3)
    error_descriptor(plans[4].tag, spare.entry, 0, 16, True, False, 200)
    error_descriptor(0xE2, 77, 0, 8, False, True, 0)

    # reserved and stray beats, also inside a segment
    plan = plans[5]
    stream.descriptor(plan.tag, plan.modem.entry, plan.profile, 8, False, False, plan.count)
    start = cursors[5].next
    stream.raw(plan.beats[start:start + 3])
    stream.reserved(1, kind=0x3)
    stream.raw([fmt.config_data(0x123)])
    stream.raw(plan.beats[start + 3:start + 8])
    cursors[5].next += 8
    stream.reserved(3, kind=0x5)
    stream.raw([fmt.config_data(0x123), fmt.sample_word([(1, 1)] * 3)])
    stream.raw([fmt.config_header(fmt.TARGET_RESERVED, 12), fmt.config_data(0xFFF), fmt.config_data(0xABC)])
    for cursor in cursors:
        cursor.emit(stream, 10)

    # burst 0 closes and its tag is reused at once: the new burst waits for the old report
    while cursors[0].remaining:
        cursors[0].emit(stream, 128)
    reuse = burst_for(plans[0].modem, plans[0].tag, 150, rng, note="tag reused right after its last segment")
    reuse_cursor = Cursor(reuse)
    reuse_cursor.emit(stream, 20)

    # burst 1 closes; entry held, short first segment, N = 0
    while cursors[1].remaining:
        cursors[1].emit(stream, 128)
    error_descriptor(0xE3, plans[2].modem.entry, 0, 16, True, False, 200)
    error_descriptor(0xE5, spare.entry, 0, plans[0].window_beats() - 1, True, False, 100)
    error_descriptor(0xE6, spare.entry, 2, 20, True, False, 0)

    # a burst whose last segment comes after its last symbol can be computed
    late = BurstPlan(tag=0xB8, modem=spare, count=100, timing=0.2, freq=spare.freq, phase=7000.0, sample_count=210,
                     note="last beat after its last symbol")
    late_cursor = Cursor(late)
    late_cursor.emit(stream, 69, last=False)
    cursors = cursors[2:] + [reuse_cursor]
    while any(cursor.remaining for cursor in cursors):
        for cursor in cursors:
            if cursor.remaining:
                cursor.emit(stream, 20)
    newcomer = burst_for(modems[1], 0xB9, 120, rng, note="opens while the late burst is still open")
    newcomer_cursor = Cursor(newcomer)
    newcomer_cursor.emit(stream, 30)
    late_cursor.emit(stream, 1, last=True)
    while newcomer_cursor.remaining:
        newcomer_cursor.emit(stream, 20)

    # preambles of 29 to 32 symbols: a first segment one beat short of the window, then the same tag and entry
    # with a first segment of exactly the window
    for index, spec in LONG_PREAMBLES.items():
        stream.profile(index, spec.profile)
        stream.gains(index, spec.gains)
    long_modems = modem_set(1900, list(LONG_PREAMBLES), seed=27, spacing=3, specs=LONG_PREAMBLES)
    stream.configure([], long_modems)
    long_plans = [burst_for(modem, 0xBC + index, int(rng.integers(90, 130)), rng,
                            note=f"Lp {modem.custom_spec.profile.pre_len}, first segment of exactly the window")
                  for index, modem in enumerate(long_modems)]
    long_cursors = []
    for plan in long_plans:
        window = plan.window_beats()
        stream.descriptor(plan.tag, plan.modem.entry, plan.profile, window - 1, True, False, plan.count)
        stream.raw(plan.beats[:window - 1])
        cursor = Cursor(plan)
        cursor.emit(stream, window, last=False)
        long_cursors.append(cursor)
    while any(cursor.remaining for cursor in long_cursors):
        for cursor in long_cursors:
            if cursor.remaining:
                cursor.emit(stream, 20)
    return Case("errors", "upstream errors: a ninth opening (1), a first descriptor on an open tag (4), a "
                "continuation with an unknown tag (3), a second burst on an entry held by an open burst (2), a short "
                "first segment and N = 0 (5), each with its segment discarded; first segments one beat short of the "
                "preamble window for preambles of 29, 30, 31 and 32 symbols (5), each followed by the same tag and "
                "entry with a first segment of exactly the window, which opens; reserved beats and a configuration "
                "data beat inside a segment (not counted), stray data and sample beats and a reserved-target "
                "configuration packet, all discarded; a tag reused right after its burst's last segment; a burst "
                "whose last beat arrives after its last symbol could be computed, with another burst opened in "
                "between.", stream, plans + [reuse, late, newcomer] + long_plans,
                notes=["Reserved-kind beats and configuration data beats inside a segment are discarded and do not "
                       "count towards the segment length."])


def case_offsets():
    rng = np.random.default_rng(17)
    modems = modem_set(2042, [0, 2, 0, 0, 1, 0], seed=18, spacing=1) + modem_set(0, [0, 0], seed=24, spacing=1)
    timings = {0: 0, 1: 0, 2: 4095, 3: 1638, 4: 819, 6: 2048, 7: 1024}
    for index, timing in timings.items():
        modems[index].timing = timing

    def fixed(modem, tag, count, timing, note, **options):
        return BurstPlan(tag=tag, modem=modem, count=count, timing=timing, freq=modem.freq + float(rng.uniform(-2, 2)),
                         phase=float(rng.uniform(0, 65536)), note=note, **options)

    plans = [
        fixed(modems[0], 0xC0, 220, 0.0, "peak at offset 0"),
        fixed(modems[1], 0xC1, 240, 8.0, "peak at offset 8, last window past the last sample", extra=0),
        fixed(modems[2], 0xC2, 200, 4 + 4095 / 4096, "stored timing offset 4095"),
        fixed(modems[4], 0xC3, 180, 8.2, "peak at offset 8, stored offset 819", extra=0),
        fixed(modems[3], 0xC4, 300, 3.4, "first burst at 3.4 samples"),
        fixed(modems[3], 0xC5, 300, 3.6, "second burst at 3.6 samples: peak 4, starts at 3 + t"),
        fixed(modems[6], 0xC6, 240, 3.5, "metrics tied at offsets 3 and 4: peak 3, starts at 3 + t",
              shape=tied_peaks(3, 4, seed=25)),
        fixed(modems[7], 0xC8, 200, 7.25, "peak at offset 7, starts at 7 + t", extra=2),
    ]

    # a stored offset on the edge of the step-back rule, found by moving the burst until one exists
    for step in range(40):
        edge = fixed(modems[5], 0xC7, 220, 4.0 + 0.02 * step, "stored offset on the step-back edge")
        candidates = step_back_edge(edge)
        if candidates:
            modems[5].timing = candidates[len(candidates) // 2]
            break
    else:
        raise RuntimeError("offsets: no burst puts a stored offset on the step-back edge")
    plans.insert(7, edge)

    stream = Stream()
    stream.configure([0, 1, 2], modems)
    round_robin(stream, plans, lengths=(18, 25))
    return Case("offsets", "timing offset extremes: correlation peaks at offsets 0, 7 and 8 (with the last window "
                "past the last sample), a stored timing offset of 4095, a modem's second burst 0.2 sample later than "
                "its first, which the fractional-peak rule starts one sample below its peak, and modem entries 2047 "
                "and 0; two bursts on the edges of the start rules: one whose preamble metrics tie at two offsets, "
                "and one whose stored offset lies where the step-back decision turns on the second bit of the upper "
                "neighbour's metric.", stream, plans,
                notes=["The tied burst has its preamble samples moved by single steps until the metrics at offsets 3 "
                       "and 4 are equal, with an odd real part of the correlation at offset 3 and an even one at "
                       "offset 4, so the peak is the lower offset. The step-back burst is at 4 samples, and its "
                       "stored offset is about half a sample from its true one, so it starts half a sample late "
                       "and the timing loop pulls it in."])


def decodes(profile_index, count, timing, freq, phase, seed):
    spec = PROFILES[profile_index]
    modem = Modem(entry=0, profile=profile_index, echo=0.03 + 0.01j)
    plan = BurstPlan(tag=1, modem=modem, count=count, timing=timing, freq=freq, phase=phase, seed=seed)
    entry = modem.entry_value(timing=int(math.floor((timing % 1) * ONE_SAMPLE + 0.5)))
    samples = [value for beat in plan.beats for value in fmt.sample_values(beat)]
    start = start_state(samples[:3 * spec.profile.window_beats()], spec.profile, entry)
    result = track(samples, count, spec.profile, spec.gains, entry, start)
    return all(result.decisions[n] == plan.symbols[n] for n in range(spec.profile.pre_len, count))


def search_limit(check, step, limit):
    value = 0
    while value + step <= limit and check(value + step):
        value += step
    return value


PROBE_PHASES = (0, 16000, 32760, 50000)


def acquisition_limits(count):
    limits = {}
    for index in (0, 2, 4):
        step, limit = (2, 1000) if index == 4 else (40, 4000)
        limits[index] = search_limit(
            lambda freq: all(decodes(index, count, 3.3, sign * freq, phase, 101 * index + 7)
                             for sign in (1, -1) for phase in PROBE_PHASES), step, limit)
    return limits


def case_acquisition():
    count = 240
    limits = acquisition_limits(count)
    modems = [Modem(entry=1000 + index, profile=profile, echo=0.03 + 0.01j, timing=1229)
              for index, profile in enumerate((0, 0, 0, 2, 2, 4, 4, 4))]
    used = {index: int(0.9 * limits[index]) for index in limits}
    rows = [(0, used[0], 32760), (1, -used[0], 32776), (3, used[2], 16000), (4, -used[2], 50000),
            (5, used[4], 32776), (6, -used[4], 16000), (7, 0, 8192), (7, 0, 40960)]
    plans = [BurstPlan(tag=0xD0 + number, modem=modems[index], count=count, timing=3.3, freq=float(freq),
                       phase=float(phase), note=f"f {freq:+d}, phase {phase % 65536}")
             for number, (index, freq, phase) in enumerate(rows)]
    # the correlator sees the whole offset, the loop only the part beyond the stored one
    stored = modems[2]
    stored.freq = used[0] - 200
    stored.timing = 2867
    plans.append(BurstPlan(tag=0xD8, modem=stored, count=count, timing=5.7, freq=float(used[0]), phase=40000.0,
                           note=f"stored f {stored.freq}, actual f {used[0]}"))

    # full-scale samples through four taps of 1 + j saturate the equalizer output at both ends in I and in Q
    loud = Modem(entry=1008, profile=0, timing=1229)
    loud.taps = ((511, 511),) * 4 + ((0, 0),) * 2
    loud.gain = 255
    modems.append(loud)
    plans.append(BurstPlan(tag=0xD9, modem=loud, count=160, timing=3.3, phase=5000.0, shape=full_scale_blocks,
                           edge=True, note="edge: saturation, full-scale blocks, taps 1 + j, gain 255"))
    stream = Stream()
    stream.configure([0, 2, 4], modems)
    round_robin(stream, plans, lengths=(20,))
    notes = [
        "Frequency offsets are in phase units (1/65536 turn) per symbol, relative to the stored offset. The limit is "
        "the largest offset, in steps of 40 (2 for 64-QAM), for which probe bursts of 240 symbols at both signs and "
        f"at the phases {', '.join(map(str, PROBE_PHASES[:-1]))} and {PROBE_PHASES[-1]} decide every data symbol "
        "with the profile's loop gains. Each burst here uses 90% of it. "
        f"Limits found: QPSK (profile 0) {limits[0]}, 16-QAM (profile 2) {limits[2]}, 64-QAM (profile 4) "
        f"{limits[4]}.",
        "Bursts of every modulation can have any carrier phase, because the preamble correlator measures it. The "
        "bursts at the frequency limit start at the half-turn fold of the correlator phase (32760, 32776) or at a "
        "quadrant boundary (16000, 50000).",
        "Two 64-QAM bursts have no frequency offset and stay at 45 and 225 degrees (8192 and 40960 phase units). "
        "Their corner points reach 9.9 levels before the derotator, which the 13-bit gain output holds and a 12-bit "
        "one would saturate.",
    ]
    notes.append("The last burst is an edge burst for saturation, and its data symbols are not the transmitted "
                 "ones. After its preamble window its samples are blocks of twelve at full scale in the four "
                 "directions (1, -1), (-1, 1), (1, 1) and (-1, -1), and its entry has four taps of 1 + j and a "
                 "gain of 255, so the equalizer output saturates at both ends in I and in Q.")
    return Case("acquisition", "carrier acquisition at the frequency limits of the profiles' loop gains, 64-QAM "
                "at the carrier phases of the largest gain output, and a burst that saturates the equalizer output.",
                stream, plans, notes=notes)


def case_modulations():
    rng = np.random.default_rng(19)
    modems = modem_set(1800, [0, 1, 2, 3, 4, 6], seed=20, spacing=7)
    plans = [burst_for(modem, 0xF0 + index, int(rng.integers(260, 320)), rng) for index, modem in enumerate(modems)]
    plans[-1].note = "modulation code 7, read as QPSK"

    # the other ten profiles and loop gain sets, eight bursts open at a time
    more = modem_set(1850, [5] + list(range(7, 16)), seed=26, spacing=5)
    rest = [burst_for(modem, 0xF6 + index, int(rng.integers(150, 220)), rng) for index, modem in enumerate(more)]
    for plan in rest:
        if plan.spec.profile.modulation > fmt.MOD_64QAM:
            plan.note = f"modulation code {plan.spec.profile.modulation}, read as QPSK"

    stream = Stream()
    stream.configure(range(16), modems + more)
    round_robin(stream, plans, lengths=(16, 24), max_open=3)
    round_robin(stream, rest, lengths=(14, 20, 9))
    return Case("modulations", "one burst of each modulation (QPSK, 8-QAM, 16-QAM, 32-QAM, 64-QAM) and one of a "
                "profile with modulation code 7, which is read as QPSK; then one burst of each of the other ten "
                "profiles, so that every profile and loop gain set from 0 to 15 is written and used, with preambles "
                "of 5 to 32 symbols at every preamble level, modulation codes 5 and 6 and timing loop integral "
                "shifts down to 7.", stream, plans + rest)


def case_seven():
    rng = np.random.default_rng(21)
    profiles = [0, 2, 1, 0, 3, 2, 0]
    modems = modem_set(500, profiles, seed=22, spacing=131)
    plans = [burst_for(modem, 0x01 + index, int(rng.integers(560, 640)), rng) for index, modem in enumerate(modems)]
    stream = Stream()
    stream.configure(sorted(set(profiles)), modems)
    round_robin(stream, plans, lengths=(16, 20), max_open=7)
    return Case("seven", "seven concurrent bursts of about 600 symbols, so one slot of the eight is always empty.",
                stream, plans)


BUILDERS = {
    "workload": case_workload,
    "rate655": case_rate655,
    "stall": case_stall,
    "reset": case_reset,
    "config": case_config,
    "entry": case_entry,
    "errors": case_errors,
    "offsets": case_offsets,
    "acquisition": case_acquisition,
    "modulations": case_modulations,
    "seven": case_seven,
}


def build(name, eq_taps=DEFAULT_EQ_TAPS):
    case = BUILDERS[name]()
    case.run(eq_taps)
    return case


def main():
    parser = argparse.ArgumentParser(description="generate the bench cases from the reference model")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    parser.add_argument("--eq-taps", type=int, default=DEFAULT_EQ_TAPS)
    parser.add_argument("--output", type=Path, default=CASES)
    args = parser.parse_args()
    for name in args.cases:
        case = build(name, args.eq_taps)
        case.write(args.output, args.eq_taps)
        rows = case.symbol_errors()
        errors = sum(count for _, plan, count in rows if not plan.edge)
        edges = [count for _, plan, count in rows if plan.edge]
        edge_text = f", edge bursts {len(edges)} with {sum(edges)} errors" if edges else ""
        print(f"{name:12s} beats {len(case.stream):6d} symbols {len(case.model.symbol_words()):6d} "
              f"reports {len(case.model.report_words()):4d} data symbol errors {errors}{edge_text}")


if __name__ == "__main__":
    main()
