# ============================================================================
# arith.py : bit-exact arithmetic primitives of the datapath
# ============================================================================

import math

ACC_MASK = (1 << 40) - 1
FLOAT_ZERO = (0, 0, 0)


# ----------------------------------------------------------------------------
# Integer rounding
# ----------------------------------------------------------------------------

def rhe(value, shift):
    """value * 2^shift rounded half to even, for integer value"""
    if shift >= 0:
        return value << shift
    k = -shift
    q = value >> k
    r = value - (q << k)
    half = 1 << (k - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def wrap40(value):
    value &= ACC_MASK
    return value - (1 << 40) if value >> 39 else value


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack(word):
    return to_signed16(word), to_signed16(word >> 16)


# ----------------------------------------------------------------------------
# Lane result and preload
# ----------------------------------------------------------------------------

def lane_result(acc, shift):
    return sat16(rhe(acc, -shift))


# SHIFT code: (home alignment, network alignment, result shift). An aligned half
# is Q4.12 (3) or Q3.13 (2). Code 4 gives a Q3.13 home a Q1.15 result.
SHIFT_FORMATS = {0: (0, 0, 15), 1: (3, 0, 18), 2: (0, 3, 15), 3: (3, 3, 18),
                 4: (2, 0, 15), 5: (2, 0, 17), 6: (0, 2, 15), 7: (2, 2, 17)}

# Burst scale: the largest left shift that keeps every half of the burst in range
SCALE_MAX = 7


def burst_scale(words):
    bits = 0
    for word in words:
        for k in range(4):
            half = (word >> (16 * k)) & 0xFFFF
            bits |= half ^ (0xFFFF if half & 0x8000 else 0)
    bits &= 0x7FFF
    scale = 0
    while scale < SCALE_MAX and not bits & (0x4000 >> scale):
        scale += 1
    return scale


def preload_shift(home_align, pre, dg):
    """left shift of the preloaded home half, or None for a zero preload"""
    base = 15 + home_align
    if pre == 1:
        return base
    if pre == 2:
        p = base + dg
        if p < 0:
            return None
        return min(p, 23)
    return None


# ----------------------------------------------------------------------------
# Complex float (c_r, c_i, e), value (c_r + j c_i) * 2^(e - 48)
# ----------------------------------------------------------------------------

def fnorm(vr, vi, scale):
    """round (vr + j vi) * 2^scale (integers) once into a float"""
    if vr == 0 and vi == 0:
        return FLOAT_ZERO
    length = max(abs(vr), abs(vi)).bit_length()
    e = length + scale + 32
    shift = 16 - length
    cr = rhe(vr, shift)
    ci = rhe(vi, shift)
    if max(abs(cr), abs(ci)) == 65536:
        e += 1
        shift -= 1
        cr = rhe(vr, shift)
        ci = rhe(vi, shift)
    if e > 63:
        shift += e - 63
        e = 63
        cr = max(-65535, min(65535, rhe(vr, shift)))
        ci = max(-65535, min(65535, rhe(vi, shift)))
    if e < 0:
        return FLOAT_ZERO
    return (cr, ci, e)


def fconj(a):
    return (a[0], -a[1], a[2])


def fneg(a):
    return (-a[0], -a[1], a[2])


def fmul(a, b, negate=False):
    vr = a[0] * b[0] - a[1] * b[1]
    vi = a[0] * b[1] + a[1] * b[0]
    if negate:
        vr, vi = -vr, -vi
    return fnorm(vr, vi, a[2] + b[2] - 96)


def fmulr(a, b, negate=False):
    vr = a[0] * b[0] - a[1] * b[1]
    if negate:
        vr = -vr
    return fnorm(vr, 0, a[2] + b[2] - 96)


def fadd(a, b, negate=False):
    low = min(a[2], b[2])
    vr = (a[0] << (a[2] - low)) + (b[0] << (b[2] - low))
    vi = (a[1] << (a[2] - low)) + (b[1] << (b[2] - low))
    if negate:
        vr, vi = -vr, -vi
    return fnorm(vr, vi, low - 48)


def fsub(a, b, negate=False):
    return fadd(a, fneg(b), negate)


def fabs2(a):
    return fnorm(a[0] * a[0] + a[1] * a[1], 0, 2 * a[2] - 96)


def ffrom_acc(acc_r, acc_i, adjust):
    return fnorm(acc_r, acc_i, adjust - 30)


def ffrom_lambda(lam):
    return fnorm(lam & 0xFFFF, 0, -16)


def ffrom_energy(energy, scale=0):
    return fnorm(energy & 0xFFFF, 0, ((energy >> 16) & 63) - 48 + 2 * scale)


def fimm(mantissa, exponent):
    return fnorm(mantissa & 0xFFFF, 0, (exponent & 63) - 48)


def ftofix(a, adjust):
    """L(a * 2^adjust) per part, as (I, Q)"""
    if a == FLOAT_ZERO:
        return (0, 0)
    shift = a[2] - 33 + adjust
    return (sat16(rhe(a[0], shift)), sat16(rhe(a[1], shift)))


def ftofix_wide(a, adjust):
    """L(a * 2^adjust) without saturation"""
    if a == FLOAT_ZERO:
        return (0, 0)
    shift = a[2] - 33 + adjust
    return (rhe(a[0], shift), rhe(a[1], shift))


def frange(a, low, high):
    """True when a is real, positive and low <= e <= high"""
    return a[0] > 0 and a[1] == 0 and low <= a[2] <= high


def fvalue(a):
    return complex(a[0], a[1]) * 2.0 ** (a[2] - 48)


def ffrom_value(v):
    """nearest float of a Python number (test helper)"""
    v = complex(v)
    scale = -80
    return fnorm(int(round(v.real * 2.0 ** 80)), int(round(v.imag * 2.0 ** 80)), scale)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

SEED = [0] * 64
for _i in range(64):
    # 2^16 / (0.5 + (i + 0.5) / 128) = 2^24 / (129 + 2i)
    _num, _den = 1 << 24, 129 + 2 * _i
    _q, _r = divmod(_num, _den)
    if 2 * _r > _den or (2 * _r == _den and _q & 1):
        _q += 1
    SEED[_i] = _q


def recip(a):
    """returns (1/a, range_fault)"""
    cr, ci, e = a
    if cr <= 0 or ci != 0:
        return (65535, 0, 63), True
    m = cr
    y = SEED[(m >> 9) & 63]
    for _ in range(2):
        t = rhe(m * y, -16)
        y = rhe(y * ((2 << 16) - t), -16)
    mr = rhe(y, -1)
    er = 65 - e
    if mr == 0x10000:
        mr = 0x8000
        er += 1
    if er > 63:
        return (65535, 0, 63), True
    if er < 0:
        return FLOAT_ZERO, True
    return (mr, 0, er), False


# ----------------------------------------------------------------------------
# Derotation
# ----------------------------------------------------------------------------

COS = [sat16(int(round(math.cos(math.pi * p / 16) * 32768))) for p in range(32)]
SIN = [sat16(int(round(math.sin(math.pi * p / 16) * 32768))) for p in range(32)]
for _p in (8, 24):
    COS[_p] = 0
for _p in (0, 16):
    SIN[_p] = 0


def derotate_sample(i, q, k):
    p = (3 * k) & 31
    c, s = COS[p], SIN[p]
    return sat16(rhe(i * c + q * s, -15)), sat16(rhe(q * c - i * s, -15))


def derotate_word(word, n):
    i0, q0 = unpack(word)
    i1, q1 = unpack(word >> 32)
    i0, q0 = derotate_sample(i0, q0, 2 * n)
    i1, q1 = derotate_sample(i1, q1, 2 * n + 1)
    return (pack(i1, q1) << 32) | pack(i0, q0)


# ----------------------------------------------------------------------------
# Slicer
# ----------------------------------------------------------------------------

SLICE_TAN = 0x6A0A
POINTS = [(COS[4 * s], SIN[4 * s]) for s in range(8)]


def slice_decision(yi, yq):
    a, b = abs(yi), abs(yq)
    if 65536 * b < SLICE_TAN * a:
        return 0 if yi >= 0 else 4
    if 65536 * a < SLICE_TAN * b:
        return 2 if yq >= 0 else 6
    if yi >= 0:
        return 1 if yq >= 0 else 7
    return 3 if yq >= 0 else 5


def distance(yi, yq, s):
    pi, pq = POINTS[s & 7]
    return (yi - pi) ** 2 + (yq - pq) ** 2


def slice_symbol(yi, yq):
    """returns (symbol, reliability)"""
    s = slice_decision(yi, yq)
    d1 = distance(yi, yq, s)
    d2 = min(distance(yi, yq, s - 1), distance(yi, yq, s + 1))
    return s, min(255, max(0, d2 - d1) >> 21)
