# ============================================================================
# core.py : sample stream, burst framing and status of the model
# ============================================================================

import arith
import isa
from datapath import Datapath

ADDR_LAMBDA = 0x004
ADDR_ENERGY = 0x008
ADDR_TRAIN = (0x00C, 0x010, 0x014)
ADDR_COMMIT = 0x018
ADDR_BURSTS = 0x020
ADDR_RESCUES = 0x024
ADDR_DROPS = 0x028


class Core:
    """Takes sample stream words and APB writes, gives decisions and counters.

    feed(flags, slot, carrier, data) takes one word of the sample stream, with
    flags bit 0 first and bit 1 last. apb_write(address, data) takes a register
    write, and a COMMIT loads the held set into the core. reset() is a core reset
    alone. Decisions are in self.decisions as (first, last, data16), and each burst
    is processed with the set in force when its last word arrives, which is the
    burst-boundary rule for a stream without COMMITs between bursts.
    """

    def __init__(self, rom):
        self.rom = rom
        self.dp = Datapath()
        self.held = {ADDR_LAMBDA: 0xFAE1, ADDR_ENERGY: isa.ENERGY_RESET,
                     ADDR_TRAIN[0]: 0, ADDR_TRAIN[1]: 0, ADDR_TRAIN[2]: 0}
        self.committed = None
        self.decisions = []
        self.burst_log = []
        self.reset()

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def apb_write(self, address, data):
        if address in self.held:
            self.held[address] = data & 0xFFFFFFFF
        elif address == ADDR_COMMIT:
            self.committed = dict(self.held)
            self.core_set = self.committed

    def reset(self):
        self.bursts = 0
        self.rescues = 0
        self.drops = 0
        self.open = False
        self.discard = False
        self.core_set = self.committed
        self.pending = []

    def status(self):
        return {ADDR_BURSTS: self.bursts & 0xFFFF, ADDR_RESCUES: self.rescues & 0xFFFF,
                ADDR_DROPS: self.drops & 0xFFFF}

    # ------------------------------------------------------------------------
    # Framing
    # ------------------------------------------------------------------------

    def feed(self, flags, slot, carrier, data):
        first = flags & 1
        last = (flags >> 1) & 1
        if first:
            if self.open:
                self.drops += 1
            self.open = True
            self.tags = (slot, carrier)
            self.words = []
        elif not self.open:
            return
        elif (slot, carrier) != self.tags:
            self.drops += 1
            self.open = False
            return
        self.words.append(data)
        count = len(self.words)
        if last != (count == isa.BURST_WORDS):
            self.drops += 1
            self.open = False
            return
        if last:
            self.open = False
            self.pending.append((self.tags, self.words))
            self.process()

    # ------------------------------------------------------------------------
    # Processing
    # ------------------------------------------------------------------------

    def process(self):
        if self.core_set is None:
            return
        while self.pending:
            (slot, carrier), words = self.pending.pop(0)
            config = self.core_set
            train = (config[ADDR_TRAIN[0]] & 0x3FFFFFFF) | ((config[ADDR_TRAIN[1]] & 0x3FFFFFFF) << 30) \
                | ((config[ADDR_TRAIN[2]] & 0x3FFFF) << 60)
            self.dp.configure(config[ADDR_LAMBDA], config[ADDR_ENERGY], train)
            derotated = [arith.derotate_word(word, n) for n, word in enumerate(words)]
            self.dp.load_burst(derotated, carrier, slot)
            before = self.dp.rescues
            cycles = self.dp.run(self.rom)
            pushes = self.dp.pushes
            if len(pushes) != isa.BURST_DECISIONS:
                raise RuntimeError('burst gave %d decisions' % len(pushes))
            self.decisions.extend(pushes)
            self.rescues += self.dp.rescues - before
            self.bursts += 1
            self.burst_log.append({'slot': slot, 'carrier': carrier, 'cycles': cycles,
                                   'rescues': self.dp.rescues - before,
                                   'hazards': len(self.dp.hazards)})
