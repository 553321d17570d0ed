#!/usr/bin/env python3
# ============================================================================
# precision.py : rounding of the fast recursions against exact RLS
# ============================================================================

import argparse
import collections
import json
import math
import os
import sys
import warnings
from multiprocessing import Pool

import numpy as np

import arith
import channel
import rls

N_FF = 10
N_FB = 4
N = N_FF + N_FB
LAMBDA = 0xFAE1 / 65536
TRACK = list(range(3, 61)) + list(range(87, 145))
HERE = os.path.dirname(os.path.abspath(__file__))
CACHE = os.path.join(HERE, '..', 'build', 'precision')

FEEDBACK = dict(k1=1.5, k2=2.5, k3=1.0)


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def mantissa(x, bits):
    """x rounded half to even to a signed mantissa of bits magnitude bits"""
    x = np.complex128(x)
    largest = max(abs(x.real), abs(x.imag))
    if largest == 0 or not np.isfinite(largest):
        return x
    exponent = math.floor(math.log2(largest)) + 1 - bits
    scale = 2.0 ** -exponent
    return np.complex128(complex(np.round(x.real * scale), np.round(x.imag * scale)) / scale)


class Exact:

    def vector(self, name, v, decisions=0, unit_head=False):
        return v

    def scalar(self, x):
        return np.complex128(x)

    def lane(self, x):
        return np.complex128(x)

    def inverse(self, x):
        return np.complex128(1.0 / x)


class Rounded:
    """words with a block exponent, scalars with 16-bit mantissas"""

    def __init__(self, split=False, bits=16, headroom=None):
        self.split = split
        self.bits = bits
        self.headroom = headroom
        self.saturated = collections.Counter()
        self.previous = {}

    def block(self, name, v):
        largest = np.max(np.abs(np.concatenate([v.real, v.imag]))) if len(v) else 0.0

        # The exponent follows the previous version of the vector where a headroom is given
        base = largest
        if self.headroom is not None:
            base = self.previous.get(name, largest)
            self.previous[name] = largest
            if np.isfinite(base) and base > 0:
                base = base * 2.0 ** self.headroom
        if largest == 0 or not np.isfinite(largest) or base == 0 or not np.isfinite(base):
            return v
        exponent = math.floor(math.log2(base)) + 2 - self.bits
        scale = 2.0 ** -exponent
        re = np.round(v.real * scale)
        im = np.round(v.imag * scale)

        # A carry out of the top bit on rounding saturates, as in the lanes
        top = 2 ** (self.bits - 1)
        if max(re.max(), im.max()) > top - 1 or min(re.min(), im.min()) < -top:
            self.saturated[name] += 1
            re = np.clip(re, -top, top - 1)
            im = np.clip(im, -top, top - 1)
        return (re + 1j * im) / scale

    def vector(self, name, v, decisions=0, unit_head=False):
        if self.split and decisions:
            out = np.concatenate([self.block(name + ' samples', v[:-decisions]),
                                  self.block(name + ' decisions', v[-decisions:])])
        else:
            out = self.block(name, v)
        if unit_head:
            out[0] = 1.0
        return out

    def scalar(self, x):
        x = np.complex128(x)
        largest = max(abs(x.real), abs(x.imag))

        # Float range of the scalar unit, 2^-33 to 2^31
        if not np.isfinite(largest):
            self.saturated['scalar'] += 1
            return np.complex128(2.0 ** 31)
        if largest >= 2.0 ** 31:
            self.saturated['scalar'] += 1
            x = x * (2.0 ** 31 * (1 - 2.0 ** -16) / largest)
        elif largest < 2.0 ** -33:
            return np.complex128(0)
        return mantissa(x, 16)

    def lane(self, x):
        return mantissa(x, self.bits - 1)

    def inverse(self, x):
        return self.scalar(1.0 / x)


GAINS = ('k1', 'k2', 'k3', 'r1', 'r2', 'kt')


