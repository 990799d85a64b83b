import math
import shutil
import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import gen_sine_table  # noqa: E402
import ubr_model  # noqa: E402
from channel import burst_symbols, channel_samples  # noqa: E402
from gen_cases import PROFILES, BurstPlan, Case, Cursor, Modem, Stream  # noqa: E402
from ubr import formats as fmt  # noqa: E402
from ubr.burst import correlate, farrow, fractional_step_back, slice_symbol, start_state, track  # noqa: E402
from ubr.formats import Entry, Gains, Profile  # noqa: E402
from ubr.numerics import COS, CORDIC_ANGLES, SIN, cordic_phase, rnd, sat, usat  # noqa: E402
from ubr.stream import ModelError, UbrModel  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
SCRATCH = REPO / "build" / "model"


# rounding helpers

def test_round_half_up():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(-7, 2) == -2
    assert rnd(383, 8) == 1
    assert rnd(384, 8) == 2
    assert rnd(-384, 8) == -1
    assert rnd(7, 0) == 7


def test_saturation():
    assert sat(2048, 12) == 2047
    assert sat(-2049, 12) == -2048
    assert sat(-2048, 12) == -2048
    assert usat(-1, 8) == 0
    assert usat(256, 8) == 255
    assert usat(65535, 16) == 65535


# sine table

def test_sine_table_values():
    assert (COS[0], SIN[0]) == (511, 0)
    assert (COS[256], SIN[256]) == (0, 511)
    assert (COS[512], SIN[768]) == (-511, -511)
    assert SIN[1] == 3
    assert SIN[128] == 361
    assert COS[171] == 255
    for k in range(1024):
        assert SIN[k] == math.floor(511 * math.sin(2 * math.pi * k / 1024) + 0.5)
        assert COS[k] == math.floor(511 * math.cos(2 * math.pi * k / 1024) + 0.5)


def test_generated_sine_table_matches_formula():
    iverilog = shutil.which("iverilog")
    assert iverilog, "iverilog not found"
    work = SCRATCH / "sine_table"
    work.mkdir(parents=True, exist_ok=True)
    source = work / "ubr_sine_table.sv"
    source.write_text(gen_sine_table.render(gen_sine_table.quarter_table()))
    committed = REPO / "rtl" / "ubr_sine_table.sv"
    assert committed.read_text() == source.read_text(), "rtl/ubr_sine_table.sv is not the generator's output"
    bench = work / "bench.sv"
    bench.write_text(
        "module bench;\n"
        "  logic [9:0] index;\n"
        "  logic signed [9:0] cos_value;\n"
        "  logic signed [9:0] sin_value;\n"
        "  ubr_sine_table table_under_test (.index(index), .cos_value(cos_value), .sin_value(sin_value));\n"
        "  initial begin\n"
        "    for (int k = 0; k < 1024; k++) begin\n"
        "      index = k;\n"
        "      #1 $display(\"%0d %0d %0d\", k, cos_value, sin_value);\n"
        "    end\n"
        "  end\n"
        "endmodule\n")
    binary = work / "bench.vvp"
    subprocess.run([iverilog, "-g2012", "-o", str(binary), str(bench), str(source)], check=True)
    output = subprocess.run(["vvp", "-n", str(binary)], check=True, capture_output=True, text=True).stdout
    rows = [line.split() for line in output.splitlines() if line.strip() and line.split()[0].isdigit()]
    assert len(rows) == 1024
    for index, cos_value, sin_value in rows:
        assert (int(cos_value), int(sin_value)) == (COS[int(index)], SIN[int(index)]), index


# cordic

def test_cordic_angles():
    assert CORDIC_ANGLES[:4] == (8192, 4836, 2555, 1297)
    assert CORDIC_ANGLES[13] == 1


