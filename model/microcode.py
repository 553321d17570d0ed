#!/usr/bin/env python3
# ============================================================================
# microcode.py : static scheduler and ROM generator of the sequencer
# ============================================================================

import argparse
import collections
import os
import sys

import isa
import recursion
from recursion import LAYOUT, PAIR_BANKS

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.path.join(HERE, '..', 'rtl', 'dfe_microcode.sv')

# Word fields beyond isa.WORD_BITS: the upper three bits of the home and network start
# index, whose lowest bit stays in RD and NREG. The scalar unit holds 24 float
# registers, F16..F23 at register codes 24..31.
F_HSTART = (50, 3)
F_NSTART = (53, 3)
WORD_BITS = 56
ADDRESS_BITS = 9

UPDATE_PERIOD = 250
F_REGISTERS = 24
L_REGISTERS = 8
SOURCE_CODES = {'LAMBDA': isa.SRC_LAMBDA, 'ENERGY': isa.SRC_ENERGY, 'ZERO': 18}
DECISION_LOOP_LIMIT = 10
READ_WINDOW = 1
UNROLL = 4


class ScheduleError(Exception):
    pass


# ----------------------------------------------------------------------------
# Events of one word, relative to its issue cycle
# ----------------------------------------------------------------------------

Event = collections.namedtuple('Event', 'kind resource offset')


def physical(vector, ver, parity, pp=True):
    """bank, physical region and region field of a vector version for an update parity"""
    bank, base = LAYOUT[vector]
    field = base ^ (ver & 1)
    return bank, field ^ (parity if pp else 0), field


def is_lane(name):
    """lane scalar registers are named L followed by a lower-case word"""
    return name.startswith('L') and name[1:2].islower()


def line_of(line, index):
    if line == isa.LINE_FTF:
        return 'P'
    index &= 15
    if index < 10:
        return 'S'
    if index < 15:
        return 'D'
    return None


def pair_events(op, parity, pp):
    bank = PAIR_BANKS[op.unit]
    c = isa.CYCLES_PER_ENTRY[op.code]
    home, start, ver = op.rd
    _, home_region, _ = physical(home, ver, parity, pp)
    dummy = op.code == isa.V_GAIN and op.pre == isa.PRE_ZERO
    out = [Event('u', ('pair', bank), (0, c * op.n))]
    for name in (op.sa, op.sb):
        if name and op.code in (isa.V_AXPY, isa.V_GAIN, isa.V_FILL):
            out.append(Event('r', ('L', name), 0))
    for j in range(op.n):
        t0 = c * j
        if op.code != isa.V_FILL:
            out.append(Event('u', ('portA', bank), t0))
            if not dummy:
                out.append(Event('r', ('word', bank, home_region * 16 + ((start + j) & 15)), t0))
        if op.code == isa.V_DOT:
            out.append(Event('u', ('net', bank), t0 + 1))
            line = line_of(op.reg[0], op.reg[1] + j)
            if line:
                out.append(Event('r', ('line', line), t0))
        if op.code in (isa.V_AXPY, isa.V_GAIN):
            net, net_start, net_ver = op.net
            net_bank, net_region, _ = physical(net, net_ver, parity, pp)
            address = net_region * 16 + ((net_start + j) & 15)
            out += [Event('u', ('portA', net_bank), t0), Event('u', ('net', bank), t0 + 1),
                    Event('r', ('word', net_bank, address), t0)]
            if op.code == isa.V_GAIN:
                out += [Event('u', ('portA', net_bank ^ 1), t0 + 2),
                        Event('u', ('net', bank), t0 + 3),
                        Event('r', ('word', net_bank ^ 1, address), t0 + 2)]
        done = c * (j + 1) + 5
        out.append(Event('w', ('result', bank), done))
        if op.wr:
            out_vec, out_ver = op.wr
            out_bank, out_region, _ = physical(out_vec, out_ver, parity, pp)
            if out_bank != bank:
                raise ScheduleError('%s writes bank %d from pair %d' % (op.name, out_bank, bank))
            address = out_region * 16 + ((start + j + op.wroff) & 15)
            out += [Event('u', ('portB', bank), done), Event('w', ('word', bank, address), done + 1)]
    if op.code in (isa.V_DOT, isa.V_AXPY, isa.V_GAIN):
        out.append(Event('w', ('acc', bank), c * op.n + 5))
    return out


