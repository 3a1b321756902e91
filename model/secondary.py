"""Bit-exact model of the secondary step (read-back, FFT, channel estimate, SSS match)."""

import math

import search

SAMPLE_RATE = 3840000
COUNT_MASK = (1 << 24) - 1
MIN_PERIOD = 2048
LEAD = 64
SSS_OFFSET = 274
FREEZE_OFFSET = 456
SEARCH_SPAN = 4
PHASE_BITS = 20
INC_SCALE = 17896
CORDIC_STEPS = 14


# Number utilities

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bit_length_index(value):
    return value.bit_length() - 1 if value > 0 else 0


def bitrev7(value):
    return int(format(value, "07b")[::-1], 2)


# Sine table, 2 pi m / 256 in Q1.14

SINE = [int(math.floor(16384 * math.sin(2 * math.pi * r / 256) + 0.5)) for r in range(65)]


def cos_sin(index):
    quadrant = (index >> 6) & 3
    r = index & 63
    if quadrant == 0:
        return SINE[64 - r], SINE[r]
    if quadrant == 1:
        return -SINE[r], SINE[64 - r]
    if quadrant == 2:
        return -SINE[64 - r], -SINE[r]
    return SINE[r], -SINE[64 - r]


def rotate(x, index):
    """x times exp(-j 2 pi index / 256), Q1.14 coefficients, rounded."""
    c, s = cos_sin(index)
    wr, wi = c, -s
    pi = x[0] * wr - x[1] * wi
    pq = x[0] * wi + x[1] * wr
    return (pi + 8192) >> 14, (pq + 8192) >> 14


# Oscillator

def nco_increment(freq_hz):
    return (freq_hz * INC_SCALE + 32768) >> 16


def nco_index(phase):
    return ((phase + 2048) >> 12) & 255


# Sequences of TS 38.211, 7.4.2

def m_sequence(taps):
    x = [0, 1, 1, 0, 1, 1, 1] if taps == "pss" else [1, 0, 0, 0, 0, 0, 0]
    while len(x) < 127:
        i = len(x) - 7
        if taps == "x1":
            x.append((x[i + 1] + x[i]) % 2)
        else:
            x.append((x[i + 4] + x[i]) % 2)
    return x


X_PSS = m_sequence("pss")
X0 = m_sequence("x0")
X1 = m_sequence("x1")


def d_pss(n, seq):
    return 1 - 2 * X_PSS[(n + 43 * seq) % 127]


def d_sss(n, nid1, seq):
    m0 = 15 * (nid1 // 112) + 5 * seq
    m1 = nid1 % 112
    return (1 - 2 * X0[(n + m0) % 127]) * (1 - 2 * X1[(n + m1) % 127])


def pss_coefficients(seq):
    coeff = []
    for t in range(128):
        re = 0.0
        im = 0.0
        for n in range(127):
            angle = 2 * math.pi * (n - 64) * t / 128
            re += d_pss(n, seq) * math.cos(angle)
            im += d_pss(n, seq) * math.sin(angle)
        # Parts that are zero in theory come out as tiny floats, so round before the sign
        coeff.append((1 if round(re, 9) >= 0 else -1, 1 if round(im, 9) >= 0 else -1))
    return coeff


PSS_COEFF = [pss_coefficients(q) for q in range(3)]


def half_bias(seq):
    """Angle between the two half correlations of the clean PSS, 65536 per turn."""
    halves = [0j, 0j]
    for t in range(128):
        value = sum(d_pss(n, seq) * complex(math.cos(2 * math.pi * (n - 64) * t / 128),
                                            math.sin(2 * math.pi * (n - 64) * t / 128)) for n in range(127))
        halves[t >> 6] += value * complex(PSS_COEFF[seq][t][0], -PSS_COEFF[seq][t][1])
    angle = math.atan2((halves[0].conjugate() * halves[1]).imag, (halves[0].conjugate() * halves[1]).real)
    return int(math.floor(angle * 65536 / (2 * math.pi) + 0.5))


PSS_BIAS = [half_bias(q) for q in range(3)]


# Ring access

def ring_sample(rings, antenna, count):
    word = rings[antenna][count % 512]
    return signed(word >> 14, 14), signed(word, 14)


# Burst prediction

def drift_correction(elapsed, hyp, carrier_mhz):
    """Samples by which the burst E = elapsed nominal samples on comes earlier, negative when it comes later."""
    h = hyp - 2
    if h == 0 or carrier_mhz == 0:
        return 0
    numerator = elapsed * abs(h)
    denominator = 100 * carrier_mhz
    correction = (2 * numerator + denominator) // (2 * denominator)
    return correction if h > 0 else -correction


def predict(pos, hyp, now, period, carrier_mhz):
    """The first burst E = kT on for which pos + E lies at least LEAD samples after now and, where the correction
    moves the burst earlier, the corrected position Q does too. Returns (Q, E)."""
    period = max(period, MIN_PERIOD)
    elapsed = period
    while signed(pos + elapsed - now, 24) < LEAD:
        elapsed += period
    while (drift_correction(elapsed, hyp, carrier_mhz) > 0
           and signed(pos + elapsed - drift_correction(elapsed, hyp, carrier_mhz) - now, 24) < LEAD):
        elapsed += period
    return (pos + elapsed - drift_correction(elapsed, hyp, carrier_mhz)) & COUNT_MASK, elapsed


# Pass 1

def correlate(z, seq, offset):
    """Half sums of z[offset + t] conj(c[t]) over t < 64 and t >= 64."""
    halves = [[0, 0], [0, 0]]
    for t in range(128):
        cr, ci = PSS_COEFF[seq][t]
        zi, zq = z[offset + t]
        half = halves[t >> 6]
        half[0] += zi * cr + zq * ci
        half[1] += zq * cr - zi * ci
    return halves


def derotated(rings, antenna, start, length, increment, first=0):
    out = []
    phase = (increment * first) & ((1 << PHASE_BITS) - 1)
    for m in range(length):
        out.append(rotate(ring_sample(rings, antenna, start + m), nco_index(phase)))
        phase = (phase + increment) & ((1 << PHASE_BITS) - 1)
    return out


def fine_fraction(minus, centre, plus):
    return search.fine_timing(centre, minus, plus)


CORDIC_ATAN = [int(math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5)) for i in range(CORDIC_STEPS)]


