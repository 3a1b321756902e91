"""Bit-exact model of one antenna partition: quantizer, PSS correlator, rotator, metric and ring."""

import numpy as np

SYMBOL = 128
SEGMENT = 16
SEGMENTS = SYMBOL // SEGMENT
HYPS = 5
SEQS = 3
COUNT_MOD = 1 << 24
RING = 512
METRIC_MAX = 65535


# PSS sequences and correlator coefficients

def m_sequence_pss():
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(127 - 7):
        x.append((x[i + 4] + x[i]) % 2)
    return x


def pss_sequence(nid2):
    x = m_sequence_pss()
    return np.array([1 - 2 * x[(n + 43 * nid2) % 127] for n in range(127)])


def pss_time(nid2):
    d = pss_sequence(nid2)
    t = np.arange(SYMBOL)
    bins = np.arange(127) - 64
    return (d[None, :] * np.exp(2j * np.pi * np.outer(t, bins) / SYMBOL)).sum(axis=1)


def pss_coefficients(nid2):
    """Sign coefficients c[t] = sgn(Re p[t]) + j sgn(Im p[t]), sgn(0) = +1, as integer pairs."""
    p = pss_time(nid2)
    # Parts that are exactly zero come out as tiny floats, so we round before taking the sign.
    re = np.where(np.round(p.real, 9) < 0, -1, 1)
    im = np.where(np.round(p.imag, 9) < 0, -1, 1)
    return re.astype(np.int64), im.astype(np.int64)


# Rotation constants

def rotation_constants():
    """Wc[h][s], Ws[h][s] for hypotheses -20, -10, 0, +10, +20 kHz and segments 0..7."""
    wc = np.zeros((HYPS, SEGMENTS), dtype=np.int64)
    ws = np.zeros((HYPS, SEGMENTS), dtype=np.int64)
    for h in range(HYPS):
        for s in range(SEGMENTS):
            angle = np.deg2rad((h - 2) * 15 * s)
            wc[h, s] = int(np.floor(256 * np.cos(angle) + 0.5))
            ws[h, s] = int(np.floor(-256 * np.sin(angle) + 0.5))
    return wc, ws


# Quantizer

def split_iq(sample):
    i = (sample >> 14) & 0x3FFF
    q = sample & 0x3FFF
    i = i - (1 << 14) if i & 0x2000 else i
    q = q - (1 << 14) if q & 0x2000 else q
    return i, q


def quantize(sample, qshift):
    i, q = split_iq(sample)
    qi = min(max(i >> qshift, -8), 7)
    qq = min(max(q >> qshift, -8), 7)
    return qi, qq


# Correlator

def segment_sums(ri, rq, start, lanes, nid2):
    """Segment sums S[lane, s] (I and Q) of positions start .. start+lanes-1."""
    cr, ci = pss_coefficients(nid2)
    idx = start + np.arange(lanes)[:, None] + np.arange(SYMBOL)[None, :]
    a = ri[idx]
    b = rq[idx]
    term_i = a * cr[None, :] + b * ci[None, :]
    term_q = b * cr[None, :] - a * ci[None, :]
    si = term_i.reshape(lanes, SEGMENTS, SEGMENT).sum(axis=2)
    sq = term_q.reshape(lanes, SEGMENTS, SEGMENT).sum(axis=2)
    return si, sq


def metrics(si, sq):
    """Five metrics per lane from the segment sums."""
    wc, ws = rotation_constants()
    lanes = si.shape[0]
    out = np.zeros((lanes, HYPS), dtype=np.int64)
    for h in range(HYPS):
        ri = (si * wc[h][None, :] - sq * ws[h][None, :] + 128) >> 8
        rq = (si * ws[h][None, :] + sq * wc[h][None, :] + 128) >> 8
        ti = ri.sum(axis=1)
        tq = rq.sum(axis=1)
        out[:, h] = np.minimum((ti * ti + tq * tq) >> 8, METRIC_MAX)
    return out


def correlate(samples_iq28, qshift, lanes, first_count=0):
    """Metric records in stream order for a partition that searches from the sample with count
    first_count on. samples_iq28[n] is the 28-bit sample with sample count n. Each record is
    (position, seq, [m0, m1, m2, m3, m4]) with hypothesis h = 0..4 meaning -20 .. +20 kHz.
    Only batches whose samples are all in the list are returned."""
    q = [quantize(int(x), qshift) for x in samples_iq28]
    ri = np.array([v[0] for v in q], dtype=np.int64)
    rq = np.array([v[1] for v in q], dtype=np.int64)
    records = []
    p0 = first_count
    while p0 + lanes + SYMBOL - 1 <= len(samples_iq28):
        for nid2 in range(SEQS):
            si, sq = segment_sums(ri, rq, p0, lanes, nid2)
            m = metrics(si, sq)
            for lane in range(lanes):
                pos = (p0 + lane) % COUNT_MOD
                records.append((pos, nid2, [int(v) for v in m[lane]]))
        p0 += lanes
    return records


def pack_metrics(values):
    word = 0
    for h, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * h)
    return word


# Ring

def ring_content(samples_iq28, cap_count):
    """Ring words after a capture frozen at sample count cap_count. Index j (count mod 512) holds
    the newest sample at or before cap_count with that index, or None if none was written."""
    ring = [None] * RING
    for count in range(min(cap_count + 1, len(samples_iq28))):
        ring[count % RING] = int(samples_iq28[count]) & 0x0FFFFFFF
    return ring


def ring_location(index):
    """(SRAM, word address) of a ring index: even indices in SRAM 0, odd in SRAM 1."""
    return index & 1, (index >> 1) & 0xFF


# Tables for the RTL

def coefficient_words():
    """Per sequence, 128-bit words of the negative-sign flags, bit t for tap t."""
    words = []
    for nid2 in range(SEQS):
        cr, ci = pss_coefficients(nid2)
        re_word = sum(1 << t for t in range(SYMBOL) if cr[t] < 0)
        im_word = sum(1 << t for t in range(SYMBOL) if ci[t] < 0)
        words.append((re_word, im_word))
    return words


if __name__ == "__main__":
    for nid2, (re_word, im_word) in enumerate(coefficient_words()):
        print(f"N_ID2 {nid2} re 128'h{re_word:032x} im 128'h{im_word:032x}")
    wc, ws = rotation_constants()
    print("Wc", wc.tolist())
    print("Ws", ws.tolist())
