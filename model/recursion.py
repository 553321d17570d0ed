# ============================================================================
# recursion.py : operation list of the three-channel fast RLS update
# ============================================================================

import numpy as np

import arith
import isa

N_FF = 10
N_FB = 4
N = N_FF + N_FB
WARM_UPDATES = 5
TRAIN_SYMBOLS = 26
TRACK_SYMBOLS = 58
PASS_UPDATES = WARM_UPDATES + TRAIN_SYMBOLS + TRACK_SYMBOLS
PARK_REGION = 8
DRAIN_PUSHES = isa.BURST_DECISIONS

# Vector homes: bank and the region of the version written by an even update. B1 is
# read beside the new k3 at the same address, so its regions are swapped.
LAYOUT = {
    'w':    (isa.BANK_W, 0),
    'A2':   (isa.BANK_W, 2),
    'B3d':  (isa.BANK_W, 4),
    'B2d':  (isa.BANK_W, 6),
    'kt':   (isa.BANK_K, 0),
    'r1f':  (isa.BANK_K, 2),
    'r1d':  (isa.BANK_K, 4),
    'r2f':  (isa.BANK_K, 6),
    'r2d':  (isa.BANK_K, 8),
    'unit': (isa.BANK_K, 10),
    'A3d':  (isa.BANK_K, 12),
    'A3f':  (isa.BANK_F, 0),
    'B1':   (isa.BANK_F, 5),
    'B2f':  (isa.BANK_F, 6),
    'B3f':  (isa.BANK_B, 6),
    'k1':   (isa.BANK_B, 0),
    'k2':   (isa.BANK_B, 2),
    'k3':   (isa.BANK_B, 4),
}

# The gain block exponent is set once a pass from the initial energy
GAIN_ADJUST = -3

DUMMY_HOME = {'B': 'k2', 'K': 'kt'}

PAIR_NAMES = {isa.BANK_W: 'W', isa.BANK_K: 'K', isa.BANK_F: 'F', isa.BANK_B: 'B'}
PAIR_BANKS = {name: bank for bank, name in PAIR_NAMES.items()}

# Words that hold 1.0 in both parity regions: (vector, index, lane register), Q3.13 in the
# forward error filters and Q4.12 in the unit word
CONSTANTS = [('A2', 0, 'Lunit13'), ('A3f', 0, 'Lunit13'), ('unit', 0, 'Lunit'),
             ('B2f', 11, 'Lminus14'), ('B3f', 10, 'Lminus14')]

# Vectors that the first update of a pass reads before any write: (vector, start, entries).
# k2 is the dummy home of the V_GAIN words of pair B.
INITIAL_ZERO = [('w', 0, N), ('kt', 0, N), ('A2', 0, 16), ('B3f', 0, N_FF), ('B3d', N_FF, N_FB),
                ('A3f', 0, N_FF + 2), ('A3d', 0, N_FB + 1), ('B1', 0, 16), ('B2f', 0, N_FF + 1),
                ('B2d', 12, N_FB), ('k2', 0, 16)]

STATE_SCALARS = ('AL', 'GM', 'LE1', 'LE2', 'LE3', 'Q1', 'Q2', 'Q3', 'CP', 'CQ')
CONSTANT_LANES = ('Lone',)


class Op:
    """one microword of the recursion, with symbolic vectors and registers"""

    def __init__(self, name, unit, code, **fields):
        self.name = name
        self.unit = unit
        self.code = code
        self.n = 1
        self.rd = None
        self.wr = None
        self.wroff = 0
        self.net = None
        self.reg = None
        self.sa = None
        self.sb = None
        self.pre = isa.PRE_ZERO
        self.shift = 0
        self.conj = 0
        self.dst = None
        self.a = None
        self.b = None
        self.ca = 0
        self.cb = 0
        self.ng = 0
        self.adj = 0
        self.gsel = isa.GSEL_NONE
        self.imm = None
        self.pmode = 0
        self.mask = 0
        self.region = 0
        self.cond = isa.COND_ALWAYS
        self.stage = 0
        self.args = {}
        for key, value in fields.items():
            setattr(self, key, value)

    @property
    def is_pair(self):
        return self.unit in PAIR_BANKS

    def __repr__(self):
        return '<%s %s>' % (self.name, self.unit)


# ----------------------------------------------------------------------------
# Operation builders
# ----------------------------------------------------------------------------

def dot(name, pair, home, start, n, line, offset, shift, ver=1):
    return Op(name, pair, isa.V_DOT, n=n, rd=(home, start, ver), reg=(line, offset), shift=shift,
              conj=2)


def axpy(name, pair, home, start, n, out, net, net_start, sa, shift, wroff=0, home_ver=1,
         net_ver=1, out_ver=0):
    return Op(name, pair, isa.V_AXPY, n=n, rd=(home, start, home_ver),
              wr=(out, out_ver) if out else None, wroff=wroff, net=(net, net_start, net_ver),
              sa=sa, pre=isa.PRE_HOME, shift=shift)


