#!/usr/bin/env python3
# ============================================================================
# sweep.py : datapath decisions against exact RLS over a grid
# ============================================================================

import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

import arith
import channel
import rls
from datapath import Datapath

TRACK = list(range(3, 61)) + list(range(87, 145))


def energy_register(value):
    """the ENERGY register nearest value: exponent in bits 21..16, mantissa in bits 15..0"""
    exponent = math.floor(math.log2(value)) + 1
    mantissa = int(round(value / 2.0 ** exponent * 65536))
    if mantissa == 65536:
        mantissa, exponent = 32768, exponent + 1
    return ((exponent + 32) << 16) | mantissa


def lambda_register(value):
    return int(round(value * 65536)) & 0xFFFF


def point(chan, level, ratio, lam, seed, snr=18.0):
    """(lambda register, energy register, derotated words, transmitted tracking symbols) of
    one burst, or None where the initial energy, a ratio of the input power, lies outside
    2^-8 to 2^-4"""
    power = 10 ** (level / 10)
    energy = ratio * power
    if energy < 2.0 ** -8 or energy > 2.0 ** -4:
        return None
    rng = np.random.default_rng(seed)
    symbols, words = channel.make_burst(rng, channel=chan, snr_db=snr, level_dbfs=level)
    derotated = [arith.derotate_word(w, n) for n, w in enumerate(words)]
    return lambda_register(lam), energy_register(energy), derotated, [int(symbols[m]) for m in TRACK]


ROM = None


# A point is judged where the reference makes fewer than 5 % symbol errors, and
# misses where more than 2 % of its 116 decisions differ from the reference
def job(key):
    chan, level, ratio, lam, seed, snr = key
    made = point(chan, level, ratio, lam, seed, snr)
    if made is None:
        return key, None
    lam_reg, energy_reg, words, sent = made
    exact = rls.equalize(words, lam_reg, energy_reg, channel.TSC0, scale=True)
    expected = [int(exact[m][0]) for m in TRACK]
    train = sum((s & 7) << (3 * k) for k, s in enumerate(channel.TSC0))
    dp = Datapath(lam_reg, energy_reg, train)
    dp.load_burst(words, 0, 0)
    if ROM == 'in order':
        import microcode
        microcode.run_in_order(dp)
    else:
        dp.run(ROM)
    got = [data & 7 for _, _, data in dp.pushes]
    differ = sum(a != b for a, b in zip(got, expected))
    errors = sum(a != b for a, b in zip(expected, sent))
    return key, (differ, errors, dp.rescues, len(dp.hazards))


def init(rom):
    global ROM
    ROM = rom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rom')
    parser.add_argument('--in-order', action='store_true',
                        help='run the update in program order, one word at a time, without a schedule')
    parser.add_argument('--levels', default='-6,-10,-14,-18,-22,-26,-30')
    parser.add_argument('--ratios', default='0.0625,0.1,0.16,0.25,0.5')
    parser.add_argument('--lambdas', default='0.95,0.97,0.99')
    parser.add_argument('--channels', default='urban,hilly,spread')
    parser.add_argument('--seeds', default='0,1')
    parser.add_argument('--energies', help='initial energies in place of --ratios, as powers of '
                        'two (-8,-6,-4); points below a sixteenth of the input power are left out')
    parser.add_argument('--snr', default='18', help='SNRs in dB')
    parser.add_argument('--processes', type=int, default=8)
    parser.add_argument('--show', action='store_true', help='list every judged point')
    args = parser.parse_args()
    if args.in_order:
        rom = 'in order'
    elif args.rom:
        with open(args.rom) as handle:
            rom = [int(line.split('//')[0], 16) for line in handle if line.split('//')[0].strip()]
    else:
        import microcode
        rom = list(microcode.rom_image())
    def ratios(level):
        if not args.energies:
            return [float(r) for r in args.ratios.split(',')]
        power = 10 ** (float(level) / 10)
        return [2.0 ** int(e) / power for e in args.energies.split(',')
                if 2.0 ** int(e) >= power / 16]

    keys = [(c, float(lv), r, float(lm), int(sd), float(snr))
            for lm in args.lambdas.split(',') for c in args.channels.split(',')
            for snr in args.snr.split(',') for lv in args.levels.split(',') for r in ratios(lv)
            for sd in args.seeds.split(',')]
    with Pool(args.processes, initializer=init, initargs=(rom,)) as pool:
        results = pool.map(job, keys, chunksize=1)
    by_lambda = {}
    for key, result in results:
        if result is None:
            continue
        differ, errors, rescues, hazards = result
        judged = errors < 0.05 * len(TRACK)
        miss = judged and differ > 0.02 * len(TRACK)
        row = by_lambda.setdefault(key[3], [0, 0, 0.0, 0, 0])
        row[0] += judged
        row[1] += miss
        if judged:
            row[2] = max(row[2], differ / len(TRACK))
        row[3] += rescues
        row[4] += hazards
        if args.show and judged or miss:
            print('%-6s %5.1f dBFS ratio %.3f lambda %.3f seed %d SNR %g: %3d of 116 differ, '
                  'reference %d errors, %d rescues%s' % (key[0], key[1], key[2], key[3], key[4],
                                                         key[5], differ, errors, rescues,
                                                         '  MISS' if miss else ''))
    total_miss = 0
    for lam in sorted(by_lambda):
        judged, miss, worst, rescues, hazards = by_lambda[lam]
        total_miss += miss
        print('lambda %.3f: %d of %d judged bursts over 2 %%, largest %.1f %%, rescues %d, '
              'hazards %d' % (lam, miss, judged, 100 * worst, rescues, hazards))
    if not any(row[0] for row in by_lambda.values()):
        print('no judged burst')
        return 1
    return 1 if total_miss else 0


if __name__ == '__main__':
    sys.exit(main())
