from dataclasses import dataclass, field

from .formats import MOD_8QAM, MOD_16QAM, MOD_32QAM, MOD_64QAM, MOD_QPSK, MAX_TAPS, symbol_word
from .numerics import COS, PHASE_MOD, SIN, cordic_phase, rnd, sat, usat

PEAK_OFFSETS = 9
ONE_SAMPLE = 4096
ONE_SYMBOL = 8192
DEFAULT_EQ_TAPS = 4

SLICER_LIMITS = {
    MOD_QPSK: (1, 1),
    MOD_8QAM: (3, 1),
    MOD_16QAM: (3, 3),
    MOD_32QAM: (5, 5),
    MOD_64QAM: (7, 7),
}


@dataclass
class Start:
    peak: int
    step_back: int
    position: int
    theta: int
    freq: int
    gain: int
    phase: int
    magnitudes: list


@dataclass
class BurstResult:
    start: Start
    decisions: list
    t_new: int
    f_new: int
    g_new: int
    last_sample: int
    trace: list = field(default_factory=list)

    def symbol_words(self, tag, pre_len):
        count = len(self.decisions)
        return [symbol_word(tag, n < pre_len, n == count - 1, d_i, d_q)
                for n, (d_i, d_q) in enumerate(self.decisions)]


# preamble correlator

def correlate(samples, profile):
    sums = []
    for k in range(PEAK_OFFSETS):
        total_re = 0
        total_im = 0
        for n in range(profile.pre_len):
            m = k + 2 * n
            if m >= len(samples):
                break
            p_i, p_q = profile.preamble_symbol(n)
            x_i, x_q = samples[m]
            total_re += p_i * x_i + p_q * x_q
            total_im += p_i * x_q - p_q * x_i
        sums.append((total_re, total_im))
    return sums


def peak_index(magnitudes):
    best = 0
    for k in range(1, len(magnitudes)):
        if magnitudes[k] > magnitudes[best]:
            best = k
    return best


# start state

def metric(total_re, total_im):
    larger = max(abs(total_re), abs(total_im))
    smaller = min(abs(total_re), abs(total_im))
    return max(larger, larger - (larger >> 3) + (smaller >> 1))


def end_neighbour(magnitudes, peak, other):
    # the pulse's curvature stands in for the metric beyond the range
    return 2 * magnitudes[peak] - other - rnd(3 * magnitudes[peak], 2)


def fractional_step_back(magnitudes, peak, timing):
    last = len(magnitudes) - 1
    below = magnitudes[peak - 1] if peak > 0 else end_neighbour(magnitudes, peak, magnitudes[peak + 1])
    above = magnitudes[peak + 1] if peak < last else end_neighbour(magnitudes, peak, magnitudes[peak - 1])
    slope = above - below
    curvature = 2 * magnitudes[peak] - above - below
    # the estimate stays within the searched range
    if peak == last:
        slope = min(slope, 0)
    if peak == 0:
        slope = max(slope, 0)
    if (2 * timing - ONE_SAMPLE) * curvature > ONE_SAMPLE * slope:
        return -1
    return 0


def start_state(first_segment, profile, entry):
    sums = correlate(first_segment, profile)
    magnitudes = [metric(re, im) for re, im in sums]
    peak = peak_index(magnitudes)
    phase = cordic_phase(*sums[peak])
    step = fractional_step_back(magnitudes, peak, entry.timing)
    position = max(0, (peak + step) * ONE_SAMPLE + entry.timing)
    # the correlation phase belongs to the middle of the preamble ("A Study on a New Carrier Recovery Algorithm
    # for Coherent Burst-mode Communication Systems", section 2.C), so it is taken back to symbol 0
    theta = (phase - rnd(entry.freq * (profile.pre_len - 1), 1)) % PHASE_MOD
    return Start(peak, step, position, theta, entry.freq * 256, entry.gain * 256, phase, magnitudes)


# cubic lagrange interpolator in farrow form

def farrow(before, at, after, after2, mu):
    a3 = -before + 3 * at - 3 * after + after2
    a2 = 3 * before - 6 * at + 3 * after
    a1 = -2 * before - 3 * at + 6 * after - after2
    a0 = 6 * at
    h2 = a2 + rnd(a3 * mu, 8)
    h1 = a1 + rnd(h2 * mu, 8)
    h0 = a0 + rnd(h1 * mu, 8)
    return sat(rnd(h0 * 683, 12), 10)


# slicer

def slice_symbol(z_i, z_q, modulation):
    limit_i, limit_q = SLICER_LIMITS.get(modulation, SLICER_LIMITS[MOD_QPSK])
    d_i = max(-limit_i, min(limit_i, 2 * (z_i >> 9) + 1))
    d_q = max(-limit_q, min(limit_q, 2 * (z_q >> 9) + 1))
    if modulation == MOD_32QAM and abs(d_i) == 5 and abs(d_q) == 5:
        if abs(z_i) >= abs(z_q):
            d_q = 3 if d_q > 0 else -3
        else:
            d_i = 3 if d_i > 0 else -3
    return d_i, d_q


