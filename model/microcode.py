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
SCHEDULE = os.path.join(HERE, 'kernel_schedule.txt')

# Word fields beyond isa.WORD_BITS: the upper three bits of the home and network start
# index, whose lowest bit stays in RD and NREG. The scalar unit holds 24 float
# registers, F16..F23 at register codes 24..31.
F_HSTART = (50, 3)
F_NSTART = (53, 3)
WORD_BITS = 64
ADDRESS_BITS = 9

# A ROM line holds a word of any unit in its low 64 bits and, in the kernel, a scalar or
# reciprocal word above them, issued in the same cycle.
SCALAR_SLOT = 64
SCALAR_BITS = 51
LINE_BITS = SCALAR_SLOT + SCALAR_BITS
SCALAR_PLACE = 1 << 16

F_REGISTERS = 24
L_REGISTERS = 16

SOURCE_CODES = {'LAMBDA': isa.SRC_LAMBDA, 'ENERGY': isa.SRC_ENERGY, 'ZERO': 18}
DECISION_LOOP_LIMIT = 10

# A push that waits for no room finds the output busy for six cycles after another push, so
# the two pushes of an update keep that far apart on the circle of the period.
PUSH_SPACING = 6
READ_WINDOW = 1

# Bank ports: each bank serves at most one home read (or decision push), one network read
# and one write in a cycle, and at most two of them together. A home read and a push take
# port A, a write takes port B, and a network read takes port A unless a home read or push
# has it, in which case port B is free of writes (section 7 of the specification).
BANK_ACCESSES = ('home', 'netread', 'write')
BANK_PORTS = 2
UNROLL = 4
SOLVER_THREADS = 4


