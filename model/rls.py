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


def samples_of(words):
    """derotated burst words to complex T/2 samples"""
    r = np.zeros(2 * len(words), complex)
    for n, word in enumerate(words):
        i0, q0 = arith.unpack(word)
        i1, q1 = arith.unpack(word >> 32)
        r[2 * n] = complex(i0, q0) / 32768
        r[2 * n + 1] = complex(i1, q1) / 32768
    return r


def regressor(r, m, decisions, direction):
    def sample(k):
        return r[k] if 0 <= k < len(r) else 0
    if direction > 0:
        ff = [sample(k) for k in range(2 * m + 5, 2 * m - 5, -1)]
        fb = [decisions.get(m - i, 0) for i in range(1, N_FB + 1)]
    else:
        ff = [sample(k) for k in range(2 * m - 4, 2 * m + 6)]
        fb = [decisions.get(m + i, 0) for i in range(1, N_FB + 1)]
    return np.array(ff + fb, complex)


def fixed_output(y):
    i = int(np.clip(np.round(y.real * 32768), -32768, 32767))
    q = int(np.clip(np.round(y.imag * 32768), -32768, 32767))
    return i, q


def run_pass(r, order, training, lam, energy, direction, out):
    w = np.zeros(N, complex)
    p = np.eye(N) / energy
    decisions = {}
    for m in order:
        u = regressor(r, m, decisions, direction)
        y = np.vdot(w, u)
        symbol, reliability = arith.slice_symbol(*fixed_output(y))
        if m in training:
            d = POINTS[training[m]]
        else:
            symbol = int(np.argmin(np.abs(POINTS - y)))
            d = POINTS[symbol]
            out[m] = (symbol, reliability)
        pu = p @ u
        k = pu / (lam + np.vdot(u, pu).real)
        p = (p - np.outer(k, u.conj() @ p)) / lam
        w = w + k * np.conj(d - y)
        decisions[m] = d


def equalize(words, lam_register, energy_register, train_symbols):
    """decisions {symbol index: (symbol, reliability)} of one burst"""
    r = samples_of(words)
    lam = lam_register / 65536.0
    energy = arith.fvalue(arith.ffrom_energy(energy_register)).real
    training = {61 + k: s for k, s in enumerate(train_symbols)}
    out = {}
    run_pass(r, MIDAMBLE[::-1] + LEFT, training, lam, energy, -1, out)
    run_pass(r, MIDAMBLE + RIGHT, training, lam, energy, +1, out)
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