def copy_gain(name, pair, home, start, n, out, net, net_start, sa, sb, wroff=0, net_ver=1):
    """out = sa * x + sb * y, x from the bank of net and y from its partner bank at the same address

    The preload is zero, so the home read is a dummy read of a word that is always written."""
    dummy = DUMMY_HOME[pair]
    return Op(name, pair, isa.V_GAIN, n=n, rd=(dummy, start, 1), wr=(out, 0) if out else None,
              wroff=wroff, net=(net, net_start, net_ver), sa=sa, sb=sb, pre=isa.PRE_ZERO,
              shift=isa.SHIFT_NET_Q412)


def blocks(op, sizes):
    """the same operation over consecutive runs of its entries, so that the runs of the
    chain can follow one another through the pairs"""
    out = []
    offset = 0
    for part, size in zip('abcd', sizes):
        piece = Op(op.name + part, op.unit, op.code)
        piece.__dict__.update(op.__dict__)
        piece.name = op.name + part
        piece.n = size
        home, start, ver = op.rd
        piece.rd = (home, start + offset, ver)
        if op.net:
            net, net_start, net_ver = op.net
            piece.net = (net, net_start + offset, net_ver)
        out.append(piece)
        offset += size
    assert offset == op.n
    return out


def fill(name, pair, vector, start, n, sa, ver=0, cond=isa.COND_ALWAYS):
    return Op(name, pair, isa.V_FILL, n=n, rd=(vector, start, ver), wr=(vector, ver), sa=sa,
              cond=cond)


def scalar(name, code, dst, a=None, b=None, **kw):
    return Op(name, 'S', code, dst=dst, a=a, b=b, **kw)


def recip(name, dst, a):
    return Op(name, 'R', isa.R_START, dst=dst, a=a)


def io(name, code, **kw):
    return Op(name, 'IO', code, **kw)


def control(name, code, **kw):
    return Op(name, 'C', code, **kw)


# ----------------------------------------------------------------------------
# One update
# ----------------------------------------------------------------------------

FEEDBACK_STAGES = {
    1: (('F', 'B1', 0, 12, isa.LINE_FTF, 0, isa.SHIFT_HOME_Q412),
        ('F', 'B1', 12, 4, isa.LINE_U, 10, isa.SHIFT_HOME_Q412), (isa.LINE_U, 14)),
    2: (('F', 'B2f', 0, 12, isa.LINE_FTF, 0, isa.SHIFT_HOME_Q313),
        ('W', 'B2d', 12, 4, isa.LINE_U, 10, isa.SHIFT_HOME_Q313), None),
    3: (('B', 'B3f', 0, 11, isa.LINE_FTF, 0, isa.SHIFT_HOME_Q313),
        ('W', 'B3d', 10, 4, isa.LINE_U, 10, isa.SHIFT_HOME_Q313), None),
}


def direct_error(ops, k):
    (fp, fv, fs, fn, fl, fo, fsh), (dp, dv, ds, dn, dl, do, dsh), leaving = FEEDBACK_STAGES[k]
    ops += [
        dot('bf%d' % k, fp, fv, fs, fn, fl, fo, fsh),
        scalar('lbf%d' % k, isa.S_LOAD, 'BF%d' % k, PAIR_BANKS[fp]),
        dot('bd%d' % k, dp, dv, ds, dn, dl, do, dsh),
        scalar('lbd%d' % k, isa.S_LOAD, 'BD%d' % k, PAIR_BANKS[dp]),
    ]
    if leaving is None:
        # the sample part ends with a -1 word at the leaving sample
        ops += [scalar('dk%d' % k, isa.S_ADD, 'DK%d' % k, 'BF%d' % k, 'BD%d' % k, ng=1)]
        return
    ll, lo = leaving
    ops += [
        dot('lv%d' % k, 'K', 'unit', 0, 1, ll, lo, isa.SHIFT_HOME_Q412),
        scalar('llv%d' % k, isa.S_LOAD, 'LV%d' % k, isa.BANK_K),
        scalar('bs%d' % k, isa.S_ADD, 'BS%d' % k, 'BF%d' % k, 'BD%d' % k),
        scalar('dk%d' % k, isa.S_SUB, 'DK%d' % k, 'LV%d' % k, 'BS%d' % k),
    ]


def backward_stage(ops, k, previous_alpha, alpha, gamma, energy, align):
    mu = 'MU%d' % k
    direct_error(ops, k)
    ops += [
        scalar('lq%d' % k, isa.S_MUL, 'LQ%d' % k, 'LAMBDA', energy),
        scalar('eb%d' % k, isa.S_MUL, 'EB%d' % k, 'LQ%d' % k, mu),
        scalar('df%d' % k, isa.S_SUB, 'DF%d' % k, 'DK%d' % k, 'EB%d' % k),
        scalar('tq%d' % k, isa.S_MUL, 'TQ%d' % k, 'DF%d' % k, 'CQ'),
        scalar('eq%d' % k, isa.S_ADD, 'EQ%d' % k, 'EB%d' % k, 'TQ%d' % k),
        scalar('pb%d' % k, isa.S_MULR, 'PB%d' % k, mu, 'EQ%d' % k, ca=1),
        scalar('ar%d' % k, isa.S_SUB, alpha, previous_alpha, 'PB%d' % k),
        recip('gr%d' % k, gamma, alpha),
        scalar('fe%d' % k, isa.S_ADD, 'EE%d' % k, 'EQ%d' % k, 'DK%d' % k),
        scalar('sb%d' % k, isa.S_ABS2, 'SB%d' % k, 'EQ%d' % k),
        scalar('tb%d' % k, isa.S_MUL, 'TB%d' % k, 'SB%d' % k, gamma),
        scalar('nb%d' % k, isa.S_ADD, energy, 'LQ%d' % k, 'TB%d' % k),
        scalar('cb%d' % k, isa.S_MUL, 'CB%d' % k, 'EE%d' % k, gamma, ca=1),

        # EE holds twice the predictor's error, and the adjust halves it
        scalar('lb%d' % k, isa.S_TOFIX, 'Lcb%d' % k, 'CB%d' % k, adj=-align - 1,
               gsel=isa.GSEL_MINUS),
    ]