def track(samples, count, profile, gains, entry, start, eq_taps=DEFAULT_EQ_TAPS, keep_trace=False):
    length = len(samples)

    def sample(m):
        return samples[m] if 0 <= m < length else (0, 0)

    taps = entry.taps[:eq_taps]
    modulation = profile.effective_modulation
    level = profile.level
    position = start.position
    theta = start.theta
    freq = start.freq
    gain = start.gain
    rate = 0
    corrections = [0, 0, 0]
    delay_line = [(0, 0)] * (MAX_TAPS - 2)
    previous_ref = (0, 0)
    previous_z = (0, 0)
    decisions = []
    trace = []
    last_sample = 0

    for n in range(count):
        # interpolator: two outputs, at position and one sample later
        q8 = rnd(position, 4)
        index = q8 >> 8
        mu = q8 & 255
        window = [sample(index + d) for d in range(-1, 4)]
        last_sample = index + 3
        even = (farrow(window[0][0], window[1][0], window[2][0], window[3][0], mu),
                farrow(window[0][1], window[1][1], window[2][1], window[3][1], mu))
        odd = (farrow(window[1][0], window[2][0], window[3][0], window[4][0], mu),
               farrow(window[1][1], window[2][1], window[3][1], window[4][1], mu))

        # equalizer
        line = [odd, even] + delay_line
        acc_i = 0
        acc_q = 0
        for (w_i, w_q), (e_i, e_q) in zip(taps, line):
            acc_i += w_i * e_i - w_q * e_q
            acc_q += w_i * e_q + w_q * e_i
        delay_line = line[:MAX_TAPS - 2]
        q_i = sat(rnd(acc_i, 9), 12)
        q_q = sat(rnd(acc_q, 9), 12)

        # gain
        gain_now = usat(rnd(gain, 8), 8)
        v_i = sat(rnd(q_i * gain_now, 5), 13)
        v_q = sat(rnd(q_q * gain_now, 5), 13)

        # derotator
        address = rnd(theta, 6) % 1024
        cos_value = COS[address]
        sin_value = SIN[address]
        z_i = sat(rnd(v_i * cos_value + v_q * sin_value, 9), 12)
        z_q = sat(rnd(v_q * cos_value - v_i * sin_value, 9), 12)

        # slicer and loop reference
        decision = slice_symbol(z_i, z_q, modulation)
        decisions.append(decision)
        if n < profile.pre_len:
            p_i, p_q = profile.preamble_symbol(n)
            ref = (level * p_i, level * p_q)
        else:
            ref = decision
        r_i, r_q = ref

        # carrier loop: decision-directed second-order dpll ("A Study on a New Carrier Recovery Algorithm for
        # Coherent Burst-mode Communication Systems", section 2.D) with power-of-two coefficients in place of C1
        # and C2 ("DPLL implementation in carrier acquisition and tracking for burst DS-CDMA receivers", section
        # "Classical second-order-DPLL architecture in DS-CDMA system", eq. 1 and 2)
        error = z_q * r_i - z_i * r_q
        freq = sat(freq + rnd(error * 256, gains.ki), 24)
        theta_next = (theta + rnd(freq, 8) + rnd(error * 16, gains.kp)) % PHASE_MOD

        # gain loop
        gain_error = 256 * (abs(r_i) + abs(r_q)) - (abs(z_i) + abs(z_q))
        gain = usat(gain + rnd(gain_error * 16, gains.kg), 16)

        # timing loop: mueller-muller detector, correction lands three symbols later
        if n == 0:
            timing_error = 0
        else:
            timing_error = (previous_ref[0] * z_i + previous_ref[1] * z_q) - (r_i * previous_z[0] + r_q * previous_z[1])
        rate = sat(rate + rnd(timing_error * 16, gains.kti), 20)
        correction = sat(rnd(timing_error * 16, gains.ktp) + rnd(rate, 4), 12)
        corrections = corrections[1:] + [correction]

        if keep_trace:
            trace.append(dict(position=position, mu=mu, q=(q_i, q_q), v=(v_i, v_q), z=(z_i, z_q), theta=theta,
                              freq=freq, gain=gain, decision=decision, error=error, timing_error=timing_error,
                              correction=correction))

        last_position = position
        position = position + ONE_SYMBOL + corrections[0]
        theta = theta_next
        previous_ref = ref
        previous_z = (z_i, z_q)

    t_new = last_position & (ONE_SAMPLE - 1)
    f_new = sat(rnd(freq, 8), 16)
    g_new = usat(rnd(gain, 8), 8)
    return BurstResult(start, decisions, t_new, f_new, g_new, last_sample, trace)