def cordic_angle(x, y):
    """Angle of x + jy, 65536 per turn, 16-bit signed."""
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ATAN[i]
    return signed(angle, 16)


def pass_one(rings, position, seq, freq_hz):
    increment = nco_increment(freq_hz)
    start = position - SEARCH_SPAN
    level = 0
    for antenna in range(4):
        for m in range(136):
            i, q = ring_sample(rings, antenna, start + m)
            level = max(level, abs(i), abs(q))
    metric = [0] * 9
    for j in range(9):
        for antenna in range(4):
            z = derotated(rings, antenna, start + j, 128, increment)
            halves = correlate(z, seq, 0)
            ci = (halves[0][0] + halves[1][0]) >> 8
            cq = (halves[0][1] + halves[1][1]) >> 8
            metric[j] += ci * ci + cq * cq
    best = 0
    for j in range(1, 9):
        if metric[j] > metric[best]:
            best = j
    frac = 0
    if 0 < best < 8:
        frac = fine_fraction(metric[best - 1], metric[best], metric[best + 1])
    found = (start + best) & COUNT_MASK

    # The fraction's tests end after the first one at the edges, for equal neighbours and at the clamp
    early = best in (0, 8) or metric[best - 1] == metric[best + 1] or abs(frac) == 8

    zi = 0
    zq = 0
    for antenna in range(4):
        z = derotated(rings, antenna, found, 128, increment)
        halves = correlate(z, seq, 0)
        ai, aq = halves[0][0] >> 7, halves[0][1] >> 7
        bi, bq = halves[1][0] >> 7, halves[1][1] >> 7
        zi += ai * bi + aq * bq
        zq += ai * bq - aq * bi
    angle = signed(cordic_angle(zi, zq) - PSS_BIAS[seq], 16)
    residual = (angle * 30000 + 16384) >> 15
    return {
        "metric": metric,
        "best": best,
        "pos": found,
        "frac": frac,
        "early": early,
        "level": level.bit_length(),
        "z": (zi, zq),
        "angle": angle,
        "residual_hz": residual,
        "freq_hz": saturate(freq_hz + residual, 16),
    }


# FFT

def twiddle_index(stage, butterfly):
    half = 1 << stage
    return ((butterfly & (half - 1)) << (6 - stage)) * 2


def butterfly_addresses(stage, butterfly):
    half = 1 << stage
    a = ((butterfly >> stage) << (stage + 1)) | (butterfly & (half - 1))
    return a, a + half


def fft128(buffer):
    """In place on a 128-entry list loaded in bit-reversed order."""
    for stage in range(7):
        for k in range(64):
            a, b = butterfly_addresses(stage, k)
            ti, tq = rotate(buffer[b], twiddle_index(stage, k))
            xi, xq = buffer[a]
            buffer[a] = (saturate((xi + ti + 1) >> 1, 16), saturate((xq + tq + 1) >> 1, 16))
            buffer[b] = (saturate((xi - ti + 1) >> 1, 16), saturate((xq - tq + 1) >> 1, 16))
    return buffer


def load_and_fft(rings, antenna, start, increment, first):
    z = derotated(rings, antenna, start, 128, increment, first)
    buffer = [None] * 128
    for t in range(128):
        buffer[bitrev7(t)] = z[t]
    return fft128(buffer)


def pack_iq(value, bits):
    mask = (1 << bits) - 1
    return ((value[0] & mask) << bits) | (value[1] & mask)


# Whole step

def channel_shift(level):
    return max(0, level - 10)