class Fixed(Rounded):
    """vectors in fixed formats, gains as mantissas under one exponent a pass

    fraction gives the fraction bits of each predictor and the weights, or with split those of
    their sample and decision parts under the names with s and d added. The gain exponent of
    a pass makes the largest gain that a mantissa can hold 2^headroom divided by the pass's
    initial energy, rounded up to a power of two."""

    def __init__(self, fraction, headroom, bits=16):
        super().__init__(bits=bits)
        self.fraction = fraction
        self.headroom = headroom
        self.energy = 1.0

    def block(self, name, v):
        base = name.split()[0]
        if base in GAINS:
            top_value = 2.0 ** math.ceil(math.log2(2.0 ** self.headroom / self.energy))
            lsb = top_value * 2.0 ** (1 - self.bits)
        else:
            part = name.split()[1][0] if len(name.split()) > 1 else ''
            lsb = 2.0 ** -self.fraction.get(base + part, self.fraction.get(base))
        top = 2 ** (self.bits - 1)
        re = np.round(v.real / lsb)
        im = np.round(v.imag / lsb)
        if max(re.max(), im.max()) > top - 1 or min(re.min(), im.min()) < -top:
            self.saturated[base] += 1
            re = np.clip(re, -top, top - 1)
            im = np.clip(im, -top, top - 1)
        return (re + 1j * im) * lsb


class Ranges(Exact):
    """exact values, with the largest gain entry and lane scalars of each update

    The lane scalars of an update come in a fixed order. The gain steps and the leaving
    entries (sf1, sf2, sf3, mu1, mu2, mu3) are gain entries, and the others are errors times
    a conversion factor, which multiply a gain vector in a weight or predictor update."""

    GAIN_LANES = (1, 2, 4, 6, 8, 10)
    ERROR_LANES = (0, 3, 5, 7, 9, 11)

    def __init__(self):
        self.lanes = []
        self.largest_gain = 0.0
        self.updates = []

    def vector(self, name, v, decisions=0, unit_head=False):
        if name in GAINS and len(v):
            self.largest_gain = max(self.largest_gain, np.max(np.abs(np.concatenate([v.real, v.imag]))))
        return v

    def lane(self, x):
        self.lanes.append(max(abs(x.real), abs(x.imag)))
        return np.complex128(x)

    def end_update(self):
        gain = max([self.largest_gain] + [self.lanes[i] for i in self.GAIN_LANES])
        error = max(self.lanes[i] for i in self.ERROR_LANES)
        self.updates.append((gain * self.energy, error, gain * error))
        self.lanes = []
        self.largest_gain = 0.0


# ----------------------------------------------------------------------------
# Three-channel fast transversal recursion
# ----------------------------------------------------------------------------