def events(op, parity, pp=True):
    """reads ('r', visible value needed), writes ('w', cycle the value is visible) and
    resource uses ('u') of one word, relative to its issue cycle"""
    out = []
    if op.is_pair:
        out = pair_events(op, parity, pp)
    elif op.unit == 'S':
        if op.code == isa.S_LOAD:
            out.append(Event('r', ('acc', op.a), 0))
        elif isinstance(op.a, str) and op.a not in SOURCE_CODES:
            out.append(Event('r', ('F', op.a), 0))
        if isinstance(op.b, str) and op.b not in SOURCE_CODES:
            out.append(Event('r', ('F', op.b), 0))
        if op.gsel in (isa.GSEL_PLUS, isa.GSEL_MINUS, 3):
            out.append(Event('r', ('G', parity), 0))
        if op.gsel == 3:
            out.append(Event('r', ('G', parity ^ 1), 0))
        lat = isa.LAT_SCALAR
        if op.code == isa.S_GEXP:
            out.append(Event('w', ('G', parity), lat))
        elif op.code == isa.S_RANGE:
            out.append(Event('w', ('rescue', parity), lat))
        elif op.dst is not None:
            out.append(Event('w', ('L' if is_lane(op.dst) else 'F', op.dst), lat))
    elif op.unit == 'R':
        if op.a not in SOURCE_CODES:
            out.append(Event('r', ('F', op.a), 0))
        out += [Event('w', ('F', op.dst), isa.LAT_RECIP),
                Event('w', ('rescue', parity), isa.LAT_RECIP)]
    elif op.unit == 'IO':
        if op.code == isa.IO_LOADWORD:
            out += [Event('w', ('line', 'S'), isa.LAT_LOADWORD),
                    Event('w', ('line', 'P'), isa.LAT_LOADWORD)]
        elif op.code == isa.IO_SLICE:
            out += [Event('r', ('result', isa.BANK_W), 0),
                    Event('w', ('line', 'D'), isa.LAT_SLICE),
                    Event('w', ('decision',), isa.LAT_SLICE)]
        elif op.code == isa.IO_PARK:
            out += [Event('r', ('decision',), 0), Event('u', ('portB', isa.BANK_B), isa.LAT_PARK)]
        elif op.code == isa.IO_PUSH:
            out.append(Event('u', ('portA', isa.BANK_B), 0))
        elif op.code == isa.IO_CLEAR:
            out += [Event('w', ('line', line), 1) for line in 'SDP']
    if op.cond != isa.COND_ALWAYS:
        out.append(Event('r', ('rescue', parity), 0))
    return out


def event_end(e):
    return e.offset[0] + e.offset[1] if isinstance(e.offset, tuple) else e.offset


# ----------------------------------------------------------------------------
# Dependencies
# ----------------------------------------------------------------------------

Edge = collections.namedtuple('Edge', 'src dst distance delta')


def dependencies(ops, pp=True, unroll=UNROLL):
    """edges t[dst] - t[src] >= delta - distance * period, from program order

    The updates are unrolled so that both parities of every double-buffered word are
    seen. A bank word is written at the cycle of its event less one and must not be read
    in that cycle. The accumulator and result registers of a pair are only read right
    after their producer, which producers() and the read window take care of, so they
    give read-after-write edges alone. Every setter of a rescue flag precedes its
    readers."""
    table = collections.defaultdict(list)
    for i in range(unroll):
        for k, op in enumerate(ops):
            for e in sorted(events(op, i & 1, pp), key=lambda e: e.kind != 'r'):
                if e.kind in 'rw':
                    table[e.resource].append((i, k, e.kind, e.offset))
    best = {}

    def add(src, dst, delta):
        (i1, k1), (i2, k2) = src, dst
        if i2 < unroll - 2 or i1 > i2 or (i1 == i2 and k1 == k2):
            return
        key = (k1, k2, i2 - i1)
        best[key] = max(best.get(key, delta), delta)

    for resource, accesses in table.items():
        word = resource[0] == 'word'
        register = resource[0] in ('acc', 'result')
        flag = resource[0] == 'rescue'
        last_write = None
        setters = []
        reads = []
        for i, k, kind, offset in accesses:
            if kind == 'r':
                for wi, wk, woff in (setters if flag else [last_write] if last_write else []):
                    add((wi, wk), (i, k), woff - offset)
                reads.append((i, k, offset))
                continue
            if not register:
                for ri, rk, roff in reads:
                    add((ri, rk), (i, k), roff + (2 if word else 1) - offset)
                if last_write:
                    wi, wk, woff = last_write
                    add((wi, wk), (i, k), woff + 1 - offset)
            reads = []
            last_write = (i, k, offset)
            if flag:
                setters = [s for s in setters if s[0] == i] + [last_write]
    return [Edge(k1, k2, d, delta) for (k1, k2, d), delta in sorted(best.items())]