@pytest.mark.parametrize("radius", [300, 3000, 40000])
def test_cordic_against_atan2(radius):
    # angle table rounding (2.7), residual after 14 steps (1.3), shift truncation about 28000 / radius
    worst = 0
    for step in range(720):
        angle = 2 * math.pi * step / 720 + 0.001
        x = round(radius * math.cos(angle))
        y = round(radius * math.sin(angle))
        expected = math.atan2(y, x) * 65536 / (2 * math.pi)
        error = (cordic_phase(x, y) - expected + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst <= 4 + 40000 / radius


def test_cordic_quadrants():
    assert abs((cordic_phase(-5000, 1) - 32768 + 32768) % 65536 - 32768) <= 8
    assert abs(cordic_phase(0, 5000) - 16384) <= 8
    assert abs(cordic_phase(0, -5000) - 49152) <= 8


# interpolator

def cubic(t):
    return 2 * t ** 3 - 15 * t ** 2 + 20 * t - 30


def test_farrow_on_a_cubic():
    samples = [cubic(m) for m in range(-1, 3)]
    assert all(-512 <= value <= 511 for value in samples)
    assert farrow(*samples, 0) == samples[1]
    for mu in range(256):
        expected = cubic(mu / 256)
        assert abs(farrow(*samples, mu) - expected) <= 1, mu


def test_farrow_saturates():
    assert farrow(-512, 511, 511, -512, 128) == 511
    assert farrow(511, -512, -512, 511, 128) == -512
    assert abs(farrow(-512, 511, -512, 511, 128)) <= 1
    assert farrow(511, 511, 511, 511, 77) == 511


# slicer

def test_slicer_regions():
    assert slice_symbol(0, -1, fmt.MOD_QPSK) == (1, -1)
    assert slice_symbol(2000, -2000, fmt.MOD_QPSK) == (1, -1)
    assert slice_symbol(511, 512, fmt.MOD_16QAM) == (1, 3)
    assert slice_symbol(-512, -513, fmt.MOD_16QAM) == (-1, -3)
    assert slice_symbol(2047, -2048, fmt.MOD_16QAM) == (3, -3)
    assert slice_symbol(1100, 1100, fmt.MOD_8QAM) == (3, 1)
    assert slice_symbol(-600, -1100, fmt.MOD_8QAM) == (-3, -1)
    assert slice_symbol(1535, 1536, fmt.MOD_64QAM) == (5, 7)
    assert slice_symbol(-2048, 2047, fmt.MOD_64QAM) == (-7, 7)
    assert slice_symbol(300, 300, 6) == (1, 1)


def test_slicer_32qam_corners():
    assert slice_symbol(1100, 1000, fmt.MOD_32QAM) == (5, 3)
    assert slice_symbol(1000, 1100, fmt.MOD_32QAM) == (3, 5)
    assert slice_symbol(1100, 1100, fmt.MOD_32QAM) == (5, 3)
    assert slice_symbol(-2000, 1500, fmt.MOD_32QAM) == (-5, 3)
    assert slice_symbol(-1500, -2000, fmt.MOD_32QAM) == (-3, -5)
    assert slice_symbol(2000, 1000, fmt.MOD_32QAM) == (5, 3)
    assert slice_symbol(1000, 700, fmt.MOD_32QAM) == (3, 3)


# start state

def parabola(center, curvature=8000):
    return [max(0, 100000 - round(curvature * (k - center) ** 2)) for k in range(9)]


def test_fractional_peak_on_the_second_review_numbers():
    # first burst at 3.4 samples, stored 0.4: peak 3, no step back
    first = parabola(3.4)
    assert first.index(max(first)) == 3
    assert fractional_step_back(first, 3, 1638) == 0
    # second burst at 3.6: peak 4, start one sample lower at 3.4 rather than 4.4
    second = parabola(3.6)
    assert second.index(max(second)) == 4
    assert fractional_step_back(second, 4, 1638) == -1
    assert fractional_step_back(second, 4, 400) == 0
    # at the ends the missing neighbour has the pulse's curvature, 3/4 of the peak's metric
    assert fractional_step_back(parabola(0.3, 37500), 0, 3000) == 0
    assert fractional_step_back(parabola(8.0, 37500), 8, 3000) == -1
    assert fractional_step_back(parabola(8.0, 37500), 8, 1000) == 0
    # an estimate beyond the range is taken at its end
    assert fractional_step_back(parabola(8.4, 37500), 8, 2458) == -1
    assert fractional_step_back(parabola(-0.4, 37500), 0, 1638) == 0


def probe_burst(timing=3.3, freq=0.0, phase=0.0, count=60, profile=5, stored_freq=0, noise=0.0, seed=3):
    modem = Modem(entry=5, profile=profile, timing=int(math.floor((timing % 1) * 4096 + 0.5)), freq=stored_freq)
    return BurstPlan(tag=1, modem=modem, count=count, timing=timing, freq=freq, phase=phase, noise=noise, seed=seed)


def burst_samples(plan):
    return [value for beat in plan.beats for value in fmt.sample_values(beat)]


def test_start_state_phase_and_position():
    plan = probe_burst(timing=5.25, freq=40.0, phase=20000.0, stored_freq=40)
    spec = PROFILES[5]
    entry = plan.modem.entry_value()
    start = start_state(burst_samples(plan)[:3 * plan.window_beats()], spec.profile, entry)
    assert start.peak == 5
    assert start.position == 5 * 4096 + 1024
    assert start.theta == (start.phase - rnd(40 * (spec.profile.pre_len - 1), 1)) % 65536
    assert abs((start.theta - 20000 + 32768) % 65536 - 32768) < 600
    assert start.freq == 40 * 256
    assert start.gain == entry.gain * 256


# start within half a sample of symbol 0

START_SPECS = {f"profile {index}": spec for index, spec in PROFILES.items() if 16 <= spec.profile.pre_len <= 32}
START_SPECS["late start example"] = gen_cases.LATE_START_SPEC
START_ERRORS = (0.0, 0.2, -0.2, 0.1, -0.1)


def start_arrivals():
    # dense near sample 0 and between samples 7 and 7.5, coarse elsewhere
    low = [k / 40 for k in range(21)]
    late = [7 + k / 100 for k in range(51)]
    rest = [k / 4 for k in range(3, 33) if not 7 <= k / 4 <= 7.5]
    return low + late + rest


def start_miss(spec, timing, stored_error, seed):
    # P0 less symbol 0 in samples, for a clean burst whose entry holds the fraction of symbol 0 plus an error
    profile = spec.profile
    rng = np.random.default_rng(seed)
    symbols = burst_symbols(profile, profile.pre_len + 16, rng)
    samples = channel_samples(symbols, 3 * profile.window_beats(), spec.amplitude, timing,
                              phase=float(rng.uniform(0, 65536)))
    stored = int(math.floor((timing + stored_error) % 1 * 4096 + 0.5)) % 4096
    start = start_state(samples, profile, Entry(timing=stored))
    return start.position / 4096 - timing


@pytest.mark.parametrize("name", sorted(START_SPECS))
def test_start_within_half_a_sample(name):
    spec = START_SPECS[name]
    missed = []
    for index, timing in enumerate(start_arrivals()):
        error = START_ERRORS[index % len(START_ERRORS)]
        miss = start_miss(spec, timing, error, seed=1000 + index)
        if abs(miss) > 0.5:
            missed.append(f"{timing:.3f} stored {error:+.1f} starts {miss:+.3f}")
    assert not missed, f"{len(missed)} starts more than half a sample off: " + ", ".join(missed[:8])


def arrival_chain(seed, first=0.0, last=8.0, count=160):
    # one modem's clean 16-QAM bursts, each 0.15 to 0.25 sample later than the one before, the entry holding what
    # the burst before wrote back
    spec = PROFILES[2]
    entry = Modem(entry=5, profile=2).entry_value(timing=int(math.floor(first % 1 * 4096 + 0.5)))
    rng = np.random.default_rng(seed)
    timing = first
    rows = []
    while timing <= last:
        symbols = burst_symbols(spec.profile, count, rng)
        sample_count = 3 * -(-int(math.ceil(timing + 2 * count + 6)) // 3)
        samples = channel_samples(symbols, sample_count, spec.amplitude, timing, phase=float(rng.uniform(0, 65536)))
        start = start_state(samples[:3 * spec.profile.window_beats()], spec.profile, entry)
        result = track(samples, count, spec.profile, spec.gains, entry, start)
        rows.append((timing, entry.timing, start.position / 4096 - timing, result.t_new))
        entry = Entry(entry.taps, result.t_new, result.f_new, result.g_new)
        timing += float(rng.uniform(0.15, 0.25))
    return rows


@pytest.mark.parametrize("seed", range(63, 69))
def test_start_along_an_arrival_chain(seed):
    rows = arrival_chain(seed)
    assert len(rows) >= 30
    missed = [f"{timing:.3f} stored {stored} starts {miss:+.3f}" for timing, stored, miss, _ in rows if abs(miss) > 0.5]
    assert not missed, f"{len(missed)} of {len(rows)} bursts start more than half a sample off: " + ", ".join(missed)


def test_timing_correction_lands_three_symbols_later():
    plan = probe_burst(timing=2.45, count=80, noise=0.002)
    spec = PROFILES[5]
    entry = plan.modem.entry_value(timing=500)
    samples = burst_samples(plan)
    start = start_state(samples[:3 * plan.window_beats()], spec.profile, entry)
    result = track(samples, plan.count, spec.profile, spec.gains, entry, start, keep_trace=True)
    trace = result.trace
    assert any(row["correction"] for row in trace[:20])
    for n in range(len(trace) - 1):
        landed = trace[n + 1]["position"] - trace[n]["position"] - 8192
        assert landed == (trace[n - 2]["correction"] if n >= 2 else 0)


def test_carrier_loop_updates_phase_for_the_next_symbol():
    plan = probe_burst(timing=3.0, freq=120.0, phase=9000.0, count=400)
    spec = PROFILES[5]
    entry = plan.modem.entry_value()
    samples = burst_samples(plan)
    start = start_state(samples[:3 * plan.window_beats()], spec.profile, entry)
    result = track(samples, plan.count, spec.profile, spec.gains, entry, start, keep_trace=True)
    trace = result.trace
    for n in range(len(trace) - 1):
        step = rnd(trace[n]["freq"], 8) + rnd(trace[n]["error"] * 16, spec.gains.kp)
        assert trace[n + 1]["theta"] == (trace[n]["theta"] + step) % 65536
    settled = sum(row["freq"] for row in trace[-100:]) / 100 / 256
    assert abs(settled - 120) < 6
    assert result.f_new == sat(rnd(trace[-1]["freq"], 8), 16)


def test_64qam_corner_at_45_degrees():
    # a corner turned by 45 degrees reaches 9.9 levels ahead of the derotator, beyond the 8 levels of 12 bits
    plan = probe_burst(phase=8192.0, count=120, profile=4, noise=0.002, seed=11)
    spec = PROFILES[4]
    entry = plan.modem.entry_value()
    samples = burst_samples(plan)
    start = start_state(samples[:3 * plan.window_beats()], spec.profile, entry)
    result = track(samples, plan.count, spec.profile, spec.gains, entry, start, keep_trace=True)
    data = range(spec.profile.pre_len, plan.count)
    corners = [n for n in data if abs(plan.symbols[n][0]) == 7 and abs(plan.symbols[n][1]) == 7]
    assert len(corners) >= 3
    assert [result.decisions[n] for n in data] == [plan.symbols[n] for n in data]
    for n in corners:
        v_i, v_q = result.trace[n]["v"]
        assert max(abs(v_i), abs(v_q)) > 2300, n


# stream rules

def configure(stream, modems, profiles=(5,)):
    stream.configure(list(profiles), modems)


def small(tag, entry, count=40, timing=2.3, seed=None):
    modem = Modem(entry=entry, profile=5, timing=int(round((timing % 1) * 4096)))
    return BurstPlan(tag=tag, modem=modem, count=count, timing=timing, seed=seed or tag + 1)


def run(stream, model=None):
    model = model or UbrModel()
    return model.run(stream.words)


def errors_of(model):
    return [(word >> 60, (word >> 52) & 0xFF, (word >> 41) & 0x7FF) for word in model.report_words() if word >> 60]


def test_ninth_opening_and_check_order():
    plans = [small(10 + k, 100 + k) for k in range(9)]
    stream = Stream()
    configure(stream, [plan.modem for plan in plans])
    cursors = [Cursor(plan) for plan in plans[:8]]
    for cursor in cursors:
        cursor.emit(stream, 0)
    Cursor(plans[8]).emit(stream, 0)
    stream.descriptor(12, 999, 5, 9, True, False, 40)
    model = run(stream)
    assert errors_of(model) == [(1, 18, 108), (4, 12, 999)]
    assert len(model.bursts) == 8
    assert len(model.open) == 8


def test_entry_held_unknown_tag_open_tag_short_and_zero():
    first = small(1, 200)
    stream = Stream()
    configure(stream, [first.modem])
    cursor = Cursor(first)
    cursor.emit(stream, 0)
    window = first.window_beats()
    stream.descriptor(2, 200, 5, window, True, False, 40)
    stream.descriptor(3, 201, 5, 4, False, False, 0)
    stream.descriptor(1, 202, 5, window, True, False, 40)
    stream.descriptor(4, 203, 5, window - 1, True, False, 40)
    stream.descriptor(5, 204, 5, window, True, False, 0)
    stream.raw(first.beats[:2])
    while cursor.remaining:
        cursor.emit(stream, 20)
    stream.descriptor(1, 200, 5, 4, False, True, 0)
    model = run(stream)
    assert errors_of(model) == [(2, 2, 200), (3, 3, 201), (4, 1, 202), (5, 4, 203), (5, 5, 204), (3, 1, 200)]
    assert len(model.bursts) == 1
    burst = model.bursts[0]
    assert len(burst.samples) == 3 * len(first.beats)
    assert burst.result is not None
    assert model.report_words()[-2] == burst.report
    report = burst.report
    assert (report >> 60, (report >> 52) & 0xFF, (report >> 41) & 0x7FF, report & 1) == (0, 1, 200, 0)
    assert (report >> 1) & 15 == burst.result.start.peak


@pytest.mark.parametrize("index", sorted(gen_cases.LONG_PREAMBLES))
def test_short_first_segment_at_long_preambles(index):
    spec = gen_cases.LONG_PREAMBLES[index]
    window = spec.profile.window_beats()
    assert window == -(-(2 * spec.profile.pre_len + 7) // 3)
    modem = Modem(entry=400, profile=index, custom_spec=spec)
    plan = BurstPlan(tag=7, modem=modem, count=60, timing=2.3)
    stream = Stream()
    stream.profile(index, spec.profile)
    stream.gains(index, spec.gains)
    stream.entry(modem.entry, modem.entry_value())
    stream.descriptor(7, 400, index, window - 1, True, False, 60)
    stream.raw(plan.beats[:window - 1])
    cursor = Cursor(plan)
    cursor.emit(stream, window, last=False)
    while cursor.remaining:
        cursor.emit(stream, 20)
    model = run(stream)
    assert errors_of(model) == [(5, 7, 400)]
    assert len(model.bursts) == 1 and model.bursts[0].result is not None
    assert len(model.bursts[0].first_samples) == 3 * window


def test_error_report_words():
    word = fmt.error_report(3, 0xAB, 2047)
    assert word >> 60 == 3 and (word >> 52) & 0xFF == 0xAB and (word >> 41) & 0x7FF == 2047
    assert word & ((1 << 41) - 1) == 0


def test_cut_configuration_packets_write_nothing():
    plan = small(1, 300)
    stream = Stream()
    configure(stream, [plan.modem])
    stream.raw([fmt.config_header(fmt.TARGET_PROFILE, 5), fmt.config_data(Profile(4, 3, 2, 99).to_beats()[0])])
    stream.raw([fmt.config_header(fmt.TARGET_ENTRY, 300)])
    stream.raw([fmt.config_data(beat) for beat in Entry(gain=1).to_beats()[:2]])
    stream.raw([fmt.config_header(fmt.TARGET_GAINS, 5)])
    stream.descriptor(9, 301, 5, 1, False, False, 0)
    model = run(stream)
    assert model.profiles[5] == PROFILES[5].profile
    assert model.gains[5] == PROFILES[5].gains
    assert model.table[300] == plan.modem.entry_value().to_bits()
    assert errors_of(model) == [(3, 9, 301)]


def test_stray_and_reserved_beats():
    plan = small(1, 300)
    stream = Stream()
    stream.raw([fmt.config_data(0x55), fmt.sample_word([(3, 3)] * 3)])
    configure(stream, [plan.modem])
    stream.raw([fmt.config_header(fmt.TARGET_RESERVED, 5), fmt.config_data(0x55), fmt.config_data(0x66),
                fmt.config_data(0x77)])
    window = plan.window_beats()
    stream.descriptor(1, 300, 5, len(plan.beats), True, True, plan.count)
    stream.raw(plan.beats[:3])
    stream.reserved(2, kind=0xC)
    stream.raw([fmt.config_data(0x1234)])
    stream.raw(plan.beats[3:])
    stream.raw([fmt.sample_word([(9, 9)] * 3)])
    model = run(stream)
    assert window <= len(plan.beats)
    burst = model.bursts[0]
    assert burst.samples == burst_samples(plan)
    assert burst.result is not None and burst.closed_at == len(stream) - 2
    assert model.report_words() == [burst.report]
    assert model.table[300] != plan.modem.entry_value().to_bits()


def test_cut_segment_keeps_the_beats_accepted():
    plan = small(1, 300)
    stream = Stream()
    configure(stream, [plan.modem])
    window = plan.window_beats()
    stream.descriptor(1, 300, 5, window + 6, True, False, plan.count)
    stream.raw(plan.beats[:window + 2])
    stream.descriptor(1, 300, 5, 128, False, True, 0)
    stream.raw(plan.beats[window + 2:])
    stream.raw([fmt.config_header(fmt.TARGET_GAINS, 7)])
    model = run(stream)
    burst = model.bursts[0]
    assert burst.samples == burst_samples(plan)
    assert len(burst.first_samples) == 3 * (window + 2)
    assert burst.closed_at == len(stream) - 1


def test_reset_returns_the_parser_to_idle_and_keeps_configuration():
    plan = small(1, 300)
    later = small(2, 301)
    stream = Stream()
    configure(stream, [plan.modem, later.modem])
    cursor = Cursor(plan)
    cursor.emit(stream, 0)
    stream.raw([fmt.config_header(fmt.TARGET_ENTRY, 301), fmt.config_data(0)])
    model = UbrModel().run(stream.words)
    assert len(model.open) == 1
    model.reset(keep_configuration=True)

    after = Stream()
    after.raw([fmt.config_data(0), fmt.config_data(0)])
    after.raw(plan.beats[cursor.next:cursor.next + 3])
    cursor.emit(after, 10, last=True)
    Cursor(later).emit(after, 128)
    model.run(after.words)
    assert errors_of(model) == [(3, 1, 300)]
    assert model.table[300] == plan.modem.entry_value().to_bits()
    assert [burst.tag for burst in model.bursts] == [2]
    assert model.bursts[0].read_bits == later.modem.entry_value().to_bits()
    assert model.bursts[0].gains == PROFILES[5].gains

    cleared = UbrModel().run(stream.words)
    cleared.reset(keep_configuration=False)
    with pytest.raises(ModelError):
        cleared.run(after.words)


def two_bursts_on_one_entry(write_at):
    first = small(1, 400, count=50, timing=3.25)
    second = small(2, 400, count=50, timing=3.3)
    written = first.modem.entry_value(timing=2000, freq=-77, gain=99)
    stream = Stream()
    configure(stream, [first.modem])
    cursor = Cursor(first)
    cursor.emit(stream, 0)
    if write_at == "open":
        stream.entry(400, written)
    while cursor.remaining:
        cursor.emit(stream, 10)
    if write_at == "closed":
        stream.entry(400, written)
    Cursor(second).emit(stream, 128)
    model = run(stream)
    return model, written


def test_second_burst_reads_the_first_write_back():
    model, _ = two_bursts_on_one_entry(None)
    first, second = model.bursts
    assert not first.dropped
    read = Entry.from_bits(second.read_bits)
    assert (read.timing, read.freq, read.gain) == (first.result.t_new, first.result.f_new, first.result.g_new)
    assert read.taps == Entry.from_bits(first.read_bits).taps
    assert [kind for kind, _, _ in model.table_log] == ["write", "read", "write-back", "read", "write-back"]


@pytest.mark.parametrize("write_at", ["open", "closed"])
def test_configuration_write_wins_over_write_back(write_at):
    model, written = two_bursts_on_one_entry(write_at)
    first, second = model.bursts
    assert first.dropped == (write_at == "open")
    assert second.read_bits == written.to_bits()


def test_write_back_keeps_the_taps_as_read():
    taps = ((1, 2), (511, -3), (-40, 7), (5, 0), (0, -1), (3, -300))
    entry = Entry(taps, 100, -5, 40)
    bits = fmt.write_back_bits(entry.to_bits(), 4095, -32768, 255)
    back = Entry.from_bits(bits)
    assert back.taps == taps
    assert (back.timing, back.freq, back.gain) == (4095, -32768, 255)
    assert (bits >> 117) & 7 == (entry.to_bits() >> 117) & 7


def test_order_hazard_is_flagged():
    plan = small(1, 300)
    stream = Stream()
    configure(stream, [plan.modem])
    Cursor(plan).emit(stream, 128)
    stream.descriptor(1, 300, 5, 2, False, True, 0)
    model = run(stream)
    assert errors_of(model) == [(3, 1, 300)]
    assert len(model.order_hazards()) == 1

    open_tag = Stream()
    configure(open_tag, [plan.modem])
    cursor = Cursor(plan)
    cursor.emit(open_tag, 0)
    open_tag.descriptor(1, 301, 5, 20, True, False, 40)
    while cursor.remaining:
        cursor.emit(open_tag, 10)
    model = run(open_tag)
    assert errors_of(model) == [(4, 1, 301)]
    assert model.order_hazards() == []


def test_formats_round_trip():
    profile = Profile(3, 32, 3, (1 << 64) - 3)
    assert Profile.from_beats(profile.to_beats()) == profile
    gains = Gains(1, 2, 3, 4, 15)
    assert Gains.from_beats(gains.to_beats()) == gains
    entry = Entry(((-512, 511), (1, -1), (0, 0), (7, 8), (-9, 10), (300, -300)), 4095, -32768, 255)
    assert Entry.from_beats(entry.to_beats()) == entry
    descriptor = fmt.Descriptor(255, 2047, 15, 128, True, True, 4095)
    assert fmt.Descriptor.from_word(descriptor.to_word()) == descriptor
    assert descriptor.to_word() >> 60 == 8
    assert fmt.symbol_word(0x12, True, False, -7, 7) == 0x1287
    assert fmt.symbol_word(0x12, False, True, 1, -1) == 0x1263


# generated cases

@pytest.fixture(scope="module")
def cases():
    return {name: gen_cases.build(name) for name in gen_cases.BUILDERS}


def test_case_files_are_current(cases):
    for name, case in cases.items():
        folder = gen_cases.CASES / name
        assert (folder / "README.txt").read_text().splitlines()[0] == "generated by model/gen_cases.py, do not edit"
        assert (folder / "west.hex").read_text() == "".join(f"{word:016x}\n" for word in case.stream.words), name
        assert ubr_model.read_hex(folder / "sym.hex") == case.model.symbol_words(), name
        assert ubr_model.read_hex(folder / "rpt.hex") == case.model.report_words(), name
        assert (folder / "sent.hex").read_text() == gen_cases.GENERATED_HEX + "".join(
            f"{word:05x}\n" for word in case.sent_words()), name
        meta = ubr_model.read_hex(folder / "meta.hex")
        assert meta == [len(case.stream.words), len(case.model.symbol_words()), len(case.model.report_words()),
                        case.reset_point], name


def test_case_files_replay_through_the_model():
    for folder in sorted(path for path in gen_cases.CASES.iterdir() if path.is_dir()):
        words = ubr_model.read_hex(folder / "west.hex")
        meta = ubr_model.read_hex(folder / "meta.hex")
        reset_point = None if meta[3] == gen_cases.NO_RESET else meta[3]
        model = ubr_model.run_stream(words, reset_point)
        assert model.symbol_words() == ubr_model.read_hex(folder / "sym.hex"), folder.name
        assert model.report_words() == ubr_model.read_hex(folder / "rpt.hex"), folder.name
        assert not model.unfinished() and not model.order_hazards(), folder.name
        sent = [int(line, 16) for line in (folder / "sent.hex").read_text().splitlines() if not line.startswith("//")]
        assert [word & 0xFFC0 for word in sent] == [word & 0xFFC0 for word in model.symbol_words()], folder.name


def test_every_case_decides_its_transmitted_symbols(cases):
    for name, case in cases.items():
        rows = case.symbol_errors()
        assert len(rows) == len(case.model.bursts), name
        for burst, plan, errors in rows:
            assert errors == 0 or plan.edge, (name, burst.tag)
    assert sum(burst.count for burst in cases["workload"].model.bursts) > 7500
    assert len(cases["acquisition"].model.bursts) == 10
    assert [plan.tag for plan in cases["acquisition"].plans if plan.edge] == [0xD9]


def test_checked_decisions_are_the_symbols_sent(cases):
    wrong = [(name, burst.tag, len(missed), len(checked)) for name, case in cases.items()
             for burst, _, checked, missed, _ in case.checked_wrong() if missed]
    assert not wrong, "bursts with checked decisions that are not the symbols sent (case, tag, wrong, checked): " \
        + ", ".join(f"({name}, {tag:02x}, {count}, {total})" for name, tag, count, total in wrong)


def test_start_checks_separate_the_candidates(cases):
    # from the stored offset's own candidate every checked decision is the symbol sent, and from a candidate one
    # sample early or late some are not
    case = cases["offsets"]
    checks = [(burst, plan, checked, check) for burst, plan, checked, check in case.sent if check]
    assert len(checks) == sum(1 for plan in case.plans if plan.start_check) >= 50
    for burst, plan, checked, check in checks[::6]:
        entry = Entry.from_bits(burst.read_bits)
        start = start_state(burst.first_samples, burst.profile, entry)
        wrong = []
        for side in (-1, 0, 1):
            position = check.arrival + check.stored + side * 4096
            result = track(burst.samples, burst.count, burst.profile, burst.gains, entry,
                           replace(start, position=position))
            wrong.append(sum(1 for n in checked if result.decisions[n] != plan.symbols[n]))
        assert wrong[1] == 0 and wrong[0] > 0 and wrong[2] > 0, (burst.tag, wrong)
        assert (wrong[0], wrong[2]) == check.neighbours
        assert set(range(burst.profile.pre_len, burst.count)) <= checked
    assert min(check.window for _, _, _, check in checks) >= 4


def concurrent(model):
    return max(burst.opened_at for burst in model.bursts) < min(burst.closed_at for burst in model.bursts)


def test_workload_and_seven_run_concurrently(cases):
    assert len(cases["workload"].model.bursts) == 8 and concurrent(cases["workload"].model)
    assert len(cases["seven"].model.bursts) == 7 and concurrent(cases["seven"].model)
    modulations = {burst.profile.effective_modulation for burst in cases["workload"].model.bursts}
    assert modulations == {0, 1, 2, 3, 4}
    assert {burst.profile.modulation for burst in cases["modulations"].model.bursts} == set(range(8))
    assert {Case.profile_index(burst) for burst in cases["modulations"].model.bursts} == set(range(16))
    assert {burst.gains for burst in cases["modulations"].model.bursts} == {spec.gains for spec in PROFILES.values()}


def test_config_case(cases):
    model = cases["config"].model
    by_tag = {burst.tag: burst for burst in model.bursts}
    first, second, third = by_tag[0x80], by_tag[0x83], by_tag[0x86]
    assert first.dropped and not second.dropped
    written = [position for target, address, position in model.config_log
               if target == fmt.TARGET_ENTRY and address == first.entry]
    assert first.opened_at < written[-1] < first.closed_at
    assert Entry.from_bits(second.read_bits).freq == 30
    read = Entry.from_bits(third.read_bits)
    assert (read.timing, read.freq, read.gain) == (second.result.t_new, second.result.f_new, second.result.g_new)
    assert by_tag[0x81].gains == PROFILES[0].gains and by_tag[0x84].gains != PROFILES[0].gains
    assert by_tag[0x85].profile == PROFILES[1].profile


def test_entry_case(cases):
    model = cases["entry"].model
    by_tag = {burst.tag: burst for burst in model.bursts}
    long_burst, short_burst = by_tag[0x90], by_tag[0x98]
    assert short_burst.entry == long_burst.entry
    assert short_burst.opened_at == long_burst.closed_at + 1
    assert len(model.open) == 0
    others_open = [burst for burst in model.bursts if burst.opened_at < short_burst.opened_at < burst.closed_at]
    assert len(others_open) == 7
    read = Entry.from_bits(short_burst.read_bits)
    assert (read.timing, read.freq, read.gain) == (long_burst.result.t_new, long_burst.result.f_new,
                                                   long_burst.result.g_new)


def test_errors_case(cases):
    model = cases["errors"].model
    codes = sorted(code for code, _, _ in errors_of(model))
    assert codes == [1, 2, 3, 4] + [5] * 6
    long_bursts = [burst for burst in model.bursts if burst.profile.pre_len > 28]
    assert sorted(burst.profile.pre_len for burst in long_bursts) == [29, 30, 31, 32]
    for burst in long_bursts:
        window = burst.profile.window_beats()
        assert len(burst.first_samples) == 3 * window
        assert (5, burst.tag, burst.entry) in errors_of(model)
        rejected = [position for position, word in model.reports
                    if word >> 60 == 5 and (word >> 52) & 0xFF == burst.tag]
        assert fmt.Descriptor.from_word(cases["errors"].stream.words[rejected[0]]).length == window - 1
        assert rejected[0] < burst.opened_at
    by_tag = {}
    for burst in model.bursts:
        by_tag.setdefault(burst.tag, []).append(burst)
    old, reused = by_tag[0xA0]
    assert reused.opened_at == old.closed_at + 1
    late = by_tag[0xB8][0]
    last_beat = late.sample_beats[-1]
    assert late.done_not_before() < last_beat
    assert late.result.last_sample < len(late.samples) - 3
    newcomer = by_tag[0xB9][0]
    assert late.done_not_before() < newcomer.opened_at < last_beat


def test_offsets_case(cases):
    model = cases["offsets"].model
    by_tag = {burst.tag: burst for burst in model.bursts}
    assert by_tag[0xC0].result.start.peak == 0
    assert by_tag[0xC1].result.start.peak == 8 and by_tag[0xC3].result.start.peak == 8
    assert by_tag[0xC1].result.last_sample >= len(by_tag[0xC1].samples)
    assert by_tag[0xC2].read_bits >> 120 & 0xFFF == 4095
    first, second = by_tag[0xC4], by_tag[0xC5]
    assert first.result.start.peak == 3 and first.result.start.step_back == 0
    assert second.result.start.peak == 4 and second.result.start.step_back == -1
    assert second.result.start.position == 3 * 4096 + first.result.t_new
    tied = by_tag[0xC6]
    assert tied.result.start.peak == 3 and tied.result.start.magnitudes[3] == tied.result.start.magnitudes[4]
    edge = by_tag[0xC7]
    edge_plan = [plan for plan in cases["offsets"].plans if plan.tag == 0xC7][0]
    assert Entry.from_bits(edge.read_bits).timing in gen_cases.step_back_edge(edge_plan)
    assert edge.result.start.magnitudes[edge.result.start.peak + 1] & 2
    assert by_tag[0xC8].result.start.peak == 7 and by_tag[0xC8].result.start.step_back == 0

    # the late start example
    example = by_tag[0x20]
    assert example.profile == gen_cases.LATE_START_SPEC.profile and example.profile.pattern == 0x804F011E617917A7
    assert (example.profile.modulation, example.profile.pre_len, example.profile.pre_level_code) == (4, 24, 3)
    assert example.gains == Gains(7, 9, 10, 14, 4) and example.count == 200 and len(example.samples) == 420
    sums = correlate(example.first_samples, example.profile)
    assert [abs(real) + abs(imag) for real, imag in sums] == [1770, 2736, 1500, 994, 3768, 5622, 8596, 12334, 12450]
    read = Entry.from_bits(example.read_bits)
    assert (read.timing, read.freq, read.gain) == (1843, 0, 241)
    assert read.taps == ((0, 0), (511, 0)) + ((0, 0),) * 4

    # clean bursts between samples 7 and 7.5
    plans = {plan.tag: plan for plan in cases["offsets"].plans}
    late = [plans[burst.tag] for burst in model.bursts if plans[burst.tag].start_check
            and 7.0 <= plans[burst.tag].timing <= 7.5]
    for modulation in (fmt.MOD_16QAM, fmt.MOD_64QAM):
        timings = [plan.timing for plan in late if plan.spec.profile.modulation == modulation]
        assert min(timings) <= 7.1 and sum(1 for timing in timings if 7.42 <= timing <= 7.49) >= 3

    # chains: each burst reads what the one before wrote back, and arrives 0.15 to 0.25 sample later
    chains = {}
    for burst in model.bursts:
        if 640 <= burst.entry < 650:
            chains.setdefault(burst.entry, []).append(burst)
    assert len(chains) == 3
    for bursts in chains.values():
        assert len(bursts) >= 10
        for before, after in zip(bursts, bursts[1:]):
            read = Entry.from_bits(after.read_bits)
            assert (read.timing, read.freq, read.gain) == (before.result.t_new, before.result.f_new,
                                                           before.result.g_new)
            assert 0.15 <= plans[after.tag].timing - plans[before.tag].timing <= 0.25
            assert after.opened_at > before.closed_at
    spans = sorted((plans[bursts[0].tag].timing, plans[bursts[-1].tag].timing) for bursts in chains.values())
    assert spans[0][0] == 0.0 and spans[0][1] >= 2.0 and spans[1][0] <= 3.5 <= 4.5 <= spans[1][1]
    assert spans[2][1] >= 7.8


def test_stall_case_gain_change_while_open(cases):
    model = cases["stall"].model
    change = [position for target, address, position in model.config_log
              if target == fmt.TARGET_GAINS and address == 0][-1]
    profile_zero = [burst for burst in model.bursts if burst.profile == PROFILES[0].profile]
    held = [burst for burst in profile_zero if burst.opened_at < change < burst.closed_at]
    assert held and all(burst.gains == PROFILES[0].gains for burst in held)
    later = [burst for burst in profile_zero if burst.opened_at > change]
    assert 0x70 in [burst.tag for burst in later]
    assert {burst.gains for burst in later} == {Gains(3, 5, 5, 13, 5)}


def test_stall_case_bursts_end_together(cases):
    case = cases["stall"]
    model = case.model
    groups = {}
    for burst in model.bursts:
        if 0x78 <= burst.tag < 0x78 + 8 * gen_cases.GROUPS_ENDING_TOGETHER:
            groups.setdefault((burst.tag - 0x78) // 8, []).append(burst)
    assert len(groups) == gen_cases.GROUPS_ENDING_TOGETHER
    codes = [code for code, _, _ in errors_of(model)]
    assert codes == [3, 5] * 2 * gen_cases.GROUPS_ENDING_TOGETHER
    for members in groups.values():
        assert len(members) == 8
        last_beats = [burst.sample_beats[-1] for burst in members]
        # the last beat is the one that the last symbol alone needs, and the last beats are sent back to back
        assert max(last_beats) - min(last_beats) == 2 * 7
        for burst in members:
            assert burst.done_not_before() == burst.sample_beats[-1]
            assert burst.result.last_sample // 3 == len(burst.sample_beats) - 1
            assert burst.closed_at == burst.sample_beats[-1]
        # nothing but reserved beats in the gap before the last beats
        gap = case.stream.words[min(last_beats) - 1 - 400:min(last_beats) - 1]
        assert all(fmt.beat_kind(word) == 0xF for word in gap)


def test_reset_and_rate_cases(cases):
    reset = cases["reset"]
    assert reset.reset_point != gen_cases.NO_RESET
    assert [code for code, _, _ in errors_of(reset.model)] == [3, 3]
    assert 0x21 in [burst.tag for burst in reset.model.bursts]
    words = reset.stream.words
    assert fmt.beat_kind(words[reset.reset_point - 1]) == fmt.KIND_CONFIG_DATA
    first = fmt.Descriptor.from_word(words[reset.reset_point])
    assert fmt.beat_kind(words[reset.reset_point]) == fmt.KIND_DESCRIPTOR and not first.first and first.tag == 0x21
    before = ubr_model.UbrModel().run(words[:reset.reset_point])
    closed = sorted(burst.count for burst in before.bursts if burst.closed_at >= 0)
    assert closed == sorted(gen_cases.RESET_SHORT_BURSTS)
    rate = cases["rate655"].model
    assert sum(1 for word in cases["rate655"].stream.words if fmt.beat_kind(word) == 0xF) >= 40
    assert max(sum(1 for other in rate.bursts if other.opened_at <= burst.opened_at < other.closed_at)
               for burst in rate.bursts) <= 6
