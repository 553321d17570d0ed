#!/usr/bin/env python3
# ============================================================================
# sensitivity.py : precision that the update's operation list needs
# ============================================================================

"""Studies of the update of recursion.py over the grid of sweep.py.

floats   every word, scalar and lane value rounded to a mantissa of --bits bits
         under its own exponent, run in program order in doubles
perturb  change of the filter output after a small change of one vector
rls      the exact RLS with a relative noise on each rank-one correction of P
gain     largest gain word of each update of the bit-exact datapath, in program order
"""

import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

import arith
import channel
import isa
import recursion
import rls
import sweep

TRAIN = sum((s & 7) << (3 * k) for k, s in enumerate(channel.TSC0))


def mantissa(v, bits):
    v = complex(v)
    largest = max(abs(v.real), abs(v.imag))
    if largest == 0 or not math.isfinite(largest):
        return v
    exponent = math.floor(math.log2(largest)) + 1 - bits
    scale = 2.0 ** -exponent
    return complex(round(v.real * scale), round(v.imag * scale)) / scale


class Rounded(recursion.FloatMachine):
    """the operation list in doubles, with words and scalars rounded to `bits`-bit mantissas"""

    bits = None

    def pair(self, op):
        super().pair(op)
        if not self.bits or not op.wr:
            return
        out, ver = op.wr
        for j in range(op.n):
            bank, address = self.address(out, op.rd[1] + j + op.wroff, ver)
            self.bank[bank][address] = mantissa(self.bank[bank][address], self.bits)

    def scalar(self, op):
        super().scalar(op)
        if not self.bits or op.dst is None:
            return
        if op.code == isa.S_TOFIX:
            self.lane[op.dst] = mantissa(self.lane[op.dst], self.bits - 1)
        elif op.dst in self.f:
            self.f[op.dst] = mantissa(self.f[op.dst], self.bits)

    def reciprocal(self, op):
        super().reciprocal(op)
        if self.bits:
            self.f[op.dst] = mantissa(self.f[op.dst], self.bits)


def scaled(key):
    """(lambda, E0 4^s, words shifted by the burst scale, words, transmitted) of a point"""
    made = sweep.point(*key)
    if made is None:
        return None
    lam_reg, energy_reg, words, sent = made
    shift = rls.burst_scale(words)
    energy = arith.fvalue(arith.ffrom_energy(energy_reg)).real * 4.0 ** shift
    shifted = []
    for word in words:
        out = 0
        for k in range(4):
            half = arith.to_signed16(word >> (16 * k))
            out |= ((half << shift) & 0xFFFF) << (16 * k)
        shifted.append(out)
    return lam_reg, energy_reg, energy, shifted, words, sent


def judge(key, decisions, words, lam_reg, energy_reg, sent):
    exact = rls.equalize(words, lam_reg, energy_reg, channel.TSC0, scale=True)
    expected = [int(exact[m][0]) for m in sweep.TRACK]
    differ = sum(a != b for a, b in zip(decisions, expected))
    errors = sum(a != b for a, b in zip(expected, sent))
    return key, differ, errors


def floats_job(task):
    key, bits = task
    made = scaled(key)
    if made is None:
        return None
    lam_reg, energy_reg, energy, shifted, words, sent = made
    machine = Rounded(lam_reg / 65536, energy, TRAIN)
    machine.bits = bits
    decisions = [symbol for symbol, _ in machine.burst(shifted)]
    return judge(key, decisions, words, lam_reg, energy_reg, sent)


def rls_job(task):
    key, noise = task
    made = scaled(key)
    if made is None:
        return None
    lam_reg, energy_reg, energy, shifted, words, sent = made
    rng = np.random.default_rng(1)
    outer = np.outer

    def noisy(a, b):
        o = outer(a, b)
        return o * (1 + noise * rng.standard_normal(o.shape))
    np.outer = noisy
    try:
        out = rls.equalize(words, lam_reg, energy_reg, channel.TSC0, scale=True)
    finally:
        np.outer = outer
    decisions = [int(out[m][0]) for m in sweep.TRACK]
    return judge(key, decisions, words, lam_reg, energy_reg, sent)


def outputs(key, update, vector, size, cq=None):
    """filter outputs of the first pass, with vector perturbed at update by size, and with
    the backward stages' feedback constant CQ replaced where cq is given"""
    lam_reg, energy_reg, energy, shifted, words, sent = scaled(key)
    machine = Rounded(lam_reg / 65536, energy, TRAIN)
    machine.words = shifted
    ys = []
    io = machine.io

    def record(op):
        if op.code == isa.IO_SLICE:
            ys.append(machine.result[isa.BANK_W])
        io(op)
    machine.io = record
    kernel = recursion.update_ops()
    machine.run(recursion.setup_ops(-1))
    if cq is not None:
        machine.f['CQ'] = complex(cq)
    rng = np.random.default_rng(5)
    for m in range(recursion.PASS_UPDATES):
        machine.m = m
        machine.rescue = False
        if m == update and size:
            for j in range(16):
                bank, address = machine.address(vector, j, 1)
                if machine.bank[bank][address] != 0:
                    machine.bank[bank][address] += size * complex(*rng.standard_normal(2))
        machine.run(kernel)
    return np.array(ys)