def producers(ops):
    """reader of a pair's accumulator or result register -> its producer word"""
    out = {}
    last = {}
    for k, op in enumerate(ops):
        if op.is_pair and op.code in (isa.V_DOT, isa.V_AXPY, isa.V_GAIN):
            last[PAIR_BANKS[op.unit]] = k
        elif op.unit == 'S' and op.code == isa.S_LOAD:
            out[k] = last[op.a]
        elif op.unit == 'IO' and op.code == isa.IO_SLICE:
            out[k] = last[isa.BANK_W]
    return out


def ready_offset(op):
    return isa.CYCLES_PER_ENTRY[op.code] * op.n + 5


# ----------------------------------------------------------------------------
# Kernel schedule
# ----------------------------------------------------------------------------

def register_uses(ops, kind):
    """temporary name -> (defining word, [reading words]) for registers of one kind"""
    defs = {}
    uses = collections.defaultdict(list)
    for k, op in enumerate(ops):
        for e in events(op, 0):
            if e.resource[0] != kind:
                continue
            if e.kind == 'w':
                defs.setdefault(e.resource[1], k)
            elif e.kind == 'r':
                uses[e.resource[1]].append(k)
    return defs, uses


def kernel_bounds(ops):
    load = collections.Counter()
    for op in ops:
        if op.is_pair:
            load[op.unit] += isa.CYCLES_PER_ENTRY[op.code] * op.n
    return max(load.values()), len(ops) + 1, load


def path_heights(ops, edges, period=None):
    """longest path from each word to the end of the update, counting word lengths and,
    when a period is given, the loop-carried edges"""
    height = []
    for op in ops:
        height.append(isa.CYCLES_PER_ENTRY[op.code] * op.n + 6 if op.is_pair else 3)
    for _ in range(2 * len(ops) + 2):
        changed = False
        for e in edges:
            if e.delta <= 0 or (period is None and e.distance):
                continue
            value = height[e.dst] + e.delta - e.distance * (period or 0)
            if value > height[e.src]:
                height[e.src] = value
                changed = True
        if not changed:
            return height
    return None


class Table:
    """modulo reservation table of issue slots, ports, network words and pair cycles"""

    def __init__(self, period):
        self.period = period
        self.used = {('issue', period - 1)}

    def keys(self, op, t, window=None):
        keys = [('issue', t)]
        if window:
            keys += [(window[0], x) for x in range(window[1] + 1, t + 1)]
        for e in events(op, 0):
            if e.kind == 'u' and e.resource[0] == 'pair':
                start, length = e.offset
                keys += [('pair', e.resource[1], t + start + x) for x in range(length)]
            elif e.kind == 'u':
                keys.append((e.resource, t + e.offset))
            elif e.kind == 'w' and e.resource[0] in ('acc', 'result'):
                keys.append(((e.resource[0], e.resource[1]), t + e.offset))
        return [key[:-1] + (key[-1] % self.period,) for key in keys]

    def free(self, op, t, window=None):
        keys = self.keys(op, t, window)
        return len(set(keys)) == len(keys) and not any(key in self.used for key in keys)

    def take(self, op, t, window=None):
        self.used.update(self.keys(op, t, window))