class Transversal:
    """sequential FAEST update, with optional error feedback on the backward errors"""

    def __init__(self, energy, rounding, feedback=None, direct_alpha=False, decision=1.0):
        self.r = rounding
        self.feedback = feedback
        self.direct_alpha = direct_alpha
        lam = LAMBDA
        self.w = np.zeros(N, complex)
        self.gain = np.zeros(N, complex)
        self.a2 = np.zeros(16, complex)
        self.a2[0] = 1
        self.a3 = np.zeros(17, complex)
        self.a3[0] = 1
        self.backward = [np.zeros(16, complex), np.zeros(15, complex), np.zeros(14, complex)]
        self.forward_energy = [decision * energy, energy, energy]
        self.backward_energy = [decision * energy * lam ** -4, energy * lam ** -5, energy * lam ** -5]
        self.alpha = 1.0
        self.inverse_alpha = 1.0
        self.samples = np.zeros(N_FF, complex)
        self.decisions = np.zeros(N_FB, complex)
        self.rescues = 0
        self.history = []

    def regressor(self):
        return np.concatenate([self.samples, self.decisions])

    def output(self):
        return np.vdot(self.w, self.regressor())

    def update(self, d, y, early, late):
        r = self.r
        lam = LAMBDA
        flags = []

        def inverse(x):
            x = np.complex128(x)
            if not (x.real > 0) or not np.isfinite(x):
                flags.append(x)
                return np.complex128(0)
            return r.inverse(x.real)

        # weight update
        xi = r.scalar(d - y)
        predictor = np.insert(self.w, N_FF, -1)
        self.w = r.vector('w', self.w + self.gain * r.lane(np.conj(xi) * self.inverse_alpha), N_FB)

        # decision stage with the filter as its predictor
        v1 = np.concatenate([self.samples, [d], self.decisions])
        inverse1 = inverse(r.scalar(lam * self.forward_energy[0]))
        step1 = r.scalar(xi * inverse1)
        k1 = r.vector('k1', np.insert(self.gain, N_FF, 0) - r.lane(step1) * predictor, N_FB + 1)
        alpha1 = r.scalar(self.alpha + r.scalar(abs(xi) ** 2 * inverse1))
        self.forward_energy[0] = r.scalar(lam * self.forward_energy[0]
                                          + r.scalar(abs(xi) ** 2 * self.inverse_alpha))
        gamma1 = inverse(alpha1)

        # earlier sample of the next word
        v2 = np.concatenate([[early], v1])
        error2 = r.scalar(np.vdot(self.a2, v2))
        inverse2 = inverse(r.scalar(lam * self.forward_energy[1]))
        step2 = r.scalar(error2 * inverse2)
        k2 = r.vector('k2', np.concatenate([[0], k1]) + r.lane(step2) * self.a2, N_FB + 1)
        alpha2 = r.scalar(alpha1 + r.scalar(abs(error2) ** 2 * inverse2))
        self.a2 = r.vector('A2', self.a2 - np.concatenate([[0], k1]) * r.lane(np.conj(error2) * gamma1),
                           N_FB + 1, unit_head=True)
        self.forward_energy[1] = r.scalar(lam * self.forward_energy[1] + r.scalar(abs(error2) ** 2 * gamma1))
        gamma2 = inverse(alpha2)

        # later sample of the next word
        v3 = np.concatenate([[late], v2])
        error3 = r.scalar(np.vdot(self.a3, v3))
        inverse3 = inverse(r.scalar(lam * self.forward_energy[2]))
        step3 = r.scalar(error3 * inverse3)
        k3 = r.vector('k3', np.concatenate([[0], k2]) + r.lane(step3) * self.a3, N_FB + 1)
        alpha3 = r.scalar(alpha2 + r.scalar(abs(error3) ** 2 * inverse3))
        self.a3 = r.vector('A3', self.a3 - np.concatenate([[0], k2]) * r.lane(np.conj(error3) * gamma2),
                           N_FB + 1, unit_head=True)
        self.forward_energy[2] = r.scalar(lam * self.forward_energy[2] + r.scalar(abs(error3) ** 2 * gamma2))

        # backward stages: oldest decision, oldest sample, next oldest sample
        gain, extended, alpha = k3, v3, alpha3
        for stage, leaving in ((0, 16), (1, 11), (2, 10)):
            predictor_b = self.backward[stage]
            mu = gain[leaving]
            reduced = np.delete(gain, leaving)
            remaining = np.delete(extended, leaving)
            scaled_energy = r.scalar(lam * self.backward_energy[stage])
            from_gain = r.scalar(scaled_energy * mu)
            if self.feedback:
                direct = r.scalar(extended[leaving] - np.vdot(predictor_b, remaining))
                difference = direct - from_gain
                error_b = r.scalar(from_gain + self.feedback['k1'] * difference)
                error_q = r.scalar(from_gain + self.feedback['k2'] * difference)
                error_a = r.scalar(from_gain + self.feedback['k3'] * difference)
                decrement = r.scalar((np.conj(mu) * error_a).real)
            else:
                error_b = error_q = from_gain
                decrement = r.scalar(scaled_energy * r.scalar(abs(mu) ** 2))
            name = ('r1', 'r2', 'kt')[stage]
            reduced = r.vector(name, reduced + r.lane(mu) * predictor_b, N_FB)
            alpha = r.scalar(alpha - decrement)
            gamma = inverse(alpha)
            self.backward[stage] = r.vector('B%d' % (stage + 1),
                                            predictor_b + reduced * r.lane(np.conj(error_b) * gamma), N_FB)
            self.backward_energy[stage] = r.scalar(scaled_energy + r.scalar(abs(error_q) ** 2 * gamma))
            gain, extended = reduced, remaining

        # next regressor and conversion factor
        self.samples = np.concatenate([[late, early], self.samples[:-2]])
        self.decisions = np.concatenate([[d], self.decisions[:-1]])
        self.gain = gain
        self.alpha = np.complex128(alpha).real
        if self.direct_alpha:
            self.alpha = r.scalar(1 + np.vdot(self.regressor(), gain).real).real

        # Rescue of the specification, a gain restart with the predictors kept
        if flags or not (1.0 <= self.alpha < 1024.0) or not np.all(np.isfinite(gain)):
            self.rescues += 1
            self.gain = np.zeros(N, complex)
            self.alpha = 1.0
            self.inverse_alpha = 0.0
        else:
            self.inverse_alpha = r.inverse(self.alpha)
        self.history.append(self.gain)
        if hasattr(r, 'end_update'):
            r.end_update()


