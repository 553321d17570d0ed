# ============================================================================
# datapath.py : cycle-exact model of the datapath and sequencer
# ============================================================================
"""Cycle-exact model of the equalizer core.

A Datapath holds the state that the microcode sees:

    bank[b][addr]     four banks (0 W, 1 K, 2 F, 3 B) of 256 packed words {Q, I}
    freg[0..15], freg[24..31]  complex floats (c_r, c_i, e)
    lreg[0..15]       lane scalar registers (I, Q)
    gexp[parity]      block exponents, rescue[parity] rescue flags
    result[pair]      pair result registers (I, Q), acc[pair] accumulator registers
    line_s, line_d, line_p   regressor lines, entry 0 newest, entries (I, Q)
    decision          decision register (symbol, reliability)
    n, direction, wp, tc, ti, px, pc, oc   sequencer and I/O registers

Every word takes effect with the cycle timing of the specification, section 7.3:
its reads happen in their cycles and its results become visible in theirs, so a
modulo-scheduled program gives exactly the values that the RTL computes.

Interface:

    dp = Datapath(lam=0xFAE1, energy=0x1B8000, train=0)
    dp.load_burst(words, carrier, slot)   derotated burst words (156 ints of 64 bits)
    dp.issue(word)      issues one microword in the current cycle, then advances the
                        cycle by 1 + WAIT; control words act as in section 7.4
    dp.execute(word)    issues one word and lets it complete (program-order use)
    dp.settle()         runs every pending event
    dp.run(rom)         runs the sequencer over a ROM image from address 0 to C_HALT

After a run, dp.pushes holds the pushed decisions as (first, last, data16),
dp.rescues the rescue count and dp.hazards the schedule rule violations found
(port conflicts, a read in the write cycle of its word, reads of never-written
state). dp.cycle is the cycle count. The functions in isa.py build words.
"""

import heapq

import arith
import isa
from isa import field

ZERO2 = (0, 0)


LANE_EXP_MAX = 7
LANE_REGISTERS = 16

# ROM line: the scalar slot's word sits above a 64-bit word
SCALAR_SLOT = 64
WORD_MASK = (1 << SCALAR_SLOT) - 1