def modulo_schedule(ops, edges, period, slack=None, lookahead=0, rounds=60):
    """issue cycles of the words of one update, or None

    Cycle by cycle, the ready word with the longest path to the end of the update, loop-
    carried edges included, takes the cycle if its resources are free. A word on a pair
    does not start when a word of clearly higher rank will be ready on that pair before it
    ends, and with a slack no word is ready before its latest start on the longest path
    less the slack. A register read stays within READ_WINDOW cycles of its producer, with
    no other result of that pair in between. A loop-carried edge that the result breaks
    raises the release time of its later word, and the placement is repeated."""
    incoming = collections.defaultdict(list)
    for e in edges:
        incoming[e.dst].append(e)
    height = path_heights(ops, edges, period) or path_heights(ops, edges)
    local = path_heights(ops, edges)
    sources = producers(ops)
    if slack is None:
        release = [0] * len(ops)
    else:
        release = [max(0, max(local) - local[k] - slack) for k in range(len(ops))]
    for _ in range(rounds):
        table = Table(period)
        times = {}
        waiting = set(range(len(ops)))
        t = 0
        while waiting:
            if t >= 2 * period:
                return None
            ready = []
            soon = collections.defaultdict(list)
            for k in waiting:
                earliest = release[k]
                blocked = False
                for e in incoming[k]:
                    if e.src in times:
                        earliest = max(earliest, times[e.src] + e.delta - e.distance * period)
                    elif e.distance == 0 and e.delta > 0:
                        blocked = True
                        break
                if k in sources:
                    if sources[k] not in times:
                        blocked = True
                    else:
                        ready_at = times[sources[k]] + ready_offset(ops[sources[k]])
                        if t > ready_at + READ_WINDOW:
                            return None
                if blocked:
                    continue
                if earliest <= t:
                    ready.append(k)
                elif ops[k].is_pair:
                    soon[ops[k].unit].append((earliest, height[k]))
            readers = [k for k in ready if k in sources]
            for k in readers + sorted(set(ready) - set(readers), key=lambda x: (-height[x], x)):
                op = ops[k]
                if op.is_pair and lookahead:
                    length = isa.CYCLES_PER_ENTRY[op.code] * op.n
                    if any(start < t + length and rank > height[k] + lookahead
                           for start, rank in soon[op.unit]):
                        continue
                window = None
                if k in sources:
                    slot = 'acc' if op.unit == 'S' else 'result'
                    bank = op.a if op.unit == 'S' else isa.BANK_W
                    window = ((slot, bank), times[sources[k]] + ready_offset(ops[sources[k]]))
                if table.free(op, t, window):
                    table.take(op, t, window)
                    times[k] = t
                    waiting.discard(k)
                    break
            t += 1
        broken = False
        for e in edges:
            need = times[e.src] + e.delta - e.distance * period
            if times[e.dst] < need:
                release[e.dst] = max(release[e.dst], need)
                broken = True
        if not broken:
            return times
    return None


def compact(ops, edges, times, period, passes=6):
    """moves scalar and reciprocal words to shorten register lives: a word whose inputs
    all live on goes as late as its consumers allow, a word that ends two or more input
    values goes as early as its inputs allow; pair and I/O words stay where they are"""
    times = dict(times)
    outgoing = collections.defaultdict(list)
    incoming = collections.defaultdict(list)
    for e in edges:
        outgoing[e.src].append(e)
        incoming[e.dst].append(e)
    sources = producers(ops)
    tied = set(sources) | set(sources.values())
    issue = {t % period for t in times.values()} | {period - 1}
    defs, uses = register_uses(ops, 'F')
    fixed = set(recursion.STATE_SCALARS)
    for _ in range(passes):
        for k in reversed(range(len(ops))):
            op = ops[k]
            if op.unit not in ('S', 'R') or k in tied:
                continue
            inputs = [e.resource[1] for e in events(op, 0)
                      if e.kind == 'r' and e.resource[0] == 'F' and e.resource[1] not in fixed]
            dying = [name for name in inputs
                     if max(times[r] for r in uses[name]) == times[k]]
            latest = 2 * period - 1
            for e in outgoing[k]:
                latest = min(latest, times[e.dst] - e.delta + e.distance * period)
            earliest = 0
            for e in incoming[k]:
                earliest = max(earliest, times[e.src] + e.delta - e.distance * period)
            if dying and len(dying) < 2:
                continue
            issue.discard(times[k] % period)
            order = range(earliest, latest + 1) if dying else range(latest, earliest - 1, -1)
            for t in order:
                if t % period not in issue:
                    times[k] = t
                    break
            issue.add(times[k] % period)
    return times


SEARCH = [(slack, lookahead) for slack in (None, 0, 20, 40, 80) for lookahead in (0, 10, 30)]


def check_decision_loop(ops, times):
    y = next(k for k, op in enumerate(ops) if op.name == 'y')
    s = next(k for k, op in enumerate(ops) if op.name == 'slice')
    last_read = times[y] + isa.CYCLES_PER_ENTRY[isa.V_DOT] * (ops[y].n - 1)
    distance = times[s] + isa.LAT_SLICE - last_read
    if distance > DECISION_LOOP_LIMIT:
        raise ScheduleError('decision loop of %d cycles' % distance)
    return distance