def forward_energy(ops, k, error, inverse, gamma_before):
    ops += [
        scalar('fa%d' % k, isa.S_ABS2, 'FA%d' % k, error),
        scalar('fg%d' % k, isa.S_MUL, 'FG%d' % k, 'FA%d' % k, gamma_before),
        scalar('ne%d' % k, isa.S_ADD, 'EN%d' % k, 'LE%d' % k, 'FG%d' % k),
        scalar('nl%d' % k, isa.S_MUL, 'LE%d' % k, 'LAMBDA', 'EN%d' % k),
        scalar('ft%d' % k, isa.S_MUL, 'FT%d' % k, 'FA%d' % k, inverse),
    ]


ALIGN = {
    'y': (2, 0, 1), 'wu': (2, 2, 0),
    'e2f': (2, 0, 0), 'e2d': (0, 0, 0), 'u2f': (2, 2, 0), 'u2d': (0, 2, 0),
    'c2dt': (0, 0, 0), 'c2ft': (0, 2, 0), 'c2fa': (0, 2, 0), 'c2fb': (0, 2, 0), 'c2d': (0, 0, 0),
    'e3f': (2, 0, 0), 'e3d': (0, 0, 0), 'u3f': (2, 2, 0), 'u3d': (0, 2, 0),
    'c3t': (0, 0, 0), 'c3ft': (0, 2, 0), 'c3fa': (0, 2, 0), 'c3fb': (0, 2, 0), 'c3d': (0, 0, 0),
    'ub1f': (4, 3, 0), 'ub1d': (4, 3, 0), 'bf1': (4, 0, 0), 'bd1': (4, 0, 0),
    'c4fa': (0, 4, 0), 'c4fb': (0, 4, 0), 'c4t': (0, 4, 0), 'c4d': (0, 4, 0),
    'ub2f': (1, 2, 0), 'bf2': (1, 0, 0), 'c5fa': (0, 1, 0), 'c5fb': (0, 1, 0), 'c5t': (0, 1, 0),
    'ub2d': (0, 2, 0), 'bd2': (0, 0, 0), 'c5d': (0, 0, 0),
    'ub3f': (1, 2, 0), 'bf3': (1, 0, 0), 'c6fa': (0, 1, 0), 'c6fb': (0, 1, 0),
    'ub3d': (0, 2, 0), 'bd3': (0, 0, 0), 'c6d': (0, 0, 0),
    'dd': (3, 0, 0), 'lv1': (3, 0, 0),
}
ONE16_OPS = ('c4fa', 'c4fb', 'c4t')


def update_ops():
    ops = _update_ops()
    for op in ops:
        if op.name in ALIGN:
            op.align = ALIGN[op.name]
    return ops


