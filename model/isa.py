# ============================================================================
# isa.py : datapath microword fields, opcodes and latencies
# ============================================================================

WORD_BITS = 50

# common fields (lsb, width)
F_COND  = (48, 2)
F_UNIT  = (45, 3)
F_OP    = (41, 4)
F_WAIT  = (37, 4)
F_STAGE = (36, 1)

# pair words
F_LEN   = (32, 4)
F_RD    = (27, 5)
F_WR    = (22, 5)
F_WROFF = (21, 1)
F_NBANK = (19, 2)
F_NREG  = (14, 5)
F_SA    = (11, 3)
F_SB    = (8, 3)
F_CONJ  = (6, 2)
F_SA3   = (3, 1)      # lane register code bit 3
F_SB3   = (4, 1)
F_PRE   = (1, 2)
F_PP    = (0, 1)
F_HALIGN = (56, 3)
F_NALIGN = (59, 3)
F_OUT15  = (62, 1)

# scalar and reciprocal words
F_SLANE = (50, 1)     # lane destination code bit 3
F_SDST  = (31, 5)
F_SSRCA = (26, 5)
F_SSRCB = (21, 5)
F_GSEL  = (19, 2)
F_CA    = (18, 1)
F_CB    = (17, 1)
F_NG    = (16, 1)
F_IMM   = (0, 16)
F_ADJ   = (0, 6)      # signed
F_IMMEXP = (16, 6)    # S_IMM float exponent
F_LO    = (0, 6)      # S_RANGE bounds
F_HI    = (6, 6)

# io words
F_PMODE  = (0, 2)
F_MASK   = (2, 3)
F_REGION = (5, 4)

# control words
F_COUNT  = (0, 8)
F_DRAINED = (0, 1)    # C_ENDLOOP also leaves once every published decision is pushed
F_TARGET = (8, 9)
F_DIR    = (0, 1)     # C_PASS
F_WP     = (1, 8)
F_TC     = (9, 5)
F_TI     = (14, 5)
F_PX     = (19, 7)
F_PC     = (26, 7)

# conditions
COND_ALWAYS  = 0
COND_NORMAL  = 1
COND_RESCUED = 2

# units
UNIT_CTL    = 0
UNIT_PAIR_W = 1
UNIT_PAIR_K = 2
UNIT_PAIR_F = 3
UNIT_PAIR_B = 4
UNIT_SCALAR = 5
UNIT_RECIP  = 6
UNIT_IO     = 7

BANK_W, BANK_K, BANK_F, BANK_B = 0, 1, 2, 3

# pair vector ops
V_DOT   = 0     # acc = sum h[j] * x[j], x from the regressor
V_AXPY  = 1     # home[j+off] = pre + sa * net[j]
V_GAIN  = 2     # home[j+off] = pre + sa * net[j] + sb * net2[j]
V_FILL  = 3     # home[j+off] = L[sa]
V_MOVE  = 4     # home[j+off] = home[j]

# SHIFT bits and PRE codes
SHIFT_HOME_Q412 = 1
SHIFT_NET_Q412  = 2
SHIFT_OUT_Q313  = 4
SHIFT_HOME_Q313 = 5
SHIFT_NET_Q313  = 6
SHIFT_BOTH_Q412 = 3
SHIFT_BOTH_Q313 = 7
PRE_ZERO  = 0
PRE_HOME  = 1
PRE_GEXP  = 2

# scalar ops
S_LOAD  = 0
S_MUL   = 1
S_ADD   = 2
S_SUB   = 3
S_ABS2  = 4
S_CONJ  = 5
S_NEG   = 6
S_TOFIX = 7
S_IMM   = 8
S_RANGE = 9
S_GEXP  = 10
S_MULR  = 11

# scalar register codes
SRC_LAMBDA = 16
SRC_ENERGY = 17
DST_LANE   = 16   # L0..L7 at destinations 16..23, L8..L15 there with SLANE
GSEL_NONE, GSEL_PLUS, GSEL_MINUS = 0, 1, 2

# reciprocal unit ops
R_START = 0

# io ops
IO_LOADWORD = 0
IO_SLICE    = 1
IO_CLEAR    = 2
IO_PUSH     = 3
PUSH_IF_ROOM = 1      # IO_PUSH PMODE: push only when the output has room, never hold
IO_PARK     = 4

# regressor lines in the V_DOT address space
LINE_U   = 0
LINE_FTF = 1

# control ops
C_NOP     = 0
C_LOOP    = 1
C_ENDLOOP = 2
C_PASS    = 3
C_WAITDEC = 4
C_RELEASE = 5
C_HALT    = 6

