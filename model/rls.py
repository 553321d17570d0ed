# ============================================================================
# rls.py : exact double-precision RLS equalizer of the same structure
# ============================================================================

import numpy as np

import arith

N_FF = 10
N_FB = 4
N = N_FF + N_FB
POINTS = np.array([complex(i, q) / 32768 for i, q in arith.POINTS])
MIDAMBLE = list(range(61, 87))
LEFT = list(range(60, 2, -1))
RIGHT = list(range(87, 145))

# Leading updates with a zero decision, after the first update of a pass on empty lines
LEADING = 4


def samples_of(words):
    """derotated burst words to complex T/2 samples"""
    r = np.zeros(2 * len(words), complex)
    for n, word in enumerate(words):
        i0, q0 = arith.unpack(word)
        i1, q1 = arith.unpack(word >> 32)
        r[2 * n] = complex(i0, q0) / 32768
        r[2 * n + 1] = complex(i1, q1) / 32768
    return r


def initial_energies(lam, energy, decision=1.0):
    """diagonal of the initial correlation, graded so that every time shift of the window agrees"""
    ff = energy * lam ** -(np.arange(N_FF) // 2)
    fb = decision * energy * lam ** -np.arange(N_FB)
    return np.concatenate([ff, fb])


def fixed_output(y):
    i = int(np.clip(np.round(y.real * 32768), -32768, 32767))
    q = int(np.clip(np.round(y.imag * 32768), -32768, 32767))
    return i, q


def run_pass(r, order, training, lam, energy, direction, out, decision=1.0):
    p = np.diag(1.0 / initial_energies(lam, energy, decision))
    w = np.zeros(N, complex)
    line = np.zeros(N_FF, complex)
    feedback = np.zeros(N_FB, complex)

    # The lines start cleared, and the leading updates load the first words with a zero decision
    leading = [order[0] - direction * k for k in range(LEADING, 0, -1)]
    for index, m in enumerate(leading + list(order)):
        newest = 2 * m + 4 if direction > 0 else 2 * m - 4
        for k in ((newest, newest + 1) if direction > 0 else (newest + 1, newest)):
            line = np.concatenate([[r[k] if 0 <= k < len(r) else 0], line[:-1]])
        u = np.concatenate([line, feedback])

        kt = p @ u / lam
        alpha = 1 + np.vdot(u, kt).real
        p = p / lam - np.outer(kt, kt.conj()) / alpha

        y = np.vdot(w, u)
        decision = arith.slice_symbol(*fixed_output(y))
        if index < len(leading):
            d = 0j
        elif m in training:
            d = POINTS[training[m]]
        else:
            d = POINTS[decision[0]]
            out[m] = decision
        w = w + kt * np.conj(d - y) / alpha
        feedback = np.concatenate([[d], feedback[:-1]])


def burst_scale(words):
    """largest left shift, up to 7, that keeps every half of the burst in range"""
    bits = 0
    for word in words:
        for k in range(4):
            half = (word >> (16 * k)) & 0xFFFF
            bits |= half ^ (0xFFFF if half & 0x8000 else 0)
    scale = 0
    while scale < 7 and not bits & (0x4000 >> scale):
        scale += 1
    return scale


def equalize(words, lam_register, energy_register, train_symbols, scale=False, decision=1.0):
    """decisions {symbol index: (symbol, reliability)} of one burst

    With scale, the samples are shifted by the burst scale and every initial energy by twice
    that, which leaves the sample entries' problem as it was and raises the decision entries'
    initial energy by the square of the scale. decision multiplies the decision entries' energy."""
    r = samples_of(words)
    lam = lam_register / 65536.0
    energy = arith.fvalue(arith.ffrom_energy(energy_register)).real
    if scale:
        shift = burst_scale(words)
        r = r * 2.0 ** shift
        energy = energy * 4.0 ** shift
    training = {61 + k: s for k, s in enumerate(train_symbols)}
    out = {}
    run_pass(r, MIDAMBLE[::-1] + LEFT, training, lam, energy, -1, out, decision)
    run_pass(r, MIDAMBLE + RIGHT, training, lam, energy, +1, out, decision)
    return out


def decision_stream(out, slot, carrier):
    """the 116 decisions in transmission order as (first, last, data16)"""
    order = list(range(3, 61)) + RIGHT
    stream = []
    for index, m in enumerate(order):
        symbol, reliability = out[m]
        data = (slot << 13) | (carrier << 11) | (reliability << 3) | symbol
        stream.append((index == 0, index == len(order) - 1, data))
    return stream