def transversal_pass(r, order, training, energy, direction, out, make):
    equalizer = make(energy)
    leading = [order[0] - direction * k for k in range(rls.LEADING, 0, -1)]
    symbols = leading + list(order)

    def word(m):
        newest = 2 * m + 4 if direction > 0 else 2 * m - 4
        indices = (newest, newest + 1) if direction > 0 else (newest + 1, newest)
        return [r[k] if 0 <= k < len(r) else 0j for k in indices]

    # Update 0 runs on the cleared lines and loads the first word
    early, late = word(symbols[0])
    equalizer.update(0j, 0j, early, late)
    outputs = []
    for index, m in enumerate(symbols):
        y = equalizer.output()
        outputs.append(y)
        decision = arith.slice_symbol(*rls.fixed_output(y)) if np.isfinite(y) else (0, 0)
        if index < len(leading):
            d = 0j
        elif m in training:
            d = rls.POINTS[training[m]]
        else:
            d = rls.POINTS[decision[0]]
            out[m] = decision
        early, late = word(symbols[index + 1]) if index + 1 < len(symbols) else (0j, 0j)
        equalizer.update(d, y, early, late)
    return equalizer, outputs


# ----------------------------------------------------------------------------
# Three-channel least-squares lattice
# ----------------------------------------------------------------------------

ORDERS = N - 3