def issue_slot(op):
    """issue slot of a kernel word: scalar and reciprocal words take the scalar slot"""
    return 'S' if op.unit in ('S', 'R') else 'P'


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
        if op.code != isa.V_FILL and not dummy:
            out.append(Event('u', ('home', bank), t0))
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
            out += [Event('u', ('netread', net_bank), t0), Event('u', ('net', bank), t0 + 1),
                    Event('r', ('word', net_bank, address), t0)]
            if op.code == isa.V_GAIN:
                out += [Event('u', ('netread', net_bank ^ 1), t0 + 2),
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
            out += [Event('u', ('write', bank), done), Event('w', ('word', bank, address), done + 1)]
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
            out += [Event('r', ('burst',), isa.LAT_LOADWORD - 1),
                    Event('w', ('line', 'S'), isa.LAT_LOADWORD),
                    Event('w', ('line', 'P'), isa.LAT_LOADWORD)]
        elif op.code == isa.IO_SLICE:
            out += [Event('r', ('result', isa.BANK_W), 0),
                    Event('w', ('line', 'D'), isa.LAT_SLICE),
                    Event('w', ('decision',), isa.LAT_DECISION)]
        elif op.code == isa.IO_PARK:
            out += [Event('r', ('decision',), 0), Event('u', ('write', isa.BANK_B), isa.LAT_PARK),
                    Event('w', ('parked',), isa.LAT_PARK + 1)]
        elif op.code == isa.IO_PUSH:
            # a push that waits for no room takes whatever is published when it issues
            out.append(Event('u', ('home', isa.BANK_B), 0))
            if op.pmode != isa.PUSH_IF_ROOM:
                out.append(Event('r', ('parked',), 0))
        elif op.code == isa.IO_CLEAR:
            out += [Event('w', ('line', line), 1) for line in 'SDP']
    elif op.unit == 'C':
        if op.code == isa.C_PASS:
            out += [Event('w', ('rescue', 0), 0), Event('w', ('rescue', 1), 0)]
        elif op.code == isa.C_RELEASE:
            out.append(Event('w', ('burst',), 0))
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


def recurrence_bound(ops, edges):
    """shortest period for which no chain of dependencies across updates closes on itself
    with a positive length, the pairs and issue slots left aside"""
    low, high = 1, 2 * sum(max(e.delta, 0) for e in edges) + 1
    while low < high:
        period = (low + high) // 2
        longest = [0] * len(ops)
        for _ in range(len(ops) + 1):
            changed = False
            for e in edges:
                value = longest[e.src] + e.delta - e.distance * period
                if value > longest[e.dst]:
                    longest[e.dst] = value
                    changed = True
            if not changed:
                break
        if changed:
            low = period + 1
        else:
            high = period
    return low


def kernel_bounds(ops):
    load = collections.Counter()
    for op in ops:
        if op.is_pair:
            load[op.unit] += isa.CYCLES_PER_ENTRY[op.code] * op.n
    slots = collections.Counter(issue_slot(op) for op in ops)
    return max(load.values()), max(slots['P'] + 1, slots['S'] + 1), load


class Table:
    """modulo reservation table of issue slots, ports, network words and pair cycles"""

    def __init__(self, period):
        self.period = period
        self.used = {('issue', 'P', period - 1), ('issue', 'S', period - 1)}
        self.count = collections.Counter()

    def keys(self, op, t, window=None):
        """exclusive keys; bank accesses also count against BANK_PORTS in shared()"""
        keys = [('issue', issue_slot(op), t)]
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

    def shared(self, op, t):
        return collections.Counter(
            ('bank', e.resource[1], (t + e.offset) % self.period) for e in events(op, 0)
            if e.kind == 'u' and e.resource[0] in BANK_ACCESSES)

    def free(self, op, t, window=None):
        keys = self.keys(op, t, window)
        if len(set(keys)) != len(keys) or any(key in self.used for key in keys):
            return False
        return all(self.count[key] + n <= BANK_PORTS for key, n in self.shared(op, t).items())

    def take(self, op, t, window=None):
        self.used.update(self.keys(op, t, window))
        self.count.update(self.shared(op, t))


def check_decision_loop(ops, times):
    y = next(k for k, op in enumerate(ops) if op.name == 'y')
    s = next(k for k, op in enumerate(ops) if op.name == 'slice')
    last_read = times[y] + isa.CYCLES_PER_ENTRY[isa.V_DOT] * (ops[y].n - 1)
    distance = times[s] + isa.LAT_SLICE - last_read
    if distance > DECISION_LOOP_LIMIT:
        raise ScheduleError('decision loop of %d cycles' % distance)
    return distance


def check_kernel(ops, edges, period, times):
    """every rule of a kernel placement; returns the register maps"""
    if sorted(times) != list(range(len(ops))):
        raise ScheduleError('placement does not cover the update')
    if min(times.values()) < 0 or max(times.values()) >= 2 * period:
        raise ScheduleError('placement needs more than two stages')
    for e in edges:
        if times[e.dst] < times[e.src] + e.delta - e.distance * period:
            raise ScheduleError('%s issues before %s allows' % (ops[e.dst].name, ops[e.src].name))
    table = Table(period)
    sources = producers(ops)
    for k in sorted(range(len(ops)), key=lambda k: k in sources):
        window = None
        if k in sources:
            p = sources[k]
            ready = times[p] + ready_offset(ops[p])
            if not ready <= times[k] <= ready + READ_WINDOW:
                raise ScheduleError('%s reads outside the window of %s' % (ops[k].name, ops[p].name))
            slot = 'acc' if ops[k].unit == 'S' else 'result'
            bank = ops[k].a if ops[k].unit == 'S' else isa.BANK_W
            window = ((slot, bank), ready)
        if not table.free(ops[k], times[k], window):
            raise ScheduleError('%s meets a busy resource in cycle %d' % (ops[k].name, times[k]))
        table.take(ops[k], times[k], window)
    check_decision_loop(ops, times)
    pushes = [times[k] for k, op in enumerate(ops) if op.unit == 'IO' and op.code == isa.IO_PUSH]
    for a in pushes:
        for b in pushes:
            if a != b and (b - a) % period < PUSH_SPACING:
                raise ScheduleError('kernel pushes %d cycles apart' % ((b - a) % period))
    return allocate(ops, times, period)


# ----------------------------------------------------------------------------
# Kernel solver
# ----------------------------------------------------------------------------

def temporaries(ops, kind):
    """temporary name -> (defining word, write latency, reading words)"""
    defs, uses = register_uses(ops, kind)
    fixed = set(recursion.STATE_SCALARS) | set(recursion.CONSTANT_LANES)
    out = {}
    for name, k in defs.items():
        if name in fixed or not uses[name]:
            continue
        latency = max(e.offset for e in events(ops[k], 0)
                      if e.kind == 'w' and e.resource == (kind, name))
        out[name] = (k, latency, uses[name])
    return out


def asap_alap(ops, edges, period):
    """earliest and latest issue cycles in two stages, from the edges within an update"""
    n = len(ops)
    early = [0] * n
    tail = [0] * n
    for _ in range(n):
        changed = False
        for e in edges:
            if e.distance:
                continue
            if early[e.src] + e.delta > early[e.dst]:
                early[e.dst] = early[e.src] + e.delta
                changed = True
            if tail[e.dst] + e.delta > tail[e.src]:
                tail[e.src] = tail[e.dst] + e.delta
                changed = True
        if not changed:
            break
    return early, [2 * period - 2 - x for x in tail]


def solver_model(ops, edges, period, registers, fixed=None, hint=None):
    """CP-SAT model of the modulo placement; t = slot + period * stage"""
    from ortools.sat.python import cp_model
    model = cp_model.CpModel()
    n = len(ops)
    slot = [model.new_int_var(0, period - 2, 'slot%d' % k) for k in range(n)]
    stage = [model.new_bool_var('stage%d' % k) for k in range(n)]
    t = [slot[k] + period * stage[k] for k in range(n)]

    # dependencies, windows and the decision loop
    early, late = asap_alap(ops, edges, period)
    for k in range(n):
        model.add(t[k] >= early[k])
        model.add(t[k] <= late[k])
    for e in edges:
        model.add(t[e.dst] - t[e.src] >= e.delta - e.distance * period)
    for k, p in producers(ops).items():
        model.add(t[k] <= t[p] + ready_offset(ops[p]) + READ_WINDOW)
    y = next(k for k, op in enumerate(ops) if op.name == 'y')
    s = next(k for k, op in enumerate(ops) if op.name == 'slice')
    model.add(t[s] + isa.LAT_SLICE - t[y] - isa.CYCLES_PER_ENTRY[isa.V_DOT] * (ops[y].n - 1)
              <= DECISION_LOOP_LIMIT)
    model.add(stage[y] == 0)
    pushes = [k for k, op in enumerate(ops) if op.unit == 'IO' and op.code == isa.IO_PUSH]
    for a, b in zip(pushes, pushes[1:]):
        model.add(t[b] - t[a] >= PUSH_SPACING)
        model.add(t[b] - t[a] <= period - PUSH_SPACING)

    # issue slots, pair cycles and bank ports, each on the circle of the period; the
    # network words and result registers of a pair fall inside its own cycles, so they need
    # no constraint of their own here
    for kind in ('P', 'S'):
        model.add_all_different([slot[k] for k, op in enumerate(ops) if issue_slot(op) == kind])
    uses = collections.defaultdict(list)
    accesses = collections.defaultdict(list)
    for k, op in enumerate(ops):
        for e in events(op, 0):
            if e.kind != 'u':
                continue
            if e.resource[0] == 'pair':
                start, length = e.offset
            elif e.resource[0] in BANK_ACCESSES:
                start, length = e.offset, 1
            else:
                continue
            for turn in (0, period):
                interval = model.new_fixed_size_interval_var(slot[k] + start - turn, length, '')
                uses[e.resource].append(interval)
                if e.resource[0] in BANK_ACCESSES:
                    accesses[e.resource[1]].append(interval)
    for intervals in uses.values():
        model.add_no_overlap(intervals)
    for intervals in accesses.values():
        model.add_cumulative(intervals, [1] * len(intervals), BANK_PORTS)

    # live registers from the visible write to the last read, either counted or, for
    # an exact assignment, each register of its own on the circle
    lives = []
    for kind, capacity, exact in registers:
        counted = []
        own = collections.defaultdict(list)
        for name, (k, latency, readers) in temporaries(ops, kind).items():
            last = model.new_int_var(0, 2 * period, '')
            model.add_max_equality(last, [t[r] for r in readers])
            size = model.new_int_var(1, period, '')
            model.add(size == last + 1 - t[k] - latency)
            lives.append(size)
            choice = []
            if exact is True:
                choice = [model.new_bool_var('') for _ in range(capacity)]
                model.add_exactly_one(choice)
            elif exact:
                choice = [model.new_constant(int(exact[name] == reg)) for reg in range(capacity)]
            for turn in (0, period, 2 * period):
                begin = model.new_int_var(-2 * period, 2 * period + 16, '')
                model.add(begin == t[k] + latency - turn)
                end = model.new_int_var(-2 * period, 3 * period, '')
                model.add(end == begin + size)
                if not exact:
                    counted.append(model.new_interval_var(begin, size, end, ''))
                for reg, literal in enumerate(choice):
                    if exact is True:
                        own[reg].append(model.new_optional_interval_var(begin, size, end,
                                                                        literal, ''))
                    elif exact[name] == reg:
                        own[reg].append(model.new_interval_var(begin, size, end, ''))
        if counted:
            model.add_cumulative(counted, [1] * len(counted), capacity)
        for intervals in own.values():
            model.add_no_overlap(intervals)

    if fixed is not None:
        for k, value in fixed.items():
            model.add(t[k] == value)
        model.minimize(sum(lives))
    if hint is not None:
        for k, value in hint.items():
            model.add_hint(slot[k], value % period)
            model.add_hint(stage[k], value // period)
    return model, slot, stage


def run_solver(model, slot, stage, period, seconds):
    from ortools.sat.python import cp_model
    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = seconds
    solver.parameters.num_workers = SOLVER_THREADS
    status = solver.solve(model)
    if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        return None
    return {k: solver.value(slot[k]) + period * solver.value(stage[k]) for k in range(len(slot))}


def solve_kernel(ops, edges, period, seconds, start=None):
    """a placement of the period, or None

    The first pass places every word with the lane and float lives counted against one
    register less than there are, because a count on the circle does not always allow an
    assignment. The second pass keeps the pair and I/O words and moves the scalar words
    to shorten the register lives, with the lanes assigned exactly and the float
    registers counted."""
    f_free = F_REGISTERS - len(recursion.STATE_SCALARS)
    l_free = L_REGISTERS - len(recursion.CONSTANT_LANES)
    hint = None
    if start:
        old_period, old_times, _ = start
        hint = {k: min(2 * period - 2, value * period // old_period)
                for k, value in old_times.items()}
    registers = [('L', l_free - 1, False), ('F', f_free - 1, False)]
    first = run_solver(*solver_model(ops, edges, period, registers, hint=hint), period, seconds)
    if first is None:
        return None
    fixed = {k: first[k] for k, op in enumerate(ops) if op.is_pair or op.unit == 'IO'}
    return run_solver(*solver_model(ops, edges, period, [('L', l_free, True), ('F', f_free, False)],
                                    fixed=fixed, hint=first), period, min(seconds, 90))


# ----------------------------------------------------------------------------
# Register allocation
# ----------------------------------------------------------------------------

def color(spans, registers, period):
    """assignment of names to registers so that no two lives meet on the circle"""
    names = sorted(spans, key=lambda name: (spans[name][0] % period, name))

    def meet(a, b):
        return any(a[0] + x * period <= b[1] and b[0] <= a[1] + x * period
                   for x in (-2, -1, 0, 1, 2))

    clash = {a: [b for b in names if b != a and meet(spans[a], spans[b])] for a in names}
    assigned = {}
    steps = [0]

    def place(index):
        if index == len(names):
            return True
        steps[0] += 1
        if steps[0] > 200000:
            return False
        name = names[index]
        taken = {assigned[b] for b in clash[name] if b in assigned}
        for reg in registers:
            if reg not in taken:
                assigned[name] = reg
                if place(index + 1):
                    return True
                del assigned[name]
        return False

    if not place(0):
        raise ScheduleError('%d registers do not hold the lives' % len(registers))
    return assigned


def allocate(ops, times, period):
    """state values and constant lanes take the top registers, the others are colored"""
    maps = []
    for kind, count, fixed in (('F', F_REGISTERS, recursion.STATE_SCALARS),
                               ('L', L_REGISTERS, recursion.CONSTANT_LANES)):
        out = {name: count - 1 - i for i, name in enumerate(fixed)}
        spans = {}
        for name, (k, latency, readers) in temporaries(ops, kind).items():
            spans[name] = (times[k] + latency, max(times[r] for r in readers))
        out.update(color(spans, range(count - len(fixed)), period))
        defs, _ = register_uses(ops, kind)
        for name in defs:
            out.setdefault(name, 0)
        maps.append(out)
    return tuple(maps)


# ----------------------------------------------------------------------------
# Stored kernel placement
# ----------------------------------------------------------------------------

def read_schedule(ops, path=SCHEDULE):
    """period and issue cycles from the stored placement, by word name"""
    period = None
    cycles = {}
    with open(path) as handle:
        for line in handle:
            line = line.split('#')[0].split()
            if not line:
                continue
            if line[0] == 'period':
                period = int(line[1])
            else:
                cycles[line[0]] = int(line[1])
    names = [op.name for op in ops]
    if period is None or sorted(cycles) != sorted(names):
        raise ScheduleError('stored placement does not match the update words')
    return period, {k: cycles[name] for k, name in enumerate(names)}


def write_schedule(ops, period, times, path=SCHEDULE):
    lines = [
        '# ============================================================================',
        '# kernel_schedule.txt : issue cycles of one update, from microcode.py --solve',
        '# ============================================================================',
        '',
        'period %d' % period,
        '',
    ]
    width = max(len(op.name) for op in ops)
    for k in sorted(range(len(ops)), key=lambda k: (times[k], k)):
        lines.append('%-*s %4d' % (width, ops[k].name, times[k]))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Straight sections
# ----------------------------------------------------------------------------

def list_schedule(ops):
    """issue cycles of a straight section: C_PASS first, then in each cycle the ready word
    with the longest path to the end of the section whose resources are free"""
    edges = dependencies(ops, pp=False, unroll=1)
    incoming = collections.defaultdict(list)
    for e in edges:
        incoming[e.dst].append(e)
    height = [max(event_end(e) for e in events(op, 0, pp=False)) + 1 for op in ops]
    for k in reversed(range(len(ops))):
        for e in incoming[k]:
            height[e.src] = max(height[e.src], e.delta + height[k])
    first = [k for k, op in enumerate(ops) if op.unit == 'C' and op.code == isa.C_PASS]
    used = set()
    times = {}
    t = 0
    while len(times) < len(ops):
        ready = [k for k in range(len(ops)) if k not in times and all(
            e.src in times and t >= times[e.src] + e.delta for e in incoming[k])]
        if first and first[0] not in times:
            ready = first
        for k in sorted(ready, key=lambda k: (-height[k], k)):
            keys = section_keys(ops[k], t)
            if not any(key in used for key in keys):
                used.update(keys)
                times[k] = t
                break
        t += 1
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
            return isa.DST_LANE + (self.l_map[name] & 7)
        return register_code(self.f_map[name])

    def lane_high(self, name):
        return isa.put(isa.F_SLANE, self.l_map[name] >> 3) if name and is_lane(name) else 0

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
                             conj=op.conj, align=getattr(op, 'align', None) or isa.shift_align(op.shift),
                             pre=op.pre, pp=int(pp), wait=wait,
                             stage=stage, cond=op.cond)
        return word | isa.put(F_HSTART, start >> 1) | isa.put(F_NSTART, nstart)

    def scalar(self, op, stage, wait):
        kw = dict(wait=wait, stage=stage, cond=op.cond)
        if op.unit == 'R':
            return isa.recip_word(self.dest(op.dst), self.source(op.a), **kw)
        lane = self.lane_high(op.dst)
        if op.code == isa.S_IMM:
            mantissa, exponent = op.imm
            if exponent is None:
                return lane | isa.scalar_word(isa.S_IMM, dst=self.dest(op.dst), imm=mantissa, **kw)
            return isa.scalar_imm(self.dest(op.dst), mantissa, exponent, **kw)
        if op.code == isa.S_LOAD:
            a = op.a
        else:
            a = self.source(op.a)
        imm = op.imm if op.code == isa.S_RANGE else op.adj & 63
        return lane | isa.scalar_word(op.code, dst=self.dest(op.dst) if op.dst else 0, a=a,
                                      b=self.source(op.b), gsel=op.gsel, ca=op.ca, cb=op.cb,
                                      ng=op.ng, imm=imm, **kw)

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

def build(schedule=SCHEDULE):
    """the scheduled kernel, the ROM image and the map of ROM words to operations"""
    kernel = recursion.update_ops()
    edges = dependencies(kernel)
    period, times = read_schedule(kernel, schedule)
    try:
        f_map, l_map = check_kernel(kernel, edges, period, times)
    except ScheduleError as error:
        raise ScheduleError('stored kernel placement fails (%s), make schedule finds a new one'
                            % error)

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

    # sections in ROM order, each after an idle gap that the joins set
    sections = []
    order = sorted(range(len(kernel)), key=lambda k: times[k] % period)
    for kind, direction, count in recursion.burst_program():
        words = []
        if kind == 'setup':
            ops = setups[direction]
            t = list_schedule(ops)
            ordered = sorted(range(len(ops)), key=lambda k: t[k])
            for n, k in enumerate(ordered):
                gap = t[ordered[n + 1]] - t[k] - 1 if n + 1 < len(ordered) else 0
                words.append((ops[k], setup_encoder.word(ops[k], stage=ops[k].stage,
                                                         wait=min(gap, 15), pp=False)))
                words += [(None, word) for word in idle(gap - min(gap, 15))]
        elif kind == 'kernel':
            words.append((None, isa.ctl_word(isa.C_LOOP, count=count)))
            lines = collections.defaultdict(dict)
            for k in order:
                lines[times[k] % period][issue_slot(kernel[k])] = k
            cycles = sorted(lines)

            # an update whose first word is not in cycle 0 still takes the whole period
            if cycles[0] > 0:
                words.append((None, isa.ctl_word(isa.C_NOP, wait=cycles[0] - 1)))
            for n, cycle in enumerate(cycles):
                following = cycles[n + 1] if n + 1 < len(cycles) else period - 1
                gap = following - cycle - 1
                if gap > 15:
                    raise ScheduleError('gap of %d cycles in the kernel' % gap)
                p = lines[cycle].get('P')
                if p is None:
                    word = isa.ctl_word(isa.C_NOP, wait=gap)
                else:
                    word = kernel_encoder.word(kernel[p], stage=times[p] // period, wait=gap)
                q = lines[cycle].get('S')
                scalar = None
                if q is not None:
                    scalar = kernel[q]
                    word |= kernel_encoder.word(scalar, stage=times[q] // period) << SCALAR_SLOT
                words.append((kernel[p] if p is not None else None, word, scalar))
            words.append((None, isa.ctl_word(isa.C_ENDLOOP)))
        elif kind == 'release':
            op = recursion.control('release', isa.C_RELEASE)
            words.append((op, isa.ctl_word(isa.C_RELEASE)))
        elif kind == 'drain':
            words.append((None, isa.ctl_word(isa.C_LOOP, count=count)))
            for op in recursion.drain_ops():
                words.append((op, setup_encoder.word(op, pp=False)))
            words.append((None, isa.ctl_word(isa.C_ENDLOOP, count=1)))
        elif kind == 'halt':
            sections[-1][2].append((None, isa.ctl_word(isa.C_HALT)))
            continue
        encoder = kernel_encoder if kind == 'kernel' else setup_encoder
        sections.append(('%s%+d' % (kind, direction or 0), encoder, words))

    # each section starts as soon as it meets every earlier one
    gaps = [0] * len(sections)
    for _ in range(len(sections) + 1):
        result = assemble(sections, gaps)
        result.update(period=period, times=times, kernel=kernel, f_map=f_map, l_map=l_map)
        issued, _ = trace(result['rom'])
        deficits = join_deficits(result, issued)
        if not any(deficits):
            break
        gaps = [gap + deficit for gap, deficit in zip(gaps, deficits)]
    else:
        raise ScheduleError('sections do not settle')
    if len(result['rom']) > 1 << ADDRESS_BITS:
        raise ScheduleError('ROM of %d words' % len(result['rom']))
    return result


def assemble(sections, gaps):
    """ROM words of the sections, the loop targets and the map of words to operations"""
    rom = []
    places = {}
    layout = {}
    for (name, encoder, words), gap in zip(sections, gaps):
        rom += idle(gap)
        start = len(rom)
        target = None
        for entry in words:
            op, word = entry[:2]
            if len(entry) > 2 and entry[2] is not None:
                places[len(rom) + SCALAR_PLACE] = (entry[2], name.startswith('kernel'))
            unit = isa.field(word, isa.F_UNIT)
            code = isa.field(word, isa.F_OP)
            if unit == isa.UNIT_CTL and code == isa.C_LOOP:
                target = len(rom) + 1
            elif unit == isa.UNIT_CTL and code == isa.C_ENDLOOP:
                word |= isa.put(isa.F_TARGET, target)
            if op is not None:
                places[len(rom)] = (op, name.startswith('kernel'))
            rom.append(word)
        layout[name] = (start, len(rom), encoder)
    return dict(rom=rom, places=places, layout=layout)


def join_deficits(result, issued):
    """cycles by which each section must move later to follow every earlier section

    Reads of a later section come after the writes of the earlier ones, and its writes
    after their reads and writes. A later section uses a port, pair or network register
    only after the earlier ones have finished with it, because a drain that waits for
    the output must not meet a read still in flight."""
    bounds = sorted(result['layout'].values(), key=lambda item: item[0])
    first = [collections.defaultdict(dict) for _ in bounds]
    last = [collections.defaultdict(dict) for _ in bounds]
    for cycle, address, update in issued:
        if address not in result['places']:
            continue
        index = next(i for i, (start, end, _) in enumerate(bounds)
                     if start <= address % SCALAR_PLACE < end)
        op, pp = result['places'][address]
        encoder = bounds[index][2]
        for e in events(op, update & 1, pp):
            resource = e.resource
            if resource[0] == 'F':
                resource = ('F', encoder.f_map.get(resource[1], resource[1]))
            elif resource[0] == 'L':
                resource = ('L', encoder.l_map.get(resource[1], resource[1]))
            if e.kind == 'u' and resource[0] == 'pair':
                low, high = cycle + e.offset[0], cycle + event_end(e) - 1
            else:
                low = high = cycle + e.offset
            earliest = first[index][e.kind]
            latest = last[index][e.kind]
            earliest[resource] = min(earliest.get(resource, low), low)
            latest[resource] = max(latest.get(resource, high), high)

    deficits = [0] * len(bounds)
    rules = [('w', 'r', 0), ('r', 'w', 1), ('w', 'w', 1), ('u', 'u', 1)]
    for index in range(1, len(bounds)):
        for before in last[:index]:
            for old, new, margin in rules:
                for resource, cycle in before[old].items():
                    if resource in first[index][new]:
                        if old == 'r' and resource[0] == 'word':
                            margin = 2
                        need = cycle + margin - first[index][new][resource]
                        deficits[index] = max(deficits[index], need)
    return deficits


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
        scalar = word >> SCALAR_SLOT
        if scalar:
            stage = isa.field(scalar, isa.F_STAGE)
            if not in_loop or not ((stage == 1 and n == 0) or (stage == 0 and n == count)):
                issued.append((cycle, address + SCALAR_PLACE, n - stage if in_loop else 0))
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
    accesses = collections.Counter()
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
            if e.kind == 'u' and e.resource[0] in BANK_ACCESSES:
                key = (e.resource, cycle + e.offset)
                ports[key] += 1
                if ports[key] == 2:
                    errors.append('%s %s twice in cycle %d' % (e.resource[0], e.resource[1],
                                                               key[1]))
                key = (e.resource[1], cycle + e.offset)
                accesses[key] += 1
                if accesses[key] == BANK_PORTS + 1:
                    errors.append('bank %d accessed %d times in cycle %d' %
                                  (key[0], BANK_PORTS + 1, key[1]))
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
# Program order check
# ----------------------------------------------------------------------------

def in_order_maps(ops):
    """registers for running the words one at a time, each free again after its last reader"""
    maps = []
    for kind, count, fixed in (('F', F_REGISTERS, recursion.STATE_SCALARS),
                               ('L', L_REGISTERS, recursion.CONSTANT_LANES)):
        out = {name: count - 1 - i for i, name in enumerate(fixed)}
        defs, uses = register_uses(ops, kind)
        free = [r for r in range(count) if r not in out.values()]
        live = {}
        for k in range(len(ops)):
            for name in [name for name, end in live.items() if end < k]:
                free.append(out[name])
                del live[name]
            for name in [name for name, d in defs.items() if d == k and name not in out]:
                if not free:
                    raise ScheduleError('program order needs more %s registers' % kind)
                out[name] = free.pop(0)
                live[name] = max(uses[name] or [k])
        maps.append(out)
    return maps


def run_in_order(dp):
    """the burst program of the model, one word at a time, each settled before the next"""
    kernel = recursion.update_ops()
    setups = {d: recursion.setup_ops(d) for d in (-1, 1)}
    encoder = Encoder(*in_order_maps(setups[-1] + kernel))
    dp.start_burst()
    for kind, direction, count in recursion.burst_program():
        if kind == 'setup':
            for op in setups[direction]:
                dp.execute(encoder.word(op, stage=op.stage, pp=False))
        elif kind == 'kernel':
            for m in range(count):
                dp.n = m
                if m:
                    dp.rescue[m & 1] = False
                for op in kernel:
                    dp.execute(encoder.word(op))
        elif kind == 'drain':
            for _ in range(count):
                for op in recursion.drain_ops():
                    dp.execute(encoder.word(op, pp=False))
    return dp.pushes


def test_bursts(count):
    """bursts over the test channels, every third one with a run of zero words that
    drives the reciprocal out of range"""
    import channel
    import numpy
    rng = numpy.random.default_rng(1)
    names = list(channel.CHANNELS)
    bursts = []
    for index in range(count):
        zero = (0, 64) if index % 3 == 2 else None
        bursts.append(channel.make_burst(rng, channel=names[index % len(names)],
                                         snr_db=15.0 + 5 * (index % 3),
                                         level_dbfs=-6.0 - 6 * (index % 4),
                                         zero_words=zero)[1])
    return bursts


def burst_cycles(rom):
    """cycles from the start of a burst program to its last decision, with the output always
    ready, on one test burst, since the pushes in the kernel depend on what is published"""
    import arith
    import datapath
    words = test_bursts(1)[0]
    dp = datapath.Datapath()
    dp.load_burst([arith.derotate_word(word, n) for n, word in enumerate(words)], 0, 0)
    return dp.run(rom)


def check_program_order(rom, bursts):
    """the scheduled ROM against the program order, bit for bit, on the given bursts"""
    import arith
    import channel
    import datapath
    train = sum(s << (3 * k) for k, s in enumerate(channel.TSC0))
    failures = []
    rescued = 0
    for index, words in enumerate(bursts):
        derotated = [arith.derotate_word(word, n) for n, word in enumerate(words)]
        results = []
        for runner in (lambda dp: (dp.run(rom), dp.pushes)[1], run_in_order):
            dp = datapath.Datapath(train=train)
            dp.load_burst(derotated, 0, 0)
            pushes = list(runner(dp))
            results.append((pushes, dp.rescues, len(dp.hazards)))
        (scheduled, rescues, hazards), (ordered, ordered_rescues, _) = results
        rescued += ordered_rescues
        if scheduled != ordered or rescues != ordered_rescues or hazards:
            failures.append('burst %d: %d of %d decisions differ, rescues %d and %d, %d hazards' %
                            (index, sum(a != b for a, b in zip(scheduled, ordered)), len(ordered),
                             rescues, ordered_rescues, hazards))
    return failures, rescued


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_sv(rom, path):
    digits = (LINE_BITS + 3) // 4
    lines = [
        '// ============================================================================',
        '// dfe_microcode.sv : sequencer ROM from model/microcode.py, not hand-edited',
        '// ============================================================================',
        '',
        'module dfe_microcode (',
        '    input  logic [%d:0] address,' % (ADDRESS_BITS - 1),
        '    output logic [%d:0] word' % (LINE_BITS - 1),
        ');',
        '',
        '    always_comb begin',
        '        case (address)',
    ]
    for address, value in enumerate(rom):
        lines.append("            %d'd%d: word = %d'h%0*x;" % (ADDRESS_BITS, address, LINE_BITS,
                                                            digits, value))
    lines += [
        "            default: word = %d'h%0*x;" % (LINE_BITS, digits, 0),
        '        endcase',
        '    end',
        '',
        'endmodule',
        '',
    ]
    with open(path, 'w') as f:
        f.write('\n'.join(lines))


def rom_image(schedule=SCHEDULE):
    """the ROM as a list of words, for the case generator"""
    return build(schedule)['rom']


def write_hex(rom, path):
    digits = (LINE_BITS + 3) // 4
    with open(path, 'w') as f:
        for value in rom:
            f.write('%0*x\n' % (digits, value))


def solve(first, last, seconds):
    """stores the shortest period from last down to first that the solver places, each
    search starting from the stored placement when that one still holds"""
    kernel = recursion.update_ops()
    edges = dependencies(kernel)
    start = None
    try:
        period, times = read_schedule(kernel)
        start = (period, times, check_kernel(kernel, edges, period, times)[1])
    except (OSError, ScheduleError):
        pass
    found = None
    for period in range(last, first - 1, -1):
        times = solve_kernel(kernel, edges, period, seconds, start)
        if times is None:
            print('period %d: no placement in %d s' % (period, seconds))
            break
        try:
            _, l_map = check_kernel(kernel, edges, period, times)
        except ScheduleError as error:
            print('period %d: %s' % (period, error))
            break
        print('period %d: placed' % period)
        write_schedule(kernel, period, times)
        start = found = (period, times, l_map)
    return found


def main():
    parser = argparse.ArgumentParser(description='schedules the update and writes the ROM')
    parser.add_argument('--sv', default=RTL, help='SystemVerilog ROM module to write')
    parser.add_argument('--hex', help='ROM image to write, one word a line')
    parser.add_argument('--solve', nargs=2, type=int, metavar=('FIRST', 'LAST'),
                        help='place the kernel again, from period LAST down to FIRST')
    parser.add_argument('--seconds', type=int, default=300,
                        help='solver time limit for each period')
    parser.add_argument('--verify', type=int, default=0, metavar='BURSTS',
                        help='run the program against program order on test bursts')
    args = parser.parse_args()

    if args.solve:
        if not solve(args.solve[0], args.solve[1], args.seconds):
            print('error: no placement found')
            sys.exit(1)

    try:
        result = build()
    except ScheduleError as error:
        print('error: %s' % error)
        sys.exit(1)
    issued, end = trace(result['rom'])
    errors, last_push = check_rules(result, issued)
    kernel = result['kernel']
    times = result['times']
    pair_bound, issue_bound, load = kernel_bounds(kernel)

    print('update cycles        %d' % result['period'])
    print('burst cycles         %d' % burst_cycles(result['rom']))
    print('decision loop        %d cycles from the last weight read (limit %d)' %
          (check_decision_loop(kernel, times), DECISION_LOOP_LIMIT))
    print('kernel words         %d in %d stages' % (len(kernel) + 1,
                                                     max(times.values()) // result['period'] + 1))
    print('pair cycles          %s' % ', '.join('%s %d' % (p, load[p]) for p in 'WKFB'))
    print('lower bounds         %d issue slots, %d pair cycles, %d recurrence' %
          (issue_bound, pair_bound, recurrence_bound(kernel, dependencies(kernel))))
    print('ROM words            %d' % len(result['rom']))
    if errors:
        for line in errors[:20]:
            print('error: ' + line)
        sys.exit(1)
    if args.verify:
        failures, rescued = check_program_order(result['rom'], test_bursts(args.verify))
        for line in failures:
            print('error: ' + line)
        print('program order        %s on %d bursts, rescued updates %d' %
              ('differs' if failures else 'matches', args.verify, rescued))
        if failures:
            sys.exit(1)

    write_sv(result['rom'], args.sv)
    if args.hex:
        write_hex(result['rom'], args.hex)


if __name__ == '__main__':
    main()