# ----------------------------------------------------------------------------
# Register allocation
# ----------------------------------------------------------------------------

def lifetimes(ops, times, kind, fixed):
    defs, uses = register_uses(ops, kind)
    spans = {}
    for name, k in defs.items():
        if name in fixed:
            continue
        last = max([times[r] for r in uses[name]] or [times[k]])
        spans[name] = (times[k], last)
    return spans


def color(spans, registers, period):
    """circular-arc assignment of names to the given registers, longest first"""
    assigned = {}
    busy = collections.defaultdict(list)

    def overlaps(a, b):
        return any(a[0] + x * period <= b[1] and b[0] <= a[1] + x * period for x in (-1, 0, 1))

    for name in sorted(spans, key=lambda n: (spans[n][0] - spans[n][1], n)):
        span = spans[name]
        for reg in registers:
            if not any(overlaps(span, other) for other in busy[reg]):
                assigned[name] = reg
                busy[reg].append(span)
                break
        else:
            raise ScheduleError('no register for %s' % name)
    return assigned


def allocate(ops, times, period):
    """state values and constant lanes take the top registers, the others are colored"""
    f_fixed = {name: F_REGISTERS - 1 - i for i, name in enumerate(recursion.STATE_SCALARS)}
    l_fixed = {name: L_REGISTERS - 1 - i for i, name in enumerate(recursion.CONSTANT_LANES)}
    f_map = dict(f_fixed)
    f_map.update(color(lifetimes(ops, times, 'F', f_fixed),
                       range(F_REGISTERS - len(f_fixed)), period))
    l_map = dict(l_fixed)
    l_map.update(color(lifetimes(ops, times, 'L', l_fixed),
                       range(L_REGISTERS - len(l_fixed)), period))
    return f_map, l_map


def schedule_kernel(ops, edges, period):
    """the first placement of the search that fits the period and the register files"""
    pair_bound, issue_bound, _ = kernel_bounds(ops)
    if period < max(pair_bound, issue_bound):
        raise ScheduleError('%d cycles is below the resource bound %d' %
                            (period, max(pair_bound, issue_bound)))
    for slack, lookahead in SEARCH:
        times = modulo_schedule(ops, edges, period, slack, lookahead)
        if times is None:
            continue
        times = compact(ops, edges, times, period)
        try:
            check_decision_loop(ops, times)
            return times, allocate(ops, times, period)
        except ScheduleError:
            continue
    raise ScheduleError('no schedule of %d cycles found' % period)


def search_period(ops, edges, start):
    """the shortest period from start on that schedules"""
    for period in range(start, 4 * start):
        try:
            schedule_kernel(ops, edges, period)
            return period
        except ScheduleError:
            continue
    raise ScheduleError('no schedule found')


# ----------------------------------------------------------------------------
# Straight sections
# ----------------------------------------------------------------------------

def list_schedule(ops):
    """issue cycles of a set-up section, in program order, one word a cycle"""
    edges = dependencies(ops, pp=False, unroll=1)
    incoming = collections.defaultdict(list)
    for e in edges:
        incoming[e.dst].append(e)
    used = set()
    times = {}
    t = 0
    for k, op in enumerate(ops):
        earliest = t
        for e in incoming[k]:
            earliest = max(earliest, times[e.src] + e.delta)
        while True:
            keys = section_keys(op, earliest)
            if not any(key in used for key in keys):
                break
            earliest += 1
        used.update(keys)
        times[k] = earliest
        t = earliest + 1
    return times


def section_keys(op, t):
    keys = [('issue', t)]
    for e in events(op, 0, pp=False):
        if e.kind != 'u':
            continue
        if e.resource[0] == 'pair':
            start, length = e.offset
            keys += [('pair', e.resource[1], t + start + x) for x in range(length)]
        else:
            keys.append((e.resource, t + e.offset))
    return keys


def settle_time(ops, times):
    """first cycle after every event of the words"""
    return max(times[k] + event_end(e) + 1 for k, op in enumerate(ops)
               for e in events(op, 0, pp=False))


# ----------------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------------

def register_code(index):
    """F0..F15 at codes 0..15, F16..F23 at codes 24..31"""
    return index if index < 16 else index + 8