class Lattice:
    """sequential a priori LSL with error feedback over entries a(m), b(m), d(m-1) per lag"""

    def __init__(self, energy, rounding):
        self.r = rounding
        lags = np.arange(N) // 3
        self.backward_energy = [energy * LAMBDA ** -int(lag) for lag in lags]
        self.backward_before = [0j] * N
        self.gamma_before = [1.0] * (N + 1)
        self.forward_energy = [[energy] * 3 for _ in range(ORDERS)]
        self.cross_energy = [[energy * LAMBDA ** -int(lags[k + 3])] * 3 for k in range(ORDERS - 1)]
        self.head = np.zeros(3, complex)
        self.cross = [np.zeros(3, complex) for _ in range(ORDERS)]
        self.forward = [np.zeros(3, complex) for _ in range(ORDERS - 1)]
        self.joint = np.zeros(N, complex)
        self.rescues = 0

    def words(self, name, group):
        if getattr(self.r, 'split', False):
            return np.array([self.r.vector(name, np.array([c]))[0] for c in group])
        return self.r.vector(name, group)

    def cell(self, coefficient, target, reference):
        return self.r.scalar(target - np.conj(coefficient) * reference)

    def output(self, z):
        """a priori backward errors of the new regressor and the filter output"""
        backward = [0j] * N
        backward[0] = z[0]
        backward[1] = self.cell(self.head[0], z[1], backward[0])
        self.partial = self.cell(self.head[1], z[2], backward[0])
        backward[2] = self.cell(self.head[2], self.partial, backward[1])

        # forward errors F and shifted backward errors G, order by order
        forward = [backward[0], backward[1], backward[2]]
        self.forward_errors = []
        self.cross_errors = []
        for k in range(ORDERS):
            cross = [self.backward_before[k]]
            for j in range(3):
                cross.append(self.cell(self.cross[k][j], cross[j], forward[j]))
            self.forward_errors.append(forward)
            self.cross_errors.append(cross)
            backward[k + 3] = cross[3]
            if k < ORDERS - 1:
                forward = [self.cell(self.forward[k][j], forward[j], cross[j]) for j in range(3)]
        self.backward_errors = backward
        return self.r.scalar(sum(np.conj(self.joint[i]) * backward[i] for i in range(N)))

    def energy(self, before, gamma, error):
        return self.r.scalar(LAMBDA * before + self.r.scalar(gamma * abs(error) ** 2))

    def corrected(self, coefficient, reference, out, gamma, inverse):
        step = self.r.scalar(self.r.scalar(gamma * inverse) * self.r.scalar(reference * np.conj(out)))
        return coefficient + step

    def update(self, d):
        r = self.r
        backward = self.backward_errors

        # conversion factors of the prefixes, as ratios of energies to avoid a difference
        gamma = [1.0] * (N + 1)
        energy_after = [0.0] * N
        inverse_energy = [0.0] * N
        for i in range(N):
            energy_after[i] = self.energy(self.backward_energy[i], gamma[i], backward[i])
            inverse_energy[i] = r.inverse(energy_after[i])
            gamma[i + 1] = r.scalar(gamma[i] * r.scalar(LAMBDA * self.backward_energy[i] * inverse_energy[i]))

        # first lag
        self.head[0] = self.corrected(self.head[0], backward[0], backward[1], gamma[0], inverse_energy[0])
        self.head[1] = self.corrected(self.head[1], backward[0], self.partial, gamma[0], inverse_energy[0])
        self.head[2] = self.corrected(self.head[2], backward[1], backward[2], gamma[1], inverse_energy[1])

        # later lags, each channel of an order after the one before
        for k in range(ORDERS):
            forward = self.forward_errors[k]
            cross = self.cross_errors[k]
            g = self.gamma_before[k]
            for j in range(3):
                forward_after = self.energy(self.forward_energy[k][j], g, forward[j])
                inverse_forward = r.inverse(forward_after)
                self.cross[k][j] = self.corrected(self.cross[k][j], forward[j], cross[j + 1], g,
                                                  inverse_forward)
                if k < ORDERS - 1:
                    if j == 0:
                        inverse_cross = r.inverse(self.backward_energy[k])
                    else:
                        self.cross_energy[k][j] = self.energy(self.cross_energy[k][j], g, cross[j])
                        inverse_cross = r.inverse(self.cross_energy[k][j])
                    self.forward[k][j] = self.corrected(self.forward[k][j], cross[j],
                                                        self.forward_errors[k + 1][j], g, inverse_cross)
                g = r.scalar(g * r.scalar(LAMBDA * self.forward_energy[k][j] * inverse_forward))
                self.forward_energy[k][j] = forward_after

        # joint process
        error = d
        for i in range(N):
            out = r.scalar(error - np.conj(self.joint[i]) * backward[i])
            self.joint[i] = self.corrected(self.joint[i], backward[i], out, gamma[i], inverse_energy[i])
            error = out

        # Coefficients are 16-bit words with one exponent per lag group, or each with its own
        self.head = self.words('head', self.head)
        for k in range(ORDERS):
            group = np.concatenate([self.cross[k], self.forward[k]]) if k < ORDERS - 1 else self.cross[k]
            group = self.words('lag%d' % k, group)
            self.cross[k] = group[:3]
            if k < ORDERS - 1:
                self.forward[k] = group[3:]
        self.joint = self.words('joint', self.joint)

        self.backward_energy = energy_after
        self.backward_before = backward
        self.gamma_before = gamma