class Datapath:

    def __init__(self, lam=0xFAE1, energy=isa.ENERGY_RESET, train=0, strict=False):
        self.bank = [[0] * 256 for _ in range(4)]
        self.written = [bytearray(256) for _ in range(4)]
        self.freg = [arith.FLOAT_ZERO] * 32
        self.fset = [False] * 32
        self.lreg = [ZERO2] * LANE_REGISTERS
        self.lexp = [0] * LANE_REGISTERS
        self.gexp = [0, 0]
        self.rescue = [False, False]
        self.result = [ZERO2] * 4
        self.busy = [0] * 4
        self.acc = [ZERO2] * 4
        self.line_s = [ZERO2] * 10
        self.line_d = [ZERO2] * 5
        self.line_p = [ZERO2] * 16
        self.decision = (0, 0)
        self.n = 0
        self.count = 0
        self.in_loop = False
        self.direction = 1
        self.wp = 0
        self.tc = 0
        self.ti = 0
        self.px = 0
        self.pc = 0
        self.oc = 0
        self.cycle = 0
        self.events = []
        self.sequence = 0
        self.reads = {}
        self.writes = {}
        self.write_cycle = {}
        self.hazards = []
        self.strict = strict
        self.pushes = []
        self.rescues = 0
        self.releases = []
        self.halted = False
        self.space = None
        self.configure(lam, energy, train)
        self.load_burst([0] * isa.BURST_WORDS, 0, 0)

    # ------------------------------------------------------------------------
    # Configuration and burst
    # ------------------------------------------------------------------------

    def configure(self, lam, energy, train):
        self.lam = lam & 0xFFFF
        self.energy = energy & 0x3FFFFF
        self.train = train

    def load_burst(self, words, carrier, slot):
        self.words = list(words)
        self.scale = arith.burst_scale(self.words)
        self.carrier = carrier
        self.slot = slot

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------

    def at(self, time, action, phase=0):
        """runs action in cycle time: phase 0 results become visible, phase 1 reads"""
        self.sequence += 1
        heapq.heappush(self.events, (time, phase, self.sequence, action))

    def advance(self, time):
        events = self.events
        while events and events[0][0] <= time:
            action = heapq.heappop(events)[3]
            action()
        self.cycle = max(self.cycle, time)

    def settle(self):
        while self.events:
            self.advance(self.events[0][0])
        self.cycle += 1

    def hazard(self, text):
        self.hazards.append('cycle %d: %s' % (self.cycle, text))
        if self.strict:
            raise RuntimeError(self.hazards[-1])

    # ------------------------------------------------------------------------
    # Bank ports
    # ------------------------------------------------------------------------

    def bank_read(self, bank, address, time, kind='home'):
        """a home read (or push) on port A, or a network read on port A or B"""
        key = (bank, time)
        kinds = self.reads.setdefault(key, [])
        if kind in [k for k, _ in kinds]:
            self.hazard('bank %d: two %s reads in cycle %d' % (bank, kind, time))
        kinds.append((kind, address))
        if len(kinds) + (key in self.writes) > 2:
            self.hazard('bank %d accessed three times in cycle %d' % (bank, time))
        if self.write_cycle.get((bank, address)) == time:
            self.hazard('bank %d word %d read in its write cycle %d' % (bank, address, time))
        if not self.written[bank][address]:
            self.hazard('bank %d word %d read before any write' % (bank, address))
        return self.bank[bank][address]

    def bank_write(self, bank, address, word, time):
        """schedules a port B write in cycle time, visible from time + 1"""
        key = (bank, time)
        if key in self.writes:
            self.hazard('bank %d written twice in cycle %d' % (bank, time))
        self.writes[key] = address
        if len(self.reads.get(key, ())) > 1:
            self.hazard('bank %d accessed three times in cycle %d' % (bank, time))
        self.write_cycle[(bank, address)] = time

        def commit():
            self.bank[bank][address] = word
            self.written[bank][address] = 1
        self.at(time + 1, commit)

    # ------------------------------------------------------------------------
    # Issue
    # ------------------------------------------------------------------------

    def update_of(self, word):
        return self.n - field(word, isa.F_STAGE)

    def issue_line(self, line):
        """a ROM line: the scalar slot's word, if any, and the word below it in one cycle"""
        scalar = line >> SCALAR_SLOT
        if scalar:
            self.issue(scalar, scalar_slot=True)
        return self.issue(line & WORD_MASK)

    def issue(self, word, scalar_slot=False):
        now = self.cycle
        self.advance(now)
        if len(self.reads) > 4096:
            self.reads = {k: v for k, v in self.reads.items() if k[1] >= now}
            self.writes = {k: v for k, v in self.writes.items() if k[1] >= now}
        unit = field(word, isa.F_UNIT)
        op = field(word, isa.F_OP)
        wait = field(word, isa.F_WAIT)
        stage = field(word, isa.F_STAGE)
        cond = field(word, isa.F_COND)
        m = self.n - stage
        active = True
        if unit != isa.UNIT_CTL and self.in_loop:
            if stage == 1 and self.n == 0:
                active = False
            if stage == 0 and self.n == self.count:
                active = False
        if cond == isa.COND_NORMAL and self.rescue[m & 1]:
            active = False
        if cond == isa.COND_RESCUED and not self.rescue[m & 1]:
            active = False
        next_cycle = now + 1 + wait
        if scalar_slot and unit not in (isa.UNIT_SCALAR, isa.UNIT_RECIP):
            self.hazard('scalar slot holds unit %d' % unit)
            active = False
        if active:
            if unit == isa.UNIT_CTL:
                next_cycle = self.control(word, op, now, next_cycle)
            elif unit <= isa.UNIT_PAIR_B:
                self.pair(word, unit - isa.UNIT_PAIR_W, op, m, now)
            elif unit == isa.UNIT_SCALAR:
                self.scalar(word, op, m, now)
            elif unit == isa.UNIT_RECIP:
                self.reciprocal(word, m, now)
            else:
                self.io(word, op, m, now)
        if not scalar_slot:
            self.cycle = next_cycle
        return active

    def execute(self, word):
        self.issue(word)
        self.settle()

    # ------------------------------------------------------------------------
    # Pair operations
    # ------------------------------------------------------------------------

    def pair(self, word, home, op, m, now):
        length = field(word, isa.F_LEN) + 1
        rd = field(word, isa.F_RD)
        wr = field(word, isa.F_WR)
        wroff = field(word, isa.F_WROFF)
        nbank = field(word, isa.F_NBANK)
        nreg = field(word, isa.F_NREG)
        conj = field(word, isa.F_CONJ)
        pre = field(word, isa.F_PRE)
        flip = field(word, isa.F_PP) & (m & 1)
        sa = self.lreg[isa.lane_a(word)]
        sb = self.lreg[isa.lane_b(word)]
        ea = self.lexp[isa.lane_a(word)]
        eb = self.lexp[isa.lane_b(word)]
        dg = self.gexp[m & 1] - self.gexp[(m - 1) & 1]
        if pre == 3 or op > isa.V_MOVE:
            self.hazard('reserved code in pair word %013x' % word)
        cycles = isa.CYCLES_PER_ENTRY.get(op, 1)
        if now < self.busy[home]:
            self.hazard('pair %d issued while busy until %d' % (home, self.busy[home]))
        self.busy[home] = now + cycles * length
        home_align = field(word, isa.F_HALIGN)
        net_align = field(word, isa.F_NALIGN)
        result_shift = 15 if field(word, isa.F_OUT15) else 15 + home_align
        sh = -1 if conj & 2 else 1
        sx = -1 if conj & 1 else 1
        rd_base = ((rd >> 1) ^ flip) << 4
        rd_start = (rd & 1) | (field(word, (50, 3)) << 1)
        wr_base = ((wr >> 1) ^ flip) << 4
        no_write = wr & 1
        net_base = ((nreg >> 1) ^ flip) << 4
        net_start = (nreg & 1) | (field(word, (53, 3)) << 1)
        pshift = arith.preload_shift(home_align, pre, dg)
        state = {'ar': 0, 'ai': 0}

        def finish(j, ar, ai, result_word):
            done = now + cycles * (j + 1) + 5
            ri, rq = arith.unpack(result_word)

            def commit():
                self.result[home] = (ri, rq)
                if op not in (isa.V_FILL, isa.V_MOVE):
                    self.acc[home] = (ar, ai)
            self.at(done, commit)
            if op != isa.V_DOT and not no_write:
                address = wr_base | ((rd_start + j + wroff) & 15)
                self.bank_write(home, address, result_word, done)

        def rounded(ar, ai):
            return arith.pack(arith.lane_result(ar, result_shift), arith.lane_result(ai, result_shift))

        def preload(hw):
            if pshift is None:
                return 0, 0
            hi, hq = arith.unpack(hw)
            return hi << pshift, (sh * hq) << pshift

        def mac(ar, ai, x, s, e=0):
            # one complex term s * x' in the slot order of section 7.2
            xi, xq = x
            si, sq = s
            k = net_align + e
            ar += (xi * si - sx * xq * sq) << k
            ai += (xi * sq + sx * xq * si) << k
            return arith.wrap40(ar), arith.wrap40(ai)

        for j in range(length):
            t0 = now + cycles * j
            home_address = rd_base | ((rd_start + j) & 15)
            net_address = net_base | ((net_start + j) & 15)

            if op == isa.V_DOT:
                def entry(j=j, t0=t0, home_address=home_address):
                    hw = self.bank_read(home, home_address, t0)
                    hi, hq = arith.unpack(hw)
                    line = nreg >> 4
                    index = ((nreg & 15) + j) & 15
                    xi, xq = self.regressor(line, index)
                    k = home_align
                    ar = state['ar'] + ((hi * xi - sh * sx * hq * xq) << k)
                    ai = state['ai'] + ((sh * hq * xi + sx * hi * xq) << k)
                    state['ar'], state['ai'] = arith.wrap40(ar), arith.wrap40(ai)
                    if j == length - 1:
                        finish(j, state['ar'], state['ai'], rounded(state['ar'], state['ai']))
                self.at(t0, entry, 1)

            elif op == isa.V_AXPY:
                def entry(j=j, t0=t0, home_address=home_address, net_address=net_address):
                    hw = self.bank_read(home, home_address, t0)
                    if nbank == home:
                        self.hazard('V_AXPY network bank equals home bank')
                    xw = self.bank_read(nbank, net_address, t0, 'net')
                    ar, ai = preload(hw)
                    ar, ai = mac(ar, ai, arith.unpack(xw), sa, ea)
                    finish(j, ar, ai, rounded(ar, ai))
                self.at(t0, entry, 1)

            elif op == isa.V_GAIN:
                def entry(j=j, t0=t0, home_address=home_address, net_address=net_address):
                    # a zero preload reads no home word, so its port stays free
                    hw = self.bank_read(home, home_address, t0) if pre != isa.PRE_ZERO else 0
                    xw = self.bank_read(nbank, net_address, t0, 'net')
                    ar, ai = preload(hw)
                    ar, ai = mac(ar, ai, arith.unpack(xw), sa)

                    def second():
                        yw = self.bank_read(nbank ^ 1, net_address, t0 + 2, 'net')
                        br, bi = mac(ar, ai, arith.unpack(yw), sb)
                        finish(j, br, bi, rounded(br, bi))
                    self.at(t0 + 2, second, 1)
                if home in (nbank, nbank ^ 1):
                    self.hazard('V_GAIN network bank equals home bank')
                self.at(t0, entry, 1)

            elif op == isa.V_FILL:
                fill = arith.pack(sa[0], sa[1])

                def entry(j=j):
                    finish(j, 0, 0, fill)
                self.at(t0, entry, 1)

            else:
                def entry(j=j, t0=t0, home_address=home_address):
                    hw = self.bank_read(home, home_address, t0)
                    finish(j, 0, 0, hw)
                self.at(t0, entry, 1)

    def regressor(self, line, index):
        if line:
            return self.line_p[index]
        if index < 10:
            return self.line_s[index]
        if index < 15:
            return self.line_d[index - 10]
        return ZERO2

    # ------------------------------------------------------------------------
    # Scalar unit and reciprocal
    # ------------------------------------------------------------------------

    def source(self, code):
        if code < 16 or code >= 24:
            if not self.fset[code]:
                self.hazard('F%d read before any write' % code)
            return self.freg[code]
        if code == isa.SRC_LAMBDA:
            return arith.ffrom_lambda(self.lam)
        if code == isa.SRC_ENERGY:
            return arith.ffrom_energy(self.energy, self.scale)
        return arith.FLOAT_ZERO

    def set_float(self, dst, value, time):
        def commit():
            self.freg[dst] = value
            self.fset[dst] = True
        self.at(time, commit)

    def set_rescue(self, parity, time):
        def commit():
            if not self.rescue[parity]:
                self.rescue[parity] = True
                self.rescues += 1
        self.at(time, commit)

    def scalar(self, word, op, m, now):
        dst = field(word, isa.F_SDST)
        ca = field(word, isa.F_CA)
        cb = field(word, isa.F_CB)
        ng = field(word, isa.F_NG)
        imm = field(word, isa.F_IMM)
        adj = field(word, isa.F_ADJ)
        adj = adj - 64 if adj & 32 else adj
        gsel = field(word, isa.F_GSEL)
        g = self.gexp[m & 1]
        dg = self.gexp[m & 1] - self.gexp[(m - 1) & 1]
        adjust = adj + (g if gsel == 1 else -g if gsel == 2 else dg if gsel == 3 else 0)
        done = now + isa.LAT_SCALAR

        def operand(f, conj):
            value = self.source(field(word, f))
            return arith.fconj(value) if conj else value

        if op == isa.S_LOAD:
            ar, ai = self.acc[field(word, isa.F_SSRCA) & 3]
            value = arith.ffrom_acc(-ar if ng else ar, -ai if ng else ai, adjust)
        elif op == isa.S_MUL:
            value = arith.fmul(operand(isa.F_SSRCA, ca), operand(isa.F_SSRCB, cb), ng)
        elif op == isa.S_ADD:
            value = arith.fadd(operand(isa.F_SSRCA, ca), operand(isa.F_SSRCB, cb), ng)
        elif op == isa.S_SUB:
            value = arith.fsub(operand(isa.F_SSRCA, ca), operand(isa.F_SSRCB, cb), ng)
        elif op == isa.S_ABS2:
            value = arith.fabs2(operand(isa.F_SSRCA, 0))
        elif op == isa.S_MULR:
            value = arith.fmulr(operand(isa.F_SSRCA, ca), operand(isa.F_SSRCB, cb), ng)
        elif op == isa.S_CONJ:
            value = arith.fconj(operand(isa.F_SSRCA, ca))
            value = arith.fneg(value) if ng else value
        elif op == isa.S_NEG:
            value = arith.fneg(operand(isa.F_SSRCA, ca))
            value = arith.fneg(value) if ng else value
        elif op == isa.S_TOFIX:
            a = operand(isa.F_SSRCA, ca)
            a = arith.fneg(a) if ng else a
            exponent = 0
            if gsel == 2:
                # error scalars take the smallest exponent that keeps them in range
                while exponent < LANE_EXP_MAX and arith.ftofix(a, adjust - exponent) != arith.ftofix_wide(a, adjust - exponent):
                    exponent += 1
            value = arith.ftofix(a, adjust - exponent)
        elif op == isa.S_IMM:
            if isa.DST_LANE <= dst < isa.DST_LANE + 8:
                value = (arith.to_signed16(imm), 0)
            else:
                value = arith.fimm(imm, field(word, isa.F_IMMEXP))
        elif op == isa.S_RANGE:
            a = operand(isa.F_SSRCA, ca)
            if not arith.frange(a, field(word, isa.F_LO), field(word, isa.F_HI)):
                self.set_rescue(m & 1, done)
            return
        elif op == isa.S_GEXP:
            a = operand(isa.F_SSRCA, 0)
            parity = m & 1

            def commit():
                self.gexp[parity] = a[2] - 32 + adj
            self.at(done, commit)
            return
        else:
            self.hazard('reserved scalar op %d' % op)
            return

        if op == isa.S_TOFIX or (op == isa.S_IMM and isa.DST_LANE <= dst < isa.DST_LANE + 8):
            if not isa.DST_LANE <= dst < isa.DST_LANE + 8:
                self.hazard('lane register destination %d out of range' % dst)
                return
            lane = dst - isa.DST_LANE + 8 * field(word, isa.F_SLANE)

            def commit():
                self.lreg[lane] = value
                self.lexp[lane] = exponent if op == isa.S_TOFIX else 0
            self.at(done, commit)
        elif dst < 16 or dst >= 24:
            self.set_float(dst, value, done)
        else:
            self.hazard('float result to destination %d' % dst)

    def reciprocal(self, word, m, now):
        value, fault = arith.recip(self.source(field(word, isa.F_SSRCA)))
        done = now + isa.LAT_RECIP
        self.set_float(field(word, isa.F_SDST), value, done)
        if fault:
            self.set_rescue(m & 1, done)

    # ------------------------------------------------------------------------
    # Regressor and I/O
    # ------------------------------------------------------------------------

    def training_point(self, m):
        index = (self.ti + self.direction * m) & 31
        if index > 25:
            return ZERO2
        return arith.POINTS[(self.train >> (3 * index)) & 7]

    def io(self, word, op, m, now):
        pmode = field(word, isa.F_PMODE)
        base = field(word, isa.F_REGION) << 4
        forward = self.direction > 0

        if op == isa.IO_LOADWORD:
            address = self.wp
            data = self.words[address] if address < isa.BURST_WORDS else 0
            self.wp = (self.wp + self.direction) & 255
            early = tuple(h << self.scale for h in arith.unpack(data))
            late = tuple(h << self.scale for h in arith.unpack(data >> 32))
            order = (early, late) if forward else (late, early)

            def commit():
                for sample in order:
                    self.line_s = [sample] + self.line_s[:-1]
                    if pmode == 2:
                        self.line_p = [sample] + self.line_p[:-1]
                if pmode == 1:
                    self.line_p = [order[1]] + self.line_p[:-1]
            self.at(now + isa.LAT_LOADWORD, commit)

        elif op == isa.IO_SLICE:
            yi, yq = self.result[isa.BANK_W]
            symbol, reliability = arith.slice_symbol(yi, yq)
            point = self.training_point(m) if m < self.tc else arith.POINTS[symbol]

            def decide():
                self.decision = (symbol, reliability)

            def commit():
                self.line_d = [point] + self.line_d[:-1]
                if pmode == 1:
                    self.line_p = [point] + self.line_p[:-1]
            self.at(now + 1, decide)
            self.at(now + isa.LAT_SLICE, commit)

        elif op == isa.IO_CLEAR:
            mask = field(word, isa.F_MASK)

            def commit():
                if mask & 1:
                    self.line_s = [ZERO2] * 10
                if mask & 2:
                    self.line_d = [ZERO2] * 5
                if mask & 4:
                    self.line_p = [ZERO2] * 16
            self.at(now + 1, commit)

        elif op == isa.IO_PUSH:
            if self.oc >= self.pc:
                return
            if self.space is not None and not self.space():
                if pmode == isa.PUSH_IF_ROOM:
                    return
                self.hazard('IO_PUSH without dec_space')
            stored = self.bank_read(isa.BANK_B, (base + self.oc) & 255, now) & 0x7FF
            first = self.oc == 0
            last = self.oc == isa.BURST_DECISIONS - 1
            data = (self.slot << 13) | (self.carrier << 11) | stored
            self.oc += 1

            def commit():
                self.pushes.append((first, last, data))
                self.last_push = now + isa.LAT_PUSH
            self.at(now + isa.LAT_PUSH, commit)

        elif op == isa.IO_PARK:
            if m < self.tc:
                return
            symbol, reliability = self.decision
            address = (base + self.px + self.direction * (m - self.tc)) & 255
            self.bank_write(isa.BANK_B, address, (reliability << 3) | symbol, now + 1)
            if forward:
                def commit():
                    self.pc += 1
                self.at(now + 2, commit)
        else:
            self.hazard('reserved io op %d' % op)

    # ------------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------------

    def control(self, word, op, now, next_cycle):
        self.jump = None
        if op == isa.C_LOOP:
            self.count = field(word, isa.F_COUNT)
            self.n = 0
            self.in_loop = True
        elif op == isa.C_ENDLOOP:
            self.n += 1
            self.rescue[self.n & 1] = False
            drained = field(word, isa.F_DRAINED) and self.oc >= self.pc
            if self.n <= self.count and not drained:
                self.jump = field(word, isa.F_TARGET)
            else:
                self.in_loop = False
        elif op == isa.C_PASS:
            self.n = 0
            self.rescue = [False, False]
            self.direction = 1 if field(word, isa.F_DIR) else -1
            self.wp = field(word, isa.F_WP)
            self.tc = field(word, isa.F_TC)
            self.ti = field(word, isa.F_TI)
            self.px = field(word, isa.F_PX)
            self.pc = field(word, isa.F_PC)
        elif op == isa.C_WAITDEC:
            if self.space is not None:
                while not self.space():
                    next_cycle += 1
        elif op == isa.C_RELEASE:
            self.releases.append(now)
        elif op == isa.C_HALT:
            self.halted = True
        elif op != isa.C_NOP:
            self.hazard('reserved control op %d' % op)
        return next_cycle

    def start_burst(self):
        self.oc = 0
        self.pc = 0
        self.n = 0
        self.in_loop = False
        self.halted = False
        self.pushes = []
        self.releases = []

    def run(self, rom, limit=100000):
        """runs one burst program; returns the cycles from its start to its last push"""
        self.start_burst()
        start = self.cycle
        self.last_push = start
        address = 0
        issued = 0
        while not self.halted:
            word = rom[address]
            self.jump = None
            self.issue_line(word)
            if field(word, isa.F_UNIT) == isa.UNIT_CTL and self.jump is not None:
                address = self.jump
            else:
                address += 1
            issued += 1
            if issued > limit:
                raise RuntimeError('burst program did not halt')
        self.settle()
        return self.last_push - start