class Encoder:

    def __init__(self, f_map, l_map):
        self.f_map = f_map
        self.l_map = l_map

    def source(self, name):
        if name is None:
            return 0
        if name in SOURCE_CODES:
            return SOURCE_CODES[name]
        return register_code(self.f_map[name])

    def dest(self, name):
        if is_lane(name):
            return isa.DST_LANE + self.l_map[name]
        return register_code(self.f_map[name])

    def pair(self, op, stage, wait, pp):
        home, start, ver = op.rd
        _, _, home_field = physical(home, ver, 0)
        wr = 1
        if op.wr:
            _, _, out_field = physical(op.wr[0], op.wr[1], 0)
            wr = out_field << 1
        nbank, nreg, nstart = 0, 0, 0
        if op.code == isa.V_DOT:
            nreg = (op.reg[0] << 4) | (op.reg[1] & 15)
        elif op.net:
            net, net_start, net_ver = op.net
            nbank, _, net_field = physical(net, net_ver, 0)
            nreg = (net_field << 1) | (net_start & 1)
            nstart = net_start >> 1
        word = isa.pair_word(PAIR_BANKS[op.unit], op.code, op.n,
                             rd=(home_field << 1) | (start & 1), wr=wr, wroff=op.wroff,
                             nbank=nbank, nreg=nreg,
                             sa=self.l_map[op.sa] if op.sa else 0,
                             sb=self.l_map[op.sb] if op.sb else 0,
                             conj=op.conj, shift=op.shift, pre=op.pre, pp=int(pp), wait=wait,
                             stage=stage, cond=op.cond)
        return word | isa.put(F_HSTART, start >> 1) | isa.put(F_NSTART, nstart)

    def scalar(self, op, stage, wait):
        kw = dict(wait=wait, stage=stage, cond=op.cond)
        if op.unit == 'R':
            return isa.recip_word(self.dest(op.dst), self.source(op.a), **kw)
        if op.code == isa.S_IMM:
            mantissa, exponent = op.imm
            if exponent is None:
                return isa.scalar_word(isa.S_IMM, dst=self.dest(op.dst), imm=mantissa, **kw)
            return isa.scalar_imm(self.dest(op.dst), mantissa, exponent, **kw)
        if op.code == isa.S_LOAD:
            a = op.a
        else:
            a = self.source(op.a)
        imm = op.imm if op.code == isa.S_RANGE else op.adj & 63
        return isa.scalar_word(op.code, dst=self.dest(op.dst) if op.dst else 0, a=a,
                               b=self.source(op.b), gsel=op.gsel, ca=op.ca, cb=op.cb, ng=op.ng,
                               imm=imm, **kw)

    def word(self, op, stage=0, wait=0, pp=True):
        if op.is_pair:
            return self.pair(op, stage, wait, pp)
        if op.unit in ('S', 'R'):
            return self.scalar(op, stage, wait)
        if op.unit == 'IO':
            return isa.io_word(op.code, pmode=op.pmode, mask=op.mask, region=op.region,
                               wait=wait, stage=stage, cond=op.cond)
        if op.code == isa.C_PASS:
            a = op.args
            return isa.pass_word(a['direction'], a['wp'], a['tc'], a['ti'], a['px'], a['pc'],
                                 wait=wait)
        return isa.ctl_word(op.code, wait=wait)


def idle(cycles):
    """control words that idle the sequencer for the given cycles"""
    words = []
    while cycles > 0:
        step = min(16, cycles)
        words.append(isa.ctl_word(isa.C_NOP, wait=step - 1))
        cycles -= step
    return words


# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------