def lattice_pass(r, order, training, energy, direction, out, make):
    equalizer = make(energy)
    leading = [order[0] - direction * k for k in range(rls.LEADING, 0, -1)]
    line = np.zeros(N_FF, complex)
    previous = 0j
    outputs = []
    for index, m in enumerate(leading + list(order)):
        newest = 2 * m + 4 if direction > 0 else 2 * m - 4
        for k in ((newest, newest + 1) if direction > 0 else (newest + 1, newest)):
            line = np.concatenate([[r[k] if 0 <= k < len(r) else 0], line[:-1]])
        y = equalizer.output([line[0], line[1], previous])
        outputs.append(y)
        decision = arith.slice_symbol(*rls.fixed_output(y)) if np.isfinite(y) else (0, 0)
        if index < len(leading):
            d = 0j
        elif m in training:
            d = rls.POINTS[training[m]]
        else:
            d = rls.POINTS[decision[0]]
            out[m] = decision
        equalizer.update(d)
        previous = d
    return equalizer, outputs


# ----------------------------------------------------------------------------
# Forms and bursts
# ----------------------------------------------------------------------------

FORMS = {
    'ftf':        (transversal_pass, lambda e, r, f, d: Transversal(e, r, decision=d)),
    'sftf':       (transversal_pass, lambda e, r, f, d: Transversal(e, r, f, decision=d)),
    'sftf-alpha': (transversal_pass, lambda e, r, f, d: Transversal(e, r, f, direct_alpha=True,
                                                                   decision=d)),
    'lattice':    (lattice_pass, lambda e, r, f, d: Lattice(e, r)),
}


def equalize(form, words, energy, rounding, scale=False, decision=1.0, feedback=FEEDBACK):
    run, build = FORMS[form]
    r = rls.samples_of(words)
    if scale:
        shift = rls.burst_scale(words)
        r = r * 2.0 ** shift
        energy = energy * 4.0 ** shift
    rounding.energy = energy
    training = {61 + k: s for k, s in enumerate(channel.TSC0)}
    out = {}

    def make(e):
        return build(e, rounding, feedback, decision)
    left = run(r, rls.MIDAMBLE[::-1] + rls.LEFT, training, energy, -1, out, make)
    right = run(r, rls.MIDAMBLE + rls.RIGHT, training, energy, 1, out, make)
    return out, (left, right)


def burst(chan, snr, level, seed):
    rng = np.random.default_rng(seed)
    symbols, words = channel.make_burst(rng, channel=chan, snr_db=snr, level_dbfs=level)
    derotated = [arith.derotate_word(w, n) for n, w in enumerate(words)]
    return [int(symbols[s]) for s in TRACK], derotated


def energy_register(e0):
    return ((33 + e0) << 16) | 0x8000


def reference(key, words, scale=False, decision=1.0):
    path = os.path.join(CACHE, '%s_%d_%d_%d_%d' % key + ('_scaled' if scale else '') +
                        ('_d%g' % decision if decision != 1.0 else '') + '.json')
    if os.path.exists(path):
        with open(path) as f:
            return json.load(f)
    out = rls.equalize(words, 0xFAE1, energy_register(key[3]), channel.TSC0, scale, decision)
    decisions = [int(out[m][0]) for m in TRACK]
    with open(path, 'w') as f:
        json.dump(decisions, f)
    return decisions


# ----------------------------------------------------------------------------
# Exactness in double precision
# ----------------------------------------------------------------------------

def reference_outputs(r, order, training, energy, direction):
    """filter outputs and a priori gains of exact RLS, update by update"""
    p = np.diag(1.0 / rls.initial_energies(LAMBDA, energy))
    w = np.zeros(N, complex)
    line = np.zeros(N_FF, complex)
    feedback = np.zeros(N_FB, complex)
    outputs = []
    gains = []
    leading = [order[0] - direction * k for k in range(rls.LEADING, 0, -1)]
    for index, m in enumerate(leading + list(order)):
        newest = 2 * m + 4 if direction > 0 else 2 * m - 4
        for k in ((newest, newest + 1) if direction > 0 else (newest + 1, newest)):
            line = np.concatenate([[r[k] if 0 <= k < len(r) else 0], line[:-1]])
        u = np.concatenate([line, feedback])
        gain = p @ u / LAMBDA
        alpha = 1 + np.vdot(u, gain).real
        p = p / LAMBDA - np.outer(gain, gain.conj()) / alpha
        y = np.vdot(w, u)
        outputs.append(y)
        gains.append(gain)
        decision = arith.slice_symbol(*rls.fixed_output(y))
        if index < len(leading):
            d = 0j
        elif m in training:
            d = rls.POINTS[training[m]]
        else:
            d = rls.POINTS[decision[0]]
        w = w + gain * np.conj(d - y) / alpha
        feedback = np.concatenate([[d], feedback[:-1]])
    return outputs, gains