def _update_ops():
    """program order of one kernel iteration: filter of update m, then the gain of update m + 1"""
    ops = []

    # inverse forward energies, early; the state holds each energy times lambda
    for k in (1, 2, 3):
        ops += [recip('ie%d' % k, 'IE%d' % k, 'LE%d' % k)]

    # filter output and decision
    ops += [
        dot('y', 'W', 'w', 0, N, isa.LINE_U, 0, isa.SHIFT_OUT_Q313),
        io('slice', isa.IO_SLICE),
        io('park', isa.IO_PARK, region=PARK_REGION),
        io('load', isa.IO_LOADWORD, pmode=2),
        io('push1', isa.IO_PUSH, pmode=isa.PUSH_IF_ROOM, region=PARK_REGION),
        io('push2', isa.IO_PUSH, pmode=isa.PUSH_IF_ROOM, region=PARK_REGION),
        scalar('ly', isa.S_LOAD, 'Y', isa.BANK_W),
        dot('dd', 'K', 'unit', 0, 1, isa.LINE_U, N_FF, isa.SHIFT_HOME_Q412),
        scalar('ld', isa.S_LOAD, 'D', isa.BANK_K),
        scalar('xi', isa.S_SUB, 'XI', 'D', 'Y'),
    ]

    # weight update
    ops += [
        scalar('cw', isa.S_MUL, 'CW', 'XI', 'GM', ca=1),
        scalar('lcw', isa.S_TOFIX, 'Lcw', 'CW', adj=-2, gsel=isa.GSEL_MINUS),
        axpy('wu', 'W', 'w', 0, N, 'w', 'kt', 0, 'Lcw', isa.SHIFT_BOTH_Q313),
    ]

    # forward errors of the two samples of the next word
    ops += [
        dot('e2f', 'W', 'A2', 0, N_FF + 1, isa.LINE_FTF, 1, isa.SHIFT_HOME_Q313),
        scalar('l2f', isa.S_LOAD, 'P2', isa.BANK_W),
        dot('e2d', 'W', 'A2', 11, N_FB + 1, isa.LINE_U, N_FF, isa.SHIFT_HOME_Q313),
        scalar('l2d', isa.S_LOAD, 'R2', isa.BANK_W),
        scalar('ef2', isa.S_ADD, 'EF2', 'P2', 'R2'),
        dot('e3f', 'F', 'A3f', 0, N_FF + 2, isa.LINE_FTF, 0, isa.SHIFT_HOME_Q313),
        scalar('l3f', isa.S_LOAD, 'P3', isa.BANK_F),
        dot('e3d', 'K', 'A3d', 0, N_FB + 1, isa.LINE_U, N_FF, isa.SHIFT_HOME_Q313),
        scalar('l3d', isa.S_LOAD, 'R3', isa.BANK_K),
        scalar('ef3', isa.S_ADD, 'EF3', 'P3', 'R3'),
    ]

    # stage scalars: the decision enters with the filter as its forward predictor,
    # then the earlier and the later sample of the next word
    ops += [
        scalar('sf1', isa.S_MUL, 'SF1', 'XI', 'IE1'),
        scalar('sf2', isa.S_MUL, 'SF2', 'EF2', 'IE2'),
        scalar('sf3', isa.S_MUL, 'SF3', 'EF3', 'IE3'),
    ]

    # extended gains, tails first: the entries that give mu1 and mu2
    ops += [
        scalar('lcopy', isa.S_TOFIX, 'Lcopy', 'CP', adj=-3, gsel=3),
        scalar('lnsf1', isa.S_TOFIX, 'Lnsf1', 'SF1', ng=1, adj=-1, gsel=isa.GSEL_PLUS),
        copy_gain('c1dt', 'B', 'k1', 14, 1, 'k1', 'kt', 13, 'Lcopy', 'Lnsf1', wroff=1),
        scalar('lsf2', isa.S_TOFIX, 'Lsf2', 'SF2', gsel=isa.GSEL_PLUS),
        axpy('c2dt', 'B', 'k1', 15, 1, 'k2', 'A2', 15, 'Lsf2', isa.SHIFT_NET_Q313, home_ver=0),
        scalar('lsf3', isa.S_TOFIX, 'Lsf3', 'SF3', gsel=isa.GSEL_PLUS),
        axpy('c3t', 'B', 'k2', 15, 1, None, 'A3d', N_FB, 'Lsf3', isa.SHIFT_NET_Q313, home_ver=0),
        scalar('mu1', isa.S_LOAD, 'MU1', isa.BANK_B, gsel=isa.GSEL_MINUS),
        scalar('lmu1', isa.S_TOFIX, 'Lmu1', 'MU1', gsel=isa.GSEL_PLUS),
        copy_gain('c1ft', 'B', 'k1', 8, 2, 'k1', 'kt', 8, 'Lcopy', 'Lnsf1'),
        axpy('c2ft', 'B', 'k1', 8, 2, 'k2', 'A2', 9, 'Lsf2', isa.SHIFT_NET_Q313, wroff=1,
             home_ver=0),
        axpy('c3ft', 'B', 'k2', 9, 2, 'k3', 'A3f', 10, 'Lsf3', isa.SHIFT_NET_Q313, wroff=1,
             home_ver=0),
        copy_gain('c4t', 'K', 'r1f', N_FF, 2, 'r1f', 'k3', N_FF, 'Lone', 'Lmu1', net_ver=0),
        scalar('mu2', isa.S_LOAD, 'MU2', isa.BANK_K, gsel=isa.GSEL_MINUS),
        scalar('lmu2', isa.S_TOFIX, 'Lmu2', 'MU2', gsel=isa.GSEL_PLUS),
        axpy('c5t', 'K', 'r1f', N_FF, 1, None, 'B2f', N_FF, 'Lmu2', isa.SHIFT_NET_Q313,
             home_ver=0),
        scalar('mu3', isa.S_LOAD, 'MU3', isa.BANK_K, gsel=isa.GSEL_MINUS),
    ]

    # extended gains, the other entries
    ops += [
        scalar('cp', isa.S_IMM, 'CP', imm=(0x8000, 33)),
        *blocks(copy_gain('c1f', 'B', 'k1', 0, 8, 'k1', 'kt', 0, 'Lcopy', 'Lnsf1'), (4, 4)),
        copy_gain('c1d', 'B', 'k1', 11, N_FB - 1, 'k1', 'kt', N_FF, 'Lcopy', 'Lnsf1', wroff=1),
        scalar('lsf1', isa.S_TOFIX, 'Lsf1', 'SF1', gsel=isa.GSEL_PLUS),
        fill('f1', 'B', 'k1', 11, 1, 'Lsf1'),
        *blocks(axpy('c2f', 'B', 'k1', 0, 8, 'k2', 'A2', 1, 'Lsf2', isa.SHIFT_NET_Q313, wroff=1,
                     home_ver=0), (4, 4)),
        fill('f2', 'B', 'k2', 0, 1, 'Lsf2'),
        axpy('c2d', 'B', 'k1', 11, N_FB, 'k2', 'A2', 11, 'Lsf2', isa.SHIFT_NET_Q313, home_ver=0),
        *blocks(axpy('c3f', 'B', 'k2', 0, 9, 'k3', 'A3f', 1, 'Lsf3', isa.SHIFT_NET_Q313, wroff=1,
                     home_ver=0), (5, 4)),
        fill('f3', 'B', 'k3', 0, 1, 'Lsf3'),
        axpy('c3d', 'B', 'k2', 11, N_FB, 'k3', 'A3d', 0, 'Lsf3', isa.SHIFT_NET_Q313, wroff=1,
             home_ver=0),
    ]

    # conversion factors and forward energies
    forward_energy(ops, 1, 'XI', 'IE1', 'GM')
    ops += [scalar('a1', isa.S_ADD, 'A1', 'AL', 'FT1'),
            recip('g1', 'G1', 'A1')]
    forward_energy(ops, 2, 'EF2', 'IE2', 'G1')
    ops += [scalar('a2', isa.S_ADD, 'A2S', 'A1', 'FT2'),
            recip('g2', 'G2', 'A2S')]
    forward_energy(ops, 3, 'EF3', 'IE3', 'G2')
    ops += [scalar('a3', isa.S_ADD, 'A3S', 'A2S', 'FT3')]

    # forward predictors
    ops += [
        scalar('c2', isa.S_MUL, 'C2', 'EF2', 'G1', ca=1, ng=1),
        scalar('lc2', isa.S_TOFIX, 'Lc2', 'C2', adj=-2, gsel=isa.GSEL_MINUS),
        axpy('u2f', 'W', 'A2', 1, N_FF, 'A2', 'k1', 0, 'Lc2', isa.SHIFT_BOTH_Q313, net_ver=0),
        axpy('u2d', 'W', 'A2', 11, N_FB + 1, 'A2', 'k1', 11, 'Lc2', isa.SHIFT_BOTH_Q313,
             net_ver=0),
        scalar('c3', isa.S_MUL, 'C3', 'EF3', 'G2', ca=1, ng=1),
        scalar('lc3', isa.S_TOFIX, 'Lc3', 'C3', adj=-2, gsel=isa.GSEL_MINUS),
        axpy('u3f', 'F', 'A3f', 1, N_FF + 1, 'A3f', 'k2', 0, 'Lc3', isa.SHIFT_BOTH_Q313,
             net_ver=0),
        axpy('u3d', 'K', 'A3d', 0, N_FB + 1, 'A3d', 'k2', 11, 'Lc3', isa.SHIFT_BOTH_Q313,
             net_ver=0),
    ]

    # backward 1: the oldest decision leaves
    ops += [
        *blocks(copy_gain('c4f', 'K', 'r1f', 0, N_FF, 'r1f', 'k3', 0, 'Lone', 'Lmu1', net_ver=0),
                (5, 5)),
        copy_gain('c4d', 'K', 'r1d', 10, N_FB, 'r1d', 'k3', 12, 'Lone', 'Lmu1', net_ver=0),
    ]
    backward_stage(ops, 1, 'A3S', 'AR1', 'GR1', 'Q1', 3)
    ops += [axpy('ub1f', 'F', 'B1', 0, N_FF + 2, 'B1', 'r1f', 0, 'Lcb1', isa.SHIFT_BOTH_Q412,
                 net_ver=0),
            axpy('ub1d', 'F', 'B1', 12, N_FB, 'B1', 'r1d', 10, 'Lcb1', isa.SHIFT_BOTH_Q412,
                 net_ver=0)]

    # backward 2: the oldest sample leaves
    ops += [
        *blocks(axpy('c5f', 'K', 'r1f', 0, N_FF + 1, 'r2f', 'B2f', 0, 'Lmu2', isa.SHIFT_NET_Q313,
                     home_ver=0), (5, 6)),
        axpy('c5d', 'K', 'r1d', 10, N_FB, 'r2d', 'B2d', 12, 'Lmu2', isa.SHIFT_NET_Q313,
             home_ver=0),
    ]
    backward_stage(ops, 2, 'AR1', 'AR2', 'GR2', 'Q2', 2)
    ops += [axpy('ub2f', 'F', 'B2f', 0, N_FF + 1, 'B2f', 'r2f', 0, 'Lcb2', isa.SHIFT_BOTH_Q313,
                 net_ver=0),
            axpy('ub2d', 'W', 'B2d', 12, N_FB, 'B2d', 'r2d', 10, 'Lcb2', isa.SHIFT_BOTH_Q313,
                 net_ver=0)]

    # backward 3: the next oldest sample leaves, giving the gain of update m + 1
    ops += [
        scalar('lmu3', isa.S_TOFIX, 'Lmu3', 'MU3', gsel=isa.GSEL_PLUS),
        *blocks(axpy('c6f', 'K', 'r2f', 0, N_FF, 'kt', 'B3f', 0, 'Lmu3', isa.SHIFT_NET_Q313,
                     home_ver=0), (5, 5)),
        axpy('c6d', 'K', 'r2d', 10, N_FB, 'kt', 'B3d', N_FF, 'Lmu3', isa.SHIFT_NET_Q313,
             home_ver=0),
    ]
    backward_stage(ops, 3, 'AR2', 'AL', 'GM', 'Q3', 2)
    ops += [
        axpy('ub3f', 'B', 'B3f', 0, N_FF, 'B3f', 'kt', 0, 'Lcb3', isa.SHIFT_BOTH_Q313, net_ver=0),
        axpy('ub3d', 'W', 'B3d', N_FF, N_FB, 'B3d', 'kt', N_FF, 'Lcb3', isa.SHIFT_BOTH_Q313,
             net_ver=0),
        scalar('range', isa.S_RANGE, None, 'AL', imm=(42 << 6) | 33),
    ]

    # rescue: update m + 1 starts its gain from the entering terms alone, with a unit
    # conversion factor, and leaves the weights unchanged
    ops += [
        scalar('zc', isa.S_IMM, 'CP', imm=(0, 0), cond=isa.COND_RESCUED),
        scalar('za', isa.S_IMM, 'AL', imm=(0x8000, 33), cond=isa.COND_RESCUED),
        scalar('zg', isa.S_IMM, 'GM', imm=(0, 0), cond=isa.COND_RESCUED),
    ]
    return ops