def build(period=UPDATE_PERIOD):
    """the scheduled kernel, the ROM image and the map of ROM words to operations"""
    kernel = recursion.update_ops()
    edges = dependencies(kernel)
    times, (f_map, l_map) = schedule_kernel(kernel, edges, period)
    if max(times.values()) >= 2 * period:
        raise ScheduleError('kernel needs more than two stages')

    # set-up temporaries take the registers that no state value holds
    setups = {d: recursion.setup_ops(d) for d in (-1, 1)}
    spare_f = [r for r in range(F_REGISTERS) if r not in
               [f_map[n] for n in recursion.STATE_SCALARS]]
    spare_l = [r for r in range(L_REGISTERS) if r not in
               [l_map[n] for n in recursion.CONSTANT_LANES]]
    setup_f, setup_l = dict(f_map), dict(l_map)
    for op in setups[-1]:
        for name in (op.dst, op.a, op.b):
            if not isinstance(name, str) or name in SOURCE_CODES or name in setup_f \
                    or name in setup_l:
                continue
            if is_lane(name):
                setup_l[name] = spare_l.pop(0)
            else:
                setup_f[name] = spare_f.pop(0)
    kernel_encoder = Encoder(f_map, l_map)
    setup_encoder = Encoder(setup_f, setup_l)

    # the last update of a kernel must settle before the next section
    tail = max(times[k] + event_end(e) + 1 for k, op in enumerate(kernel)
               for e in events(op, 0)) - 2 * period

    rom = []
    places = {}
    layout = {}
    order = sorted(range(len(kernel)), key=lambda k: times[k] % period)
    for kind, direction, count in recursion.burst_program():
        if kind == 'setup':
            ops = setups[direction]
            t = list_schedule(ops)
            start = len(rom)
            ordered = sorted(range(len(ops)), key=lambda k: t[k])
            for n, k in enumerate(ordered):
                following = t[ordered[n + 1]] if n + 1 < len(ordered) else \
                    settle_time(ops, t)
                gap = following - t[k] - 1
                places[len(rom)] = (ops[k], False)
                rom.append(setup_encoder.word(ops[k], stage=ops[k].stage, wait=min(gap, 15),
                                              pp=False))
                rom += idle(gap - min(gap, 15))
            layout['setup%+d' % direction] = (start, settle_time(ops, t))
        elif kind == 'kernel':
            rom.append(isa.ctl_word(isa.C_LOOP, count=count))
            start = len(rom)
            for n, k in enumerate(order):
                slot = times[k] % period
                following = times[order[n + 1]] % period if n + 1 < len(order) else period - 1
                gap = following - slot - 1
                if gap > 15:
                    raise ScheduleError('gap of %d cycles in the kernel' % gap)
                places[len(rom)] = (kernel[k], True)
                rom.append(kernel_encoder.word(kernel[k], stage=times[k] // period, wait=gap))
            rom.append(isa.ctl_word(isa.C_ENDLOOP, target=start))
            rom += idle(tail)
            layout['kernel%+d' % direction] = (start, period)
        elif kind == 'release':
            rom.append(isa.ctl_word(isa.C_RELEASE))
        elif kind == 'drain':
            rom.append(isa.ctl_word(isa.C_LOOP, count=count))
            start = len(rom)
            for op in recursion.drain_ops():
                places[len(rom)] = (op, False)
                rom.append(setup_encoder.word(op, pp=False))
            rom.append(isa.ctl_word(isa.C_ENDLOOP, target=start))
        elif kind == 'halt':
            rom.append(isa.ctl_word(isa.C_HALT))
    if len(rom) > 1 << ADDRESS_BITS:
        raise ScheduleError('ROM of %d words' % len(rom))
    return dict(rom=rom, period=period, times=times, kernel=kernel, places=places,
                f_map=f_map, l_map=l_map, layout=layout)


# ----------------------------------------------------------------------------
# Rules over the issued program
# ----------------------------------------------------------------------------

def trace(rom):
    """(cycle, address, update) of every word that the burst program issues, with the
    decision output always ready"""
    issued = []
    address = 0
    cycle = 0
    n = 0
    count = 0
    in_loop = False
    while True:
        word = rom[address]
        unit = isa.field(word, isa.F_UNIT)
        op = isa.field(word, isa.F_OP)
        stage = isa.field(word, isa.F_STAGE)
        if unit == isa.UNIT_CTL or not in_loop or not (
                (stage == 1 and n == 0) or (stage == 0 and n == count)):
            issued.append((cycle, address, n - stage if in_loop else 0))
        following = address + 1
        if unit == isa.UNIT_CTL:
            if op == isa.C_LOOP:
                count = isa.field(word, isa.F_COUNT)
                n = 0
                in_loop = True
            elif op == isa.C_ENDLOOP:
                n += 1
                if n <= count:
                    following = isa.field(word, isa.F_TARGET)
                else:
                    in_loop = False
            elif op == isa.C_PASS:
                n = 0
            elif op == isa.C_HALT:
                return issued, cycle
        cycle += 1 + isa.field(word, isa.F_WAIT)
        address = following


def check_rules(result, issued):
    """ports, network words and reads in the write cycle of their word, over the burst"""
    ports = collections.Counter()
    network = collections.Counter()
    writes = {}
    errors = []
    reads = []
    last_push = 0
    for cycle, address, update in issued:
        if address not in result['places']:
            continue
        op, pp = result['places'][address]
        if op.unit == 'IO' and op.code == isa.IO_PUSH:
            last_push = cycle
        for e in events(op, update & 1, pp):
            if e.kind == 'u' and e.resource[0] in ('portA', 'portB'):
                key = (e.resource, cycle + e.offset)
                ports[key] += 1
                if ports[key] == 2:
                    errors.append('%s %s twice in cycle %d' % (e.resource[0], e.resource[1],
                                                               key[1]))
            elif e.kind == 'u' and e.resource[0] == 'net':
                key = (e.resource[1], cycle + e.offset)
                network[key] += 1
                if network[key] == 2:
                    errors.append('two network words for pair %d in cycle %d' % key)
            elif e.kind == 'w' and e.resource[0] == 'word':
                writes[(e.resource, cycle + e.offset - 1)] = op.name
            elif e.kind == 'r' and e.resource[0] == 'word':
                reads.append(((e.resource, cycle + e.offset), op.name))
    for key, name in reads:
        if key in writes:
            errors.append('%s reads bank %d word %d in its write cycle %d' %
                          (name, key[0][1], key[0][2], key[1]))
    return errors, last_push


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_sv(rom, path):
    digits = (WORD_BITS + 3) // 4
    lines = [
        '// ============================================================================',
        '// dfe_microcode.sv : sequencer ROM from model/microcode.py, not hand-edited',
        '// ============================================================================',
        '',
        'module dfe_microcode (',
        '    input  logic [%d:0] address,' % (ADDRESS_BITS - 1),
        '    output logic [%d:0] word' % (WORD_BITS - 1),
        ');',
        '',
        '    always_comb begin',
        '        case (address)',
    ]
    for address, value in enumerate(rom):
        lines.append("            %d'd%d: word = %d'h%0*x;" % (ADDRESS_BITS, address, WORD_BITS,
                                                            digits, value))
    lines += [
        "            default: word = %d'h%0*x;" % (WORD_BITS, digits, 0),
        '        endcase',
        '    end',
        '',
        'endmodule',
        '',
    ]
    with open(path, 'w') as f:
        f.write('\n'.join(lines))


def rom_image(period=UPDATE_PERIOD):
    """the ROM as a list of words, for the case generator"""
    return build(period)['rom']


def write_hex(rom, path):
    digits = (WORD_BITS + 3) // 4
    with open(path, 'w') as f:
        for value in rom:
            f.write('%0*x\n' % (digits, value))


def main():
    parser = argparse.ArgumentParser(description='schedules the update and writes the ROM')
    parser.add_argument('--period', type=int, default=UPDATE_PERIOD,
                        help='update cycles of the kernel')
    parser.add_argument('--sv', default=RTL, help='SystemVerilog ROM module to write')
    parser.add_argument('--hex', help='ROM image to write, one word a line')
    parser.add_argument('--search', action='store_true',
                        help='find the shortest period from the resource bound on')
    args = parser.parse_args()

    if args.search:
        kernel = recursion.update_ops()
        print('shortest period      %d' % search_period(kernel, dependencies(kernel),
                                                         max(kernel_bounds(kernel)[:2])))
        return

    try:
        result = build(args.period)
    except ScheduleError as error:
        print('error: %s' % error)
        sys.exit(1)
    issued, end = trace(result['rom'])
    errors, last_push = check_rules(result, issued)
    kernel = result['kernel']
    times = result['times']
    _, _, load = kernel_bounds(kernel)

    print('update cycles        %d' % result['period'])
    print('burst cycles         %d' % (last_push + isa.LAT_PUSH))
    print('decision loop        %d cycles from the last weight read (limit %d)' %
          (check_decision_loop(kernel, times), DECISION_LOOP_LIMIT))
    print('kernel words         %d in %d stages' % (len(kernel) + 1,
                                                     max(times.values()) // result['period'] + 1))
    print('pair cycles          %s' % ', '.join('%s %d' % (p, load[p]) for p in 'WKFB'))
    print('ROM words            %d' % len(result['rom']))
    if errors:
        for line in errors[:20]:
            print('error: ' + line)
        sys.exit(1)
    write_sv(result['rom'], args.sv)
    if args.hex:
        write_hex(result['rom'], args.hex)


if __name__ == '__main__':
    main()