def exactness(form):
    output_error = 0.0
    gain_error = 0.0
    differing = 0
    training = {61 + k: s for k, s in enumerate(channel.TSC0)}
    for chan in channel.CHANNELS:
        for level, e0 in ((-6, -4), (-18, -6), (-30, -8)):
            for snr in (15, 25):
                transmitted, words = burst(chan, snr, level, 0)
                energy = 2.0 ** e0
                out, passes = equalize(form, words, energy, Exact())
                exact = rls.equalize(words, 0xFAE1, energy_register(e0), channel.TSC0)
                differing += sum(out[m][0] != exact[m][0] for m in TRACK)
                r = rls.samples_of(words)
                orders = ((rls.MIDAMBLE[::-1] + rls.LEFT, -1), (rls.MIDAMBLE + rls.RIGHT, 1))
                for (equalizer, outputs), (order, direction) in zip(passes, orders):
                    expected, gains = reference_outputs(r, order, training, energy, direction)
                    largest = max(abs(y) for y in expected)
                    output_error = max(output_error, max(abs(a - b) for a, b in zip(outputs, expected)) / largest)
                    for got, want in zip(getattr(equalizer, 'history', []), gains):
                        gain_error = max(gain_error, np.max(np.abs(got - want)) / np.max(np.abs(want)))
    gains = '%.2g' % gain_error if form != 'lattice' else 'not formed'
    print('%s in double precision: largest output error %.2g, largest gain error %s (relative), '
          '%d decisions differ' % (form, output_error, gains, differing))


# ----------------------------------------------------------------------------
# Rounded grid
# ----------------------------------------------------------------------------

def allowed(level, e0):
    return 2.0 ** e0 >= 10 ** (level / 10) / 16


def grid(levels, snrs, seeds):
    return [(c, s, level, e, sd) for c in channel.CHANNELS for s in snrs for level in levels
            for e in (-8, -6, -4) for sd in range(seeds) if allowed(level, e)]


def job(task):
    options, key = task
    chan, snr, level, e0, seed = key
    transmitted, words = burst(chan, snr, level, seed)
    expected = reference(key, words, options.scale, options.decision_energy)
    if options.fraction:
        rounding = Fixed(options.fraction, options.gain_headroom, bits=options.bits)
        rounding.split = options.split
    else:
        rounding = Rounded(split=options.split, bits=options.bits, headroom=options.headroom)
    if options.ranges:
        rounding = Ranges()
    out, passes = equalize(options.form, words, 2.0 ** e0, rounding, options.scale,
                           options.decision_energy, options.feedback)
    if options.ranges:
        return key[:4], rounding.updates
    decisions = [int(out[m][0]) for m in TRACK]
    rescues = sum(p[0].rescues for p in passes)
    differ = sum(a != b for a, b in zip(decisions, expected))
    reference_errors = sum(a != b for a, b in zip(expected, transmitted))
    return key[:4], differ, reference_errors, rescues, dict(rounding.saturated)