def channel_estimate(y, seq, shift):
    """H of elements 0..127 from one PSS FFT: the bins times d(n), summed over each group of eight elements and
    divided by 8 with the channel shift. Group 15 has seven elements, and H[127] is 0."""
    h = []
    for group in range(16):
        sum_i = 0
        sum_q = 0
        for n in range(8 * group, min(8 * group + 8, 127)):
            d = d_pss(n, seq)
            yi, yq = y[n ^ 64]
            sum_i += yi * d
            sum_q += yq * d
        value = (saturate(round_shift(sum_i, shift + 3), 8), saturate(round_shift(sum_q, shift + 3), 8))
        h.extend([value] * 8)
    h[127] = (0, 0)
    return h


def pass_two(rings, found, seq, freq_hz, level, fft_image, chan_image):
    increment = nco_increment(freq_hz)
    shift = channel_shift(level)
    channel = []
    for antenna in range(4):
        y = load_and_fft(rings, antenna, found, increment, 0)
        h = channel_estimate(y, seq, shift)

        # One word per group, the value in both halves; words 16 to 63 of the antenna are left as they are
        for group in range(16):
            half = pack_iq(h[8 * group], 8)
            chan_image[antenna * 64 + group] = (half << 16) | half
        channel.append(h)
        fft_image[0:128] = [pack_iq(v, 16) for v in y]

    u = [(0, 0)] * 128
    for antenna in range(4):
        y = load_and_fft(rings, antenna, found + SSS_OFFSET, increment, SSS_OFFSET)
        for n in range(128):
            hi, hq = channel[antenna][n]
            yi, yq = y[n ^ 64]
            pi = round_shift(hi * yi + hq * yq, shift + 2)
            pq = round_shift(hi * yq - hq * yi, shift + 2)
            u[n] = (saturate(u[n][0] + pi, 16), saturate(u[n][1] + pq, 16))
        fft_image[0:128] = [pack_iq(v, 16) for v in y]
    fft_image[128:256] = [pack_iq(v, 16) for v in u]
    return u, shift


def sss_match(u, seq):
    best_score = -1
    best_nid1 = 0
    for nid1 in range(336):
        zi = 0
        zq = 0
        for n in range(127):
            d = d_sss(n, nid1, seq)
            zi += u[n][0] * d
            zq += u[n][1] * d
        si = zi >> 7
        sq = zq >> 7
        score = si * si + sq * sq
        if score > best_score:
            best_score = score
            best_nid1 = nid1
    return best_nid1, best_score


def report_word(result):
    return ((result["kind"] & 3) << 62
            | (result["pci"] & 0x3FF) << 52
            | (result["pos"] & COUNT_MASK) << 28
            | (result["frac"] & 0x1F) << 23
            | (result["freq_hz"] & 0xFFFF) << 7
            | (result["quality"] & 0x7F))


# The step writes words 0 to 15 of each antenna's 64 in the channel SRAM. The bench runs MBIST before each search
# whose buffers it reads, so the other words hold the March test's last background, the checkerboard.
MARCH_BACKGROUND = [0xAAAAAAAA if k % 2 else 0x55555555 for k in range(256)]


def identify(rings, position, seq, hyp, fft_image=None, chan_image=None):
    """One candidate whose burst has been captured at the predicted position."""
    fft_image = fft_image if fft_image is not None else [0] * 256
    chan_image = chan_image if chan_image is not None else list(MARCH_BACKGROUND)
    first = pass_one(rings, position, seq, (hyp - 2) * 10000)
    u, shift = pass_two(rings, first["pos"], seq, first["freq_hz"], first["level"], fft_image, chan_image)
    nid1, score = sss_match(u, seq)
    result = {
        "kind": 1,
        "pci": 3 * nid1 + seq,
        "pos": first["pos"],
        "frac": first["frac"],
        "freq_hz": first["freq_hz"],
        "quality": min(bit_length_index(score), 127),
        "score": score,
        "nid1": nid1,
        "shift": shift,
        "pass_one": first,
    }
    result["word"] = report_word(result)
    return result, fft_image, chan_image


def track(rings, position, freq_hz, pci):
    first = pass_one(rings, position, pci % 3, freq_hz)
    result = {
        "kind": 2,
        "pci": pci,
        "pos": first["pos"],
        "frac": first["frac"],
        "freq_hz": first["freq_hz"],
        "quality": min(bit_length_index(first["metric"][first["best"]]), 127),
        "residual_hz": saturate(first["residual_hz"], 16),
        "pass_one": first,
    }
    result["word"] = report_word(result)
    return result


def secondary_step(rings, candidate, now, period, carrier_mhz, fft_image=None, chan_image=None):
    """Candidate is a dict with pos, seq, hyp, frac, metric; rings as captured for the predicted burst."""
    position, _ = predict(candidate["pos"], candidate["hyp"], now, period, carrier_mhz)
    result, fft_image, chan_image = identify(rings, position, candidate["seq"], candidate["hyp"], fft_image, chan_image)
    result["predicted"] = position
    result["cap_count"] = (position + FREEZE_OFFSET) & COUNT_MASK
    return result, fft_image, chan_image