# ----------------------------------------------------------------------------
# Pass set-up and burst program
# ----------------------------------------------------------------------------

def pass_registers(direction):
    """C_PASS fields; updates 0 .. 4 slice the zero point because their index is above 25"""
    if direction > 0:
        return dict(direction=1, wp=59, tc=WARM_UPDATES + TRAIN_SYMBOLS, ti=32 - WARM_UPDATES,
                    px=58, pc=58)
    return dict(direction=0, wp=88, tc=WARM_UPDATES + TRAIN_SYMBOLS, ti=30, px=57, pc=0)


def setup_ops(direction):
    """clears the lines and writes the initial state of a pass"""
    ops = [control('pass', isa.C_PASS, args=pass_registers(direction)),
           io('clear', isa.IO_CLEAR, mask=7),
           scalar('zero', isa.S_IMM, 'Lzero', imm=(0, None)),
           scalar('one', isa.S_IMM, 'Lone', imm=(0x0800, None)),
           scalar('unitf', isa.S_IMM, 'ONE', imm=(0x8000, 33)),
           scalar('unitl', isa.S_TOFIX, 'Lunit', 'ONE', adj=-3),
           scalar('unit13', isa.S_TOFIX, 'Lunit13', 'ONE', adj=-2),
           scalar('minus14', isa.S_TOFIX, 'Lminus14', 'ONE', adj=-1, ng=1),
           ]

    # state read by the first update, and the constant words of both parity regions
    for name, start, n in INITIAL_ZERO:
        bank, _ = LAYOUT[name]
        ops.append(fill('z_' + name, PAIR_NAMES[bank], name, start, n, 'Lzero', ver=1))
    for name, index, lane in CONSTANTS:
        bank, _ = LAYOUT[name]
        for ver in (0, 1):
            ops.append(fill('c_%s_%d' % (name, ver), PAIR_NAMES[bank], name, index, 1, lane,
                            ver=ver))

    # scalar state: unit conversion factor, energies of the graded initial window
    ops += [
        scalar('al0', isa.S_IMM, 'AL', imm=(0x8000, 33)),
        scalar('cq0', isa.S_IMM, 'CQ', imm=(0x8000, 34)),
        scalar('cp0', isa.S_IMM, 'CP', imm=(0x8000, 33)),
        scalar('gm0', isa.S_IMM, 'GM', imm=(0x8000, 33)),
        scalar('e10', isa.S_MUL, 'LE1', 'LAMBDA', 'ENERGY'),
        scalar('e20', isa.S_MUL, 'LE2', 'LAMBDA', 'ENERGY'),
        scalar('e30', isa.S_MUL, 'LE3', 'LAMBDA', 'ENERGY'),
        scalar('gx0', isa.S_GEXP, None, 'ENERGY', adj=GAIN_ADJUST),
        scalar('gx1', isa.S_GEXP, None, 'ENERGY', adj=GAIN_ADJUST, stage=1),
        recip('il', 'IL', 'LAMBDA'),
        scalar('il2', isa.S_MUL, 'IL2', 'IL', 'IL'),
        scalar('il4', isa.S_MUL, 'IL4', 'IL2', 'IL2'),
        scalar('q10', isa.S_MUL, 'Q1', 'ENERGY', 'IL4'),
        scalar('q20', isa.S_MUL, 'Q2', 'Q1', 'IL'),
        scalar('q30', isa.S_MUL, 'Q3', 'Q1', 'IL'),
    ]
    return ops