# latencies in cycles
LAT_BANK_READ  = 2   # address to operand register
LAT_OPERAND    = 3   # entry read to its slot-0 operands in the lanes
LAT_WRITE      = 5   # end of an entry's slots to its bank write and result register
LAT_SCALAR     = 5
LAT_RECIP      = 8
LAT_LOADWORD   = 3
LAT_SLICE      = 2   # decided point into the lines
LAT_DECISION   = 2   # symbol and reliability for IO_PARK
LAT_PARK       = 1
LAT_PUSH       = 3
DECISION_LOOP  = 8   # last weight read to feedback entry
CYCLES_PER_ENTRY = {V_DOT: 2, V_AXPY: 2, V_GAIN: 4, V_FILL: 1, V_MOVE: 1}

# formats
ACC_BITS = 40
ACC_FRAC = 30
FRAC_SAMPLE = 15     # Q1.15
FRAC_WEIGHT = 15     # Q1.15
FRAC_PRED   = 12     # Q4.12
FRAC_GAIN   = 15     # mantissa, shared block exponent
EXP_BITS    = 6
EXP_BIAS    = 32
SEED_ENTRIES = 64
UPDATE_CYCLES = 80
LOOKAHEAD_WORDS = 2
N_FF = 10
N_FB = 4
LINE_FTF_LEN = 16
ENERGY_RESET = 0x1B8000   # 2^-6
SLICE_TAN = 0x6A0A        # tan(pi/8) in Q0.16
RELIABILITY_SHIFT = 21
BURST_WORDS = 156
BURST_DECISIONS = 116


def field(word, f):
    lsb, width = f
    return (word >> lsb) & ((1 << width) - 1)


def put(f, value):
    lsb, width = f
    return (value & ((1 << width) - 1)) << lsb


# ----------------------------------------------------------------------------
# Word encoders
# ----------------------------------------------------------------------------

def common(unit, op, wait=0, stage=0, cond=COND_ALWAYS):
    return (put(F_COND, cond) | put(F_UNIT, unit) | put(F_OP, op) | put(F_WAIT, wait)
            | put(F_STAGE, stage))


def pair_word(bank, op, length, rd=0, wr=0, wroff=0, nbank=0, nreg=0, sa=0, sb=0, conj=0,
              align=(0, 0, 0), pre=PRE_ZERO, pp=0, **kw):
    """length is the entry count; rd, wr, nreg are the 5-bit fields; align is the home and
    network alignment and OUT15"""
    return (common(UNIT_PAIR_W + bank, op, **kw) | put(F_LEN, length - 1) | put(F_RD, rd)
            | put(F_WR, wr) | put(F_WROFF, wroff) | put(F_NBANK, nbank) | put(F_NREG, nreg)
            | put(F_SA, sa) | put(F_SA3, sa >> 3) | put(F_SB, sb) | put(F_SB3, sb >> 3)
            | put(F_CONJ, conj) | put(F_HALIGN, align[0]) | put(F_NALIGN, align[1])
            | put(F_OUT15, align[2]) | put(F_PRE, pre) | put(F_PP, pp))


def lane_a(word):
    return field(word, F_SA) | field(word, F_SA3) << 3


def lane_b(word):
    return field(word, F_SB) | field(word, F_SB3) << 3


def shift_align(shift):
    """alignment fields of a SHIFT code of the formats table (arith.SHIFT_FORMATS)"""
    home = (0, 3, 0, 3, 2, 2, 0, 2)[shift]
    network = (0, 0, 3, 3, 0, 0, 2, 2)[shift]
    return home, network, int(shift == 4)


def scalar_word(op, dst=0, a=0, b=0, gsel=0, ca=0, cb=0, ng=0, imm=0, **kw):
    return (common(UNIT_SCALAR, op, **kw) | put(F_SDST, dst) | put(F_SSRCA, a) | put(F_SSRCB, b)
            | put(F_GSEL, gsel) | put(F_CA, ca) | put(F_CB, cb) | put(F_NG, ng) | put(F_IMM, imm))


def scalar_imm(dst, mantissa, exponent=0, **kw):
    word = common(UNIT_SCALAR, S_IMM, **kw) | put(F_SDST, dst) | put(F_IMM, mantissa)
    return word | put(F_IMMEXP, exponent)


def recip_word(dst, a, **kw):
    return common(UNIT_RECIP, R_START, **kw) | put(F_SDST, dst) | put(F_SSRCA, a)


def io_word(op, pmode=0, mask=0, region=0, **kw):
    return common(UNIT_IO, op, **kw) | put(F_PMODE, pmode) | put(F_MASK, mask) | put(F_REGION, region)


def ctl_word(op, count=0, target=0, **kw):
    return common(UNIT_CTL, op, **kw) | put(F_COUNT, count) | put(F_TARGET, target)


def pass_word(direction, wp, tc, ti, px, pc, **kw):
    return (common(UNIT_CTL, C_PASS, **kw) | put(F_DIR, direction) | put(F_WP, wp) | put(F_TC, tc)
            | put(F_TI, ti) | put(F_PX, px) | put(F_PC, pc))
