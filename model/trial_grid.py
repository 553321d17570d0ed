#!/usr/bin/env python3
# ============================================================================
# trial_grid.py : bit-exact core over the precision grid
# ============================================================================

import collections
import os
import sys

import numpy as np
from multiprocessing import Pool

import arith
import channel
import make_cases
import precision
import rls
from core import Core

ROM = None


def run_burst(key):
    global ROM
    if ROM is None:
        ROM = make_cases.load_rom(os.environ.get('ROM'))
    chan, snr, level, e0, seed = key
    rng = np.random.default_rng(seed)
    symbols, words = channel.make_burst(rng, channel=chan, snr_db=snr, level_dbfs=level)

    # both resets, configuration and one burst
    case = make_cases.Case('grid', 1, energy=precision.energy_register(e0))
    core = Core(ROM)
    for address, data in case.config():
        core.apb_write(address, data)
    for n, word in enumerate(words):
        core.feed((1 if n == 0 else 0) | (2 if n == len(words) - 1 else 0), 0, 0, word)
    decided = [d[2] & 7 for d in core.decisions]

    # exact RLS over the scaled burst
    derotated = [arith.derotate_word(word, n) for n, word in enumerate(words)]
    out = rls.equalize(derotated, 0xFAE1, precision.energy_register(e0), channel.TSC0, scale=True)
    reference = [int(out[m][0]) for m in precision.TRACK]
    sent = [int(symbols[m]) for m in precision.TRACK]
    differ = sum(a != b for a, b in zip(decided, reference))
    errors = sum(a != b for a, b in zip(reference, sent))
    return key, differ, errors, core.status()[0x024]


def main():
    small = '--small' in sys.argv
    if small:
        points = precision.grid((-6, -18, -30), (15, 25), 2)
    else:
        points = precision.grid((-6, -12, -18, -24, -30), (15, 20, 25), 3)
    with Pool(int(os.environ.get('PROCESSES', '6'))) as pool:
        results = pool.map(run_burst, points, chunksize=1)

    # judged cases: reference under 5% symbol errors
    cases = collections.defaultdict(lambda: [0, 0, 0, 0])
    worst = 0
    for key, differ, errors, rescues in results:
        case = cases[key[:4]]
        case[0] += differ
        case[1] += errors
        case[2] += 116
        case[3] += rescues
        if errors < 6:
            worst = max(worst, differ)
        if errors < 6 and differ > 2:
            print('    burst %s differs on %d, reference errors %d' % (key, differ, errors))
    total_errors = sum(c[1] for c in cases.values())
    total = sum(c[2] for c in cases.values())
    judged = [(c[0] / c[2], k) for k, c in cases.items() if c[1] / c[2] < 0.05]
    over = sorted((x for x in judged if x[0] > 0.02), reverse=True)
    print('reference symbol errors %.2f %%; %d of %d cases over 2%%, largest %.1f%% at %s; '
          'worst single burst %d of 116; rescues %d' %
          (100 * total_errors / total, len(over), len(judged), 100 * max(judged)[0],
           max(judged)[1], worst, sum(c[3] for c in cases.values())))
    for share, key in over[:15]:
        print('   ', key, '%.1f%%' % (100 * share))


if __name__ == '__main__':
    main()