def drain_ops():
    return [control('wait', isa.C_WAITDEC), io('push', isa.IO_PUSH, region=PARK_REGION)]


def burst_program():
    """sections of the burst program in ROM order: (kind, direction or None, count)"""
    return [('setup', -1, None), ('kernel', -1, PASS_UPDATES), ('setup', 1, None),
            ('kernel', 1, PASS_UPDATES), ('release', None, None), ('drain', None, DRAIN_PUSHES),
            ('halt', None, None)]


# ----------------------------------------------------------------------------
# Floating-point execution in program order
# ----------------------------------------------------------------------------

POINTS = [complex(i, q) / 32768 for i, q in arith.POINTS]


class FloatMachine:
    """runs operation lists in program order with complex doubles"""

    def __init__(self, lam, energy, train):
        self.lam = lam
        self.energy = energy
        self.train = train
        self.bank = [np.zeros(256, complex) for _ in range(4)]
        self.f = {'ZERO': 0j, 'LAMBDA': lam, 'ENERGY': energy}
        self.lane = {}
        self.acc = [0j] * 4
        self.result = [0j] * 4
        self.line_s = [0j] * 10
        self.line_d = [0j] * 5
        self.line_p = [0j] * 16
        self.rescue = False
        self.rescues = 0
        self.parked = {}
        self.pushes = []
        self.oc = 0
        self.decision = (0, 0)

    def start_pass(self, args):
        self.direction = 1 if args['direction'] else -1
        self.wp = args['wp']
        self.tc = args['tc']
        self.ti = args['ti']
        self.px = args['px']
        self.pc = args['pc']
        self.m = 0

    def address(self, vector, index, ver):
        bank, region = LAYOUT[vector]
        parity = (self.m - ver) & 1
        return bank, (region ^ parity) * 16 + (index & 15)

    def read(self, vector, index, ver):
        bank, address = self.address(vector, index, ver)
        return self.bank[bank][address]

    def regressor(self, line, index):
        if line == isa.LINE_FTF:
            return self.line_p[index & 15]
        index &= 15
        if index < 10:
            return self.line_s[index]
        if index < 15:
            return self.line_d[index - 10]
        return 0j

    def pair(self, op):
        bank = PAIR_BANKS[op.unit]
        home, start, ver = op.rd
        values = []
        acc = 0j
        for j in range(op.n):
            h = self.read(home, start + j, ver)
            if op.conj & 2:
                h = np.conj(h)
            if op.code == isa.V_DOT:
                acc += h * self.regressor(op.reg[0], op.reg[1] + j)
                continue
            if op.code == isa.V_FILL:
                value = self.lane[op.sa]
            else:
                net, net_start, net_ver = op.net
                x = self.read(net, net_start + j, net_ver)
                value = (h if op.pre != isa.PRE_ZERO else 0j) + self.lane[op.sa] * x
                if op.code == isa.V_GAIN:
                    partner = self.bank[LAYOUT[net][0] ^ 1]
                    _, address = self.address(net, net_start + j, net_ver)
                    value += self.lane[op.sb] * partner[address]
            values.append((start + j + op.wroff, value))
            acc = value
        self.acc[bank] = acc
        self.result[bank] = acc
        if op.wr:
            out, out_ver = op.wr
            for index, value in values:
                bank_out, address = self.address(out, index, out_ver)
                assert bank_out == bank
                self.bank[bank][address] = value

    def scalar(self, op):
        f = self.f

        def get(name, conj):
            value = f[name]
            return np.conj(value) if conj else value

        code = op.code
        if code == isa.S_LOAD:
            value = self.acc[op.a]
        elif code == isa.S_MUL:
            value = get(op.a, op.ca) * get(op.b, op.cb)
        elif code == isa.S_ADD:
            value = get(op.a, op.ca) + get(op.b, op.cb)
        elif code == isa.S_SUB:
            value = get(op.a, op.ca) - get(op.b, op.cb)
        elif code == isa.S_ABS2:
            value = abs(f[op.a]) ** 2 + 0j
        elif code == isa.S_MULR:
            value = (get(op.a, op.ca) * get(op.b, op.cb)).real + 0j
        elif code == isa.S_TOFIX:
            value = get(op.a, op.ca)
            if op.name in ('lb1', 'lb2', 'lb3'):
                # EE holds twice the predictor's error
                value = value / 2
            if op.ng:
                value = -value
            self.lane[op.dst] = value
            return
        elif code == isa.S_IMM:
            mantissa, exponent = op.imm
            if exponent is None:
                self.lane[op.dst] = 1.0 if mantissa else 0.0
            elif mantissa == 0:
                self.f[op.dst] = 0j
            else:
                self.f[op.dst] = mantissa / 65536 * 2.0 ** (exponent - 32) + 0j
            return
        elif code == isa.S_RANGE:
            a = f[op.a]
            if not (1.0 <= a.real < 1024.0 and a.imag == 0):
                self.rescue = True
            return
        elif code == isa.S_GEXP:
            return
        else:
            raise ValueError(op.name)
        if op.ng:
            value = -value
        f[op.dst] = value

    def reciprocal(self, op):
        a = self.f[op.a]
        if a.real <= 0 or a.imag != 0:
            self.rescue = True
            self.f[op.dst] = 2.0 ** 31 + 0j
            return
        self.f[op.dst] = 1.0 / a

    def training_point(self):
        index = (self.ti + self.direction * self.m) & 31
        if index > 25:
            return 0j
        return POINTS[(self.train >> (3 * index)) & 7]

    def io(self, op):
        if op.code == isa.IO_LOADWORD:
            word = self.words[self.wp] if 0 <= self.wp < isa.BURST_WORDS else 0
            self.wp = (self.wp + self.direction) & 255
            early = complex(*arith.unpack(word)) / 32768
            late = complex(*arith.unpack(word >> 32)) / 32768
            for sample in ((early, late) if self.direction > 0 else (late, early)):
                self.line_s = [sample] + self.line_s[:-1]
                self.line_p = [sample] + self.line_p[:-1]
        elif op.code == isa.IO_SLICE:
            y = self.result[isa.BANK_W]
            yi = int(np.clip(np.round(y.real * 32768), -32768, 32767))
            yq = int(np.clip(np.round(y.imag * 32768), -32768, 32767))
            self.decision = arith.slice_symbol(yi, yq)
            point = self.training_point() if self.m < self.tc else POINTS[self.decision[0]]
            self.line_d = [point] + self.line_d[:-1]
        elif op.code == isa.IO_CLEAR:
            self.line_s = [0j] * 10
            self.line_d = [0j] * 5
            self.line_p = [0j] * 16
        elif op.code == isa.IO_PARK:
            if self.m >= self.tc:
                self.parked[self.px + self.direction * (self.m - self.tc)] = self.decision
                if self.direction > 0:
                    self.pc += 1
        elif op.code == isa.IO_PUSH:
            if self.oc < self.pc:
                self.pushes.append(self.parked[self.oc])
                self.oc += 1

    def run(self, ops):
        for op in ops:
            if op.cond == isa.COND_RESCUED and not self.rescue:
                continue
            if op.cond == isa.COND_NORMAL and self.rescue:
                continue
            if op.is_pair:
                self.pair(op)
            elif op.unit == 'S':
                self.scalar(op)
            elif op.unit == 'R':
                self.reciprocal(op)
            elif op.unit == 'IO':
                self.io(op)
            elif op.code == isa.C_PASS:
                self.start_pass(op.args)

    def burst(self, words):
        self.words = list(words)
        kernel = update_ops()
        for kind, direction, count in burst_program():
            if kind == 'setup':
                self.run(setup_ops(direction))
            elif kind == 'kernel':
                for m in range(count):
                    self.m = m
                    self.rescue = False
                    self.run(kernel)
                    self.rescues += self.rescue
            elif kind == 'drain':
                for _ in range(count):
                    self.run(drain_ops())
        return self.pushes