def describe(options):
    words = ('%d-bit words' % options.bits, )
    if options.fraction:
        words += ('fixed formats %s, gain mantissas under an exponent a pass with %d bits of '
                  'headroom' % (','.join('%s=Q%d.%d' % (k, options.bits - v, v)
                                         for k, v in options.fraction.items()), options.gain_headroom),)
    elif options.headroom is None:
        words += ('ideal exponents',)
    else:
        words += ('exponents with %d bits of headroom' % options.headroom,)
    if options.split:
        words += ('split',)
    if options.scale:
        words += ('scaled bursts',)
    if options.decision_energy != 1.0:
        words += ('decision energy x%g' % options.decision_energy,)
    if options.form != 'ftf' and options.feedback != FEEDBACK:
        words += ('feedback %g, %g, %g' % (options.feedback['k1'], options.feedback['k2'],
                                           options.feedback['k3']),)
    return options.form + ', ' + ', '.join(words)


def report_ranges(options, results):
    rows = np.array([row for _, updates in results for row in updates])
    print('%s: %d updates; largest gain entry times the initial energy %.2f, largest error lane '
          'scalar %.2f, largest product of the two %.2f' % (describe(options), len(rows),
                                                            rows[:, 0].max(), rows[:, 1].max(),
                                                            rows[:, 2].max()))


def measure(options, points):
    os.makedirs(CACHE, exist_ok=True)
    with Pool(options.processes) as pool:
        results = pool.map(job, [(options, p) for p in points], chunksize=2)
    if options.ranges:
        report_ranges(options, results)
        return
    cases = collections.defaultdict(lambda: [0, 0, 0, 0])
    saturated = collections.Counter()
    for key, differ, reference_errors, rescues, counts in results:
        case = cases[key]
        case[0] += differ
        case[1] += reference_errors
        case[2] += 116
        case[3] += rescues
        saturated.update(counts)
    covered = [(c[0] / c[2], k) for k, c in cases.items() if c[1] / c[2] < 0.05]
    over = sorted((x for x in covered if x[0] > 0.02), reverse=True)
    largest = max(covered)
    symbol_errors = sum(c[1] for c in cases.values()) / sum(c[2] for c in cases.values())
    print('%s: %d of %d cases over 2 %%, largest %.1f %% at %s, rescues %d, saturations %s, '
          'reference symbol errors %.2f %%' % (
              describe(options), len(over), len(covered), 100 * largest[0], largest[1],
              sum(c[3] for c in cases.values()), dict(saturated) or 'none', 100 * symbol_errors))
    for share, key in over:
        print('    %-7s %2d dB %4d dBFS E0 2^%d: %.1f %%' % (key + (100 * share,)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('form', choices=sorted(FORMS))
    parser.add_argument('--exact', action='store_true')
    parser.add_argument('--split', action='store_true')
    parser.add_argument('--small', action='store_true')
    parser.add_argument('--bits', type=int, default=16)
    parser.add_argument('--headroom', type=int)
    parser.add_argument('--lowest-energy', type=int, default=-8)
    parser.add_argument('--processes', type=int, default=2)
    parser.add_argument('--scale', action='store_true',
                        help='shift each burst by its scale and every initial energy by twice that')
    parser.add_argument('--decision-energy', type=float, default=1.0,
                        help='factor on the initial energy of the decision entries')
    parser.add_argument('--fraction', type=lambda text: {k: int(v) for k, v in
                                                         (item.split('=') for item in text.split(','))},
                        help='fixed formats, fraction bits by vector: w=13,A2=13,A3=13,B1=12,B2=13,B3=13')
    parser.add_argument('--gain-headroom', type=int, default=1)
    parser.add_argument('--feedback', type=lambda text: dict(zip(('k1', 'k2', 'k3'),
                                                                 map(float, text.split(',')))),
                        default=FEEDBACK, help='feedback constants k1,k2,k3 of the backward stages')
    parser.add_argument('--ranges', action='store_true',
                        help='largest gain entries and lane scalars in exact arithmetic')
    args = parser.parse_args()
    warnings.filterwarnings('ignore')
    np.seterr(all='ignore')
    if args.exact:
        exactness(args.form)
        return
    if args.small:
        points = grid((-6, -18, -30), (15, 25), 2)
    else:
        points = grid((-6, -12, -18, -24, -30), (15, 20, 25), 3)
    points = [p for p in points if p[3] >= args.lowest_energy]
    measure(args, points)


if __name__ == '__main__':
    sys.exit(main())
