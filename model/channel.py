# ============================================================================
# channel.py : 8PSK normal bursts through static T/2 channels
# ============================================================================

import numpy as np

# Training sequence code 0 of 3GPP TS 45.002, section 5.2.3, as 8PSK symbols
# with the symbol mapping of TS 45.004 (bit 0 gives symbol 0, bit 1 symbol 4).
TSC0 = [0, 0, 4, 0, 0, 4, 0, 4, 4, 4, 0, 0, 0, 0, 4, 0, 0, 0, 4, 0, 0, 4, 0, 4, 4, 4]

CHANNELS = {
    'flat':   [1.0],
    'urban':  [1.0, 0.6j, -0.3],
    'hilly':  [1.0, 0.0, 0.0, 0.5 - 0.3j, 0.2],
    'spread': [0.8, 0.5 + 0.2j, 0.0, -0.3j, 0.0, 0.15],
}

# Channel and pulse of the cases that name them
TWO_PATH = [0.8 + 0.3j, 0.0, 0.4 - 0.2j]
WIDE_PULSE = [0.12, 0.55, 1.0, 0.55, 0.12]

ACTIVE_SYMBOLS = 148
BURST_WORDS = 156


def train_registers(symbols):
    value = 0
    for k, s in enumerate(symbols):
        value |= (s & 7) << (3 * k)
    return value & 0x3FFFFFFF, (value >> 30) & 0x3FFFFFFF, (value >> 60) & 0x3FFFF


def burst_symbols(rng, training=TSC0):
    symbols = np.zeros(BURST_WORDS, dtype=int)
    symbols[3:61] = rng.integers(0, 8, 58)
    symbols[61:87] = training
    symbols[87:145] = rng.integers(0, 8, 58)
    return symbols


def pulse():
    t = np.arange(-4, 5) / 2.0
    return np.exp(-0.5 * (t / 0.6) ** 2)


def modulate(symbols, taps, shape=None):
    """T/2 samples of the rotated burst through pulse and channel, unit RMS"""
    n = np.arange(BURST_WORDS)
    points = np.exp(1j * np.pi / 4 * symbols) * np.exp(1j * 3 * np.pi / 8 * n)
    points[ACTIVE_SYMBOLS:] = 0
    up = np.zeros(2 * BURST_WORDS, complex)
    up[0::2] = points
    shape = pulse() if shape is None else np.asarray(shape)
    delay = (len(shape) - 1) // 2
    response = np.convolve(shape, np.asarray(taps, complex))
    r = np.convolve(up, response)[delay:delay + 2 * BURST_WORDS]
    return r / np.sqrt(np.mean(np.abs(r[:2 * ACTIVE_SYMBOLS]) ** 2))


def quantize(r):
    """complex samples (full scale 1.0) to Q1.15 halves, rounded and saturated"""
    i = np.clip(np.round(r.real * 32768), -32768, 32767).astype(int)
    q = np.clip(np.round(r.imag * 32768), -32768, 32767).astype(int)
    return i, q


def words_of(r):
    i, q = quantize(r)
    words = []
    for n in range(BURST_WORDS):
        i0, q0, i1, q1 = (int(value) for value in (i[2 * n], q[2 * n], i[2 * n + 1], q[2 * n + 1]))
        word = ((q1 & 0xFFFF) << 48) | ((i1 & 0xFFFF) << 32) | ((q0 & 0xFFFF) << 16) | (i0 & 0xFFFF)
        words.append(word)
    return words


def make_burst(rng, channel='urban', snr_db=20.0, level_dbfs=-12.0, training=TSC0,
               zero_words=None, fade_words=None, fade_db=60.0, shape=None):
    """returns (symbols, 156 sample words) of one burst

    level_dbfs is the RMS sample magnitude of the active part, before noise.
    zero_words (start, stop) forces a run of exactly zero words, fade_words
    attenuates a run by fade_db, both after the noise is added.
    """
    symbols = burst_symbols(rng, training)
    taps = CHANNELS[channel] if isinstance(channel, str) else channel
    r = modulate(symbols, taps, shape)
    noise = (rng.standard_normal(r.size) + 1j * rng.standard_normal(r.size)) * np.sqrt(0.5)
    r = (r + noise * 10 ** (-snr_db / 20)) * 10 ** (level_dbfs / 20)
    if fade_words is not None:
        r[2 * fade_words[0]:2 * fade_words[1]] *= 10 ** (-fade_db / 20)
    if zero_words is not None:
        r[2 * zero_words[0]:2 * zero_words[1]] = 0
    return symbols, words_of(r)