# ----------------------------------------------------------------------------
# Exact RLS over the same regressors
# ----------------------------------------------------------------------------

def initial_energies(lam, energy):
    """diagonal of the initial correlation that keeps every time shift of the window consistent"""
    ff = energy * lam ** -(np.arange(N_FF) // 2)
    fb = energy * lam ** -np.arange(N_FB)
    return np.concatenate([ff, fb])


def reference_pass(r, symbols, training, lam, energy, direction, out):
    """exact RLS with the prewindowed regressor and the zero-decision leading updates"""
    p = np.diag(1.0 / initial_energies(lam, energy))
    w = np.zeros(N, complex)
    line = np.zeros(N_FF, complex)
    feedback = np.zeros(N_FB, complex)
    first = symbols[0]
    lead = [first - direction * k for k in range(WARM_UPDATES - 1, 0, -1)]
    for index, m in enumerate(lead + list(symbols)):
        newest = 2 * m + 4 if direction > 0 else 2 * m - 4
        for k in ((newest, newest + 1) if direction > 0 else (newest + 1, newest)):
            line = np.concatenate([[r[k] if 0 <= k < len(r) else 0], line[:-1]])
        u = np.concatenate([line, feedback])
        kt = p @ u / lam
        alpha = 1 + np.vdot(u, kt).real
        p = p / lam - np.outer(kt, kt.conj()) / alpha
        y = np.vdot(w, u)
        yi = int(np.clip(np.round(y.real * 32768), -32768, 32767))
        yq = int(np.clip(np.round(y.imag * 32768), -32768, 32767))
        decision = arith.slice_symbol(yi, yq)
        if index < len(lead):
            d = 0j
        elif m in training:
            d = POINTS[training[m]]
        else:
            d = POINTS[decision[0]]
            out[m] = decision
        w = w + kt * np.conj(d - y) / alpha
        feedback = np.concatenate([[d], feedback[:-1]])


def reference_burst(words, lam, energy, train_symbols):
    """decisions {symbol: (symbol, reliability)} of the exact RLS equalizer"""
    r = np.zeros(2 * len(words), complex)
    for n, word in enumerate(words):
        r[2 * n] = complex(*arith.unpack(word)) / 32768
        r[2 * n + 1] = complex(*arith.unpack(word >> 32)) / 32768
    training = {61 + k: s for k, s in enumerate(train_symbols)}
    out = {}
    reference_pass(r, list(range(86, 60, -1)) + list(range(60, 2, -1)), training, lam, energy,
                   -1, out)
    reference_pass(r, list(range(61, 87)) + list(range(87, 145)), training, lam, energy, 1, out)
    return out