def perturb_job(task):
    key, update, vector, cq = task
    size = 1e-9
    growth = np.abs(outputs(key, update, vector, size, cq) - outputs(key, update, vector, 0, cq)) / size
    return key, vector, [float(growth[m]) for m in (update + 5, update + 10, 30, 60, 88)]


def gain_words(key):
    """largest half of the 14 gain words that each update of the bit-exact datapath writes"""
    import datapath
    import microcode
    lam_reg, energy_reg, words, sent = sweep.point(*key)
    dp = datapath.Datapath(lam_reg, energy_reg, TRAIN)
    dp.load_burst(words, 0, 0)
    kernel = recursion.update_ops()
    setups = {d: recursion.setup_ops(d) for d in (-1, 1)}
    encoder = microcode.Encoder(*microcode.in_order_maps(setups[-1] + kernel))
    bank, region = recursion.LAYOUT['kt']
    out = []
    dp.start_burst()
    for kind, direction, count in recursion.burst_program():
        if kind == 'setup':
            for op in setups[direction]:
                dp.execute(encoder.word(op, stage=op.stage, pp=False))
        elif kind == 'kernel':
            row = []
            for m in range(count):
                dp.n = m
                if m:
                    dp.rescue[m & 1] = False
                for op in kernel:
                    dp.execute(encoder.word(op))
                base = (region ^ (m & 1)) * 16
                row.append(max(max(abs(h) for h in arith.unpack(dp.bank[bank][base + j]))
                               for j in range(recursion.N)))
            out.append((direction, row))
    return key, out


def grid(args):
    return [(c, float(lv), float(r), float(lm), int(sd), args.snr)
            for lm in args.lambdas.split(',') for c in args.channels.split(',')
            for lv in args.levels.split(',') for r in args.ratios.split(',')
            for sd in args.seeds.split(',')]


def report(title, results):
    results = [r for r in results if r is not None]
    judged = [r for r in results if r[2] < 0.05 * len(sweep.TRACK)]
    over = [r for r in judged if r[1] > 0.02 * len(sweep.TRACK)]
    print('%s: %d of %d judged bursts over 2 %%, largest %d of %d' % (
        title, len(over), len(judged), max(r[1] for r in judged), len(sweep.TRACK)))
    for key, differ, errors in over:
        print('    %-6s %5.1f dBFS ratio %.3f lambda %.3f seed %d: %d differ, reference %d errors'
              % (key[0], key[1], key[2], key[3], key[4], differ, errors))
    return len(over)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('study', choices=('floats', 'perturb', 'rls', 'gain'))
    parser.add_argument('--bits', default='16,20,24', help='floats: mantissa widths')
    parser.add_argument('--noise', type=float, default=3e-5, help='rls: relative noise')
    parser.add_argument('--update', type=int, default=12, help='perturb: update of the change')
    parser.add_argument('--vectors', default='B1,A2,kt,w', help='perturb: vectors changed')
    parser.add_argument('--cq', type=float, help='perturb: feedback constant CQ of the backward '
                        'stages in place of the set-up value 2')
    parser.add_argument('--levels', default='-6,-10,-14,-18,-22,-26,-30')
    parser.add_argument('--ratios', default='0.0625,0.1,0.16,0.25,0.5')
    parser.add_argument('--lambdas', default='0.95,0.97,0.99')
    parser.add_argument('--channels', default='urban,hilly,spread')
    parser.add_argument('--seeds', default='0,1')
    parser.add_argument('--snr', type=float, default=18.0)
    parser.add_argument('--processes', type=int, default=8)
    args = parser.parse_args()
    np.seterr(all='ignore')
    keys = grid(args)
    with Pool(args.processes) as pool:
        if args.study == 'floats':
            for bits in map(int, args.bits.split(',')):
                report('%d-bit mantissas' % bits, pool.map(floats_job, [(k, bits) for k in keys]))
        elif args.study == 'gain':
            for key, passes in pool.map(gain_words, [k for k in keys if sweep.point(*k)]):
                for direction, row in passes:
                    print('%-6s %5.1f dBFS ratio %.3f lambda %.3f seed %d, pass %+d: %s' % (
                        key[0], key[1], key[2], key[3], key[4], direction,
                        ' '.join(map(str, row))))
        elif args.study == 'rls':
            report('exact RLS with relative noise %g on each correction of P' % args.noise,
                   pool.map(rls_job, [(k, args.noise) for k in keys]))
        else:
            tasks = [(k, args.update, v, args.cq) for v in args.vectors.split(',') for k in keys
                     if sweep.point(*k) is not None]
            print('change of the filter output over the size of a change of one vector at '
                  'update %d, at updates +5, +10, 30, 60 and 88 of the first pass%s' % (
                      args.update, '' if args.cq is None else ', CQ %g' % args.cq))
            for key, vector, growth in pool.map(perturb_job, tasks):
                print('%-4s %-6s %5.1f dBFS ratio %.3f lambda %.3f seed %d: %s' % (
                    vector, key[0], key[1], key[2], key[3], key[4],
                    ' '.join('%7.3g' % g for g in growth)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
