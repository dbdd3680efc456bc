"""Cycle-level reference model of Whitethroat-STR, bit exact at the symbol output.

The model steps the whole block one clk cycle at a time. In each cycle every
unit first reads the state as it is visible in that cycle, then all updates
are applied together at the end of the cycle, so that the order of units
within a cycle never matters. Jobs, memory ports, queues and the skirt links
are modelled at the cycle where the design specification places them.
"""

import copy
from collections import deque

# Timing and sizes
SLOT_PERIOD = 16
WRITEBACK_DELAY = 13
NOTIFY_DELAY = 3
BANK_WRITE_DELAY = 2
LOAD_PORT_DELAY = 24
SKIRT_DEADLINE = 8
PARTITION_QUEUE = 8
MERGE_FIFO = 16
RESERVATION_LIMIT = 8
OVERRUN_LAG = 120
TRACKING_LAG = 3
EDGE_STATE_DELAY = 3
LOAD_OFFSET = 2
SQUELCH_CHECK = 11
RUN_LIMIT = 255

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

ID_VALUE = 0x53545201
CTRL_RESET = (5 << 8) | (0 << 4)
CONTROL_RESET = (1 << 12) | 32

# Register addresses
TABLE_WORDS = 512
CARRIER_BASE = 512
ADDRESS_ID = 768
ADDRESS_CONTROL = 769
ADDRESS_ORDER_ERRORS = 770
ADDRESS_SYMBOLS = 771
ADDRESS_CONFIG = 772
WORD_SQUELCH = 4
WORD_SQUELCH_STATE = 5
SQUELCH_MASK = 0x00FF0FFF


class ModelError(AssertionError):
    pass


# Arithmetic

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def index_ge(a, b):
    return ((a - b) & 0xFFFF) < 0x8000


def farrow(x_m1, x_0, x_1, x_2, mu):
    c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    c2 = 3 * x_m1 - 6 * x_0 + 3 * x_1
    c1 = -2 * x_m1 - 3 * x_0 + 6 * x_1 - x_2
    c0 = 6 * x_0
    t = c3
    t = ((t * mu) >> 10) + c2
    t = ((t * mu) >> 10) + c1
    t = ((t * mu) >> 10) + c0
    y = (t * 10923) >> 16
    if not (-(1 << 18) <= t < (1 << 18)) or not (-(1 << 13) <= y < (1 << 13)):
        raise ModelError("interpolator out of range: t=%d y=%d" % (t, y))
    return y


def cordic_angle(p, q):
    x, y, angle = p, q, 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        if not (-(1 << 26) <= x < (1 << 26) and -(1 << 26) <= y < (1 << 26)):
            raise ModelError("CORDIC out of 27 bits")
    return angle & 0xFFFF


def slice_symbol(z_i, z_q, psk8):
    soft0 = sat(z_i >> 4, 8)
    soft1 = sat(z_q >> 4, 8)
    if psk8:
        soft2 = sat((abs(z_i) - abs(z_q)) >> 4, 8)
        major = abs(z_i) >= abs(z_q)
        d_i = 117 if major else 49
        d_q = 49 if major else 117
    else:
        soft2 = 0
        d_i = d_q = 91
    if z_i < 0:
        d_i = -d_i
    if z_q < 0:
        d_q = -d_q
    soft = ((soft2 & 0xFF) << 16) | ((soft1 & 0xFF) << 8) | (soft0 & 0xFF)
    return soft, d_i, d_q


def gardner_error(z, z_prev, y_mid):
    e = (z_prev[0] - z[0]) * y_mid[0] + (z_prev[1] - z[1]) * y_mid[1]
    return e, sat(e >> 12, 16)


def shift_round(value, shift):
    """value / 2^shift rounded to nearest, halves up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def loop_filter(es, integ, kp, ki):
    integ = clamp(integ + shift_round(es, ki), -2048, 2047)
    rate = clamp(integ + shift_round(es, kp), -2048, 2047)
    return integ, rate


def squelch_update(run, squelched, rate, threshold, length):
    """Squelch state after an on-time symbol with the written-back rate."""
    if length == 0 or abs(rate) <= threshold:
        return 0, 0
    run = min(run + 1, RUN_LIMIT)
    return run, 1 if squelched or run >= length else 0


def aim(t, pn):
    """Return (k, phase) for a skirt aimed from position t at a neighbor whose
    next on-time position is pn, or None when no word is sent."""
    d = signed(t + 4 * 65536 - pn, 32)
    k = 1 if d <= 0 else max(1, (d + 131071) >> 17)
    r = signed(pn + k * 131072 - t - 4 * 65536, 32)
    if k < 8 and r < 131072:
        return k, r >> 9
    return None


def skirt_word(d_i, d_q, tap, tag):
    h_i = signed(tap, 16)
    h_q = signed(tap >> 16, 16)
    w_i = sat((d_i * h_i - d_q * h_q) >> 10, 14)
    w_q = sat((d_i * h_q + d_q * h_i) >> 10, 14)
    return ((tag & 0xF) << 28) | ((w_q & 0x3FFF) << 14) | (w_i & 0x3FFF)


def unpack_word(word):
    return signed(word, 14), signed(word >> 14, 14), (word >> 28) & 0xF


# Register contents

class Settings:
    """Register contents that act on traffic, with the register map's reset
    values."""

    def __init__(self, carriers=8):
        if not 6 <= carriers <= 8:
            raise ValueError("CARRIERS must be 6 to 8")
        self.carriers = carriers
        self.control = CONTROL_RESET
        self.ctrl = [CTRL_RESET] * (4 * carriers)
        self.squelch = [0] * (4 * carriers)
        self.table = [0] * 256

    @property
    def window(self):
        return min(64, max(2, self.control & 0x7F))

    @property
    def skirts(self):
        return (self.control >> 12) & 1

    def psk8(self, carrier):
        return self.ctrl[carrier] & 1

    def kp(self, carrier):
        return (self.ctrl[carrier] >> 4) & 0xF

    def ki(self, carrier):
        return (self.ctrl[carrier] >> 8) & 0xF

    def threshold(self, carrier):
        return self.squelch[carrier] & 0xFFF

    def length(self, carrier):
        return (self.squelch[carrier] >> 16) & 0xFF

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address < TABLE_WORDS:
            entry, half = address >> 1, address & 1
            mask = 0xFFFFFFFF << (32 * half)
            self.table[entry] = (self.table[entry] & ~mask) | (data << (32 * half))
        elif address < ADDRESS_ID:
            carrier, word = (address - CARRIER_BASE) >> 3, address & 7
            if word == 0 and carrier < 4 * self.carriers:
                self.ctrl[carrier] = data & 0xFF1
            elif word == WORD_SQUELCH and carrier < 4 * self.carriers:
                self.squelch[carrier] = data & SQUELCH_MASK
        elif address == ADDRESS_CONTROL:
            self.control = data & 0x137F

    def read(self, address):
        if address < TABLE_WORDS:
            return (self.table[address >> 1] >> (32 * (address & 1))) & 0xFFFFFFFF
        if address < ADDRESS_ID:
            carrier, word = (address - CARRIER_BASE) >> 3, address & 7
            if word == 0 and carrier < 4 * self.carriers:
                return self.ctrl[carrier]
            if word == WORD_SQUELCH and carrier < 4 * self.carriers:
                return self.squelch[carrier]
            return None
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_CONFIG:
            return self.carriers
        return None


# Partition

class Context:
    __slots__ = ("active", "pos", "ontime", "rate", "integ", "z_prev", "y_mid",
                 "count", "first", "burst", "tracking", "end", "end_valid", "pend",
                 "pend_end", "pend_end_valid", "newest")

    def __init__(self):
        self.active = 0
        self.pos = 0
        self.ontime = 1
        self.rate = 0
        self.integ = 0
        self.z_prev = (0, 0)
        self.y_mid = (0, 0)
        self.count = 0
        self.first = 0
        self.burst = 0
        self.tracking = 0
        self.end = 0
        self.end_valid = 0
        self.pend = 0
        self.pend_end = 0
        self.pend_end_valid = 0
        self.newest = 0

    def snapshot(self):
        copy = Context.__new__(Context)
        for name in Context.__slots__:
            setattr(copy, name, getattr(self, name))
        return copy

    def next_ontime(self):
        if self.ontime:
            return self.pos
        return (self.pos + 65536 + self.rate) & 0xFFFFFFFF

    def edge_state(self):
        return (self.active, self.tracking, self.burst, self.count, self.next_ontime())


IDLE_STATE = (0, 0, 0, 0, 0)


class Word:
    __slots__ = ("partition", "receiver", "side", "target", "data", "decision",
                 "written", "accepted", "sender", "phase")

    def __init__(self, partition, receiver, side, target, data, decision, sender, phase):
        self.partition = partition
        self.receiver = receiver
        self.side = side
        self.target = target
        self.data = data
        self.decision = decision
        self.sender = sender
        self.phase = phase
        self.written = None
        self.accepted = None


class Job:
    __slots__ = ("carrier", "start", "context", "ontime", "b", "mu", "tracking",
                 "samples", "neighbors", "skirt_words", "y", "z", "e",
                 "es", "symbol", "decision", "killed", "words", "integ", "rate", "squelched",
                 "held")

    def __init__(self, carrier, start, context, tracking):
        self.carrier = carrier
        self.start = start
        self.context = context
        self.ontime = context.ontime
        self.b = context.pos >> 16
        self.mu = (context.pos & 0xFFFF) >> 6
        self.tracking = tracking
        self.samples = [None] * 4
        self.neighbors = [None, None]
        self.skirt_words = [None, None]
        self.y = None
        self.z = None
        self.e = None
        self.es = None
        self.symbol = None
        self.decision = None
        self.killed = False
        self.words = []
        self.integ = context.integ
        self.rate = context.rate
        self.squelched = 0
        self.held = []


class Partition:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        carriers = model.carriers
        self.contexts = [Context() for _ in range(carriers)]
        self.jobs = []
        self.reserved = 0
        self.sent = False
        self.last_ontime_start = None
        self.queue = deque()
        self.skirt_memory = [None] * 512
        self.valid = [[[0] * 8 for _ in range(2)] for _ in range(carriers)]
        self.local_words = deque()
        self.link_in = [None, None]
        self.link_arrivals = []
        self.edge_history = {}
        self.overrun = [0] * carriers
        self.cut = [0] * carriers
        self.run = [0] * carriers
        self.squelched = [0] * carriers
        self.max_local_queue = 0

    def carrier_number(self, local):
        return self.index * self.model.carriers + local

    # Reads in cycle n

    def evaluate(self, n, updates):
        model = self.model
        carriers = model.carriers
        contexts = self.contexts

        # edge state registers
        self.edge_history[n] = (contexts[0].edge_state(), contexts[carriers - 1].edge_state())
        self.edge_history.pop(n - 8, None)

        # link words reaching the input registers
        for arrival in [a for a in self.link_arrivals if a[0] == n]:
            side = arrival[1]
            if self.link_in[side] is not None:
                raise ModelError("skirt link input register overrun in partition %d" % self.index)
            self.link_in[side] = arrival[2]
        self.link_arrivals = [a for a in self.link_arrivals if a[0] > n]

        # slot
        counter = n % SLOT_PERIOD
        if counter % 2 == 0 and counter // 2 < carriers:
            self.schedule(n, counter // 2, updates)

        # job pipeline
        bank_reads = []
        skirt_read = None
        for job in self.jobs:
            age = n - job.start
            if age == 1:
                bank_reads += self.read_samples(job, 0)
            elif age == 2:
                bank_reads += self.read_samples(job, 2)
                self.sample_neighbors(job, n)
            elif age == 7 and job.ontime:
                skirt_read = self.read_skirt(job, 0, updates)
            elif age == 8 and job.ontime:
                skirt_read = self.read_skirt(job, 1, updates)
            elif age == SQUELCH_CHECK and job.ontime:
                job.squelched = self.squelched[job.carrier]
            elif age == 12:
                self.decide(job, n, updates)
            elif age == WRITEBACK_DELAY:
                self.finish(job, n, updates)
        updates.bank_reads += bank_reads

        # skirt buffer write port
        word = None
        if self.link_in[0] is not None:
            word, source = self.link_in[0], 0
        elif self.link_in[1] is not None:
            word, source = self.link_in[1], 1
        elif self.local_words:
            word, source = self.local_words[0], 2
        if word is not None:
            self.write_port(word, source, n, skirt_read, updates)

        # symbol output; the transfer is seen through the registered sym_ready
        # one cycle later, when the queue pops and the reservation is freed
        if self.sent:
            updates.partition_pops.append(self)
        elif self.queue and model.merge_registers[self.index] is None:
            updates.partition_sends.append(self.index)

    def schedule(self, n, local, updates):
        context = self.contexts[local]
        if not context.active:
            return
        b = context.pos >> 16
        if context.end_valid and not index_ge(context.end, (b + 2) & 0xFFFF):
            updates.deactivate.append((self, local, False))
            return
        if signed(context.newest - (b - 1), 16) > OVERRUN_LAG:
            updates.deactivate.append((self, local, True))
            return
        if not index_ge(context.newest, (b + 2) & 0xFFFF):
            return
        tracking = 1 if signed(context.newest - b, 16) <= TRACKING_LAG else 0
        if context.ontime:
            if self.reserved >= RESERVATION_LIMIT:
                return
            # only jobs that can send skirt words are spaced
            if tracking and self.last_ontime_start == n - 2:
                return
        job = Job(local, n, context.snapshot(), tracking)
        updates.new_jobs.append((self, job))

    def read_samples(self, job, first):
        model = self.model
        reads = []
        for offset in (first - 1, first):
            sample = (job.b + offset) & 0xFFFF
            bank = 2 * self.index + (sample & 1)
            address = 64 * job.carrier + ((sample >> 1) & 63)
            stored = model.banks[bank][address]
            if stored is None:
                raise ModelError("partition %d carrier %d reads unwritten sample %d"
                                 % (self.index, job.carrier, sample))
            if stored[2] != sample and index_ge(stored[2], sample):
                raise ModelError("partition %d carrier %d reads sample %d overwritten by %d"
                                 % (self.index, job.carrier, sample, stored[2]))
            job.samples[offset + 1] = stored
            reads.append((bank, address))
        return reads

    def sample_neighbors(self, job, n):
        model = self.model
        carriers = model.carriers
        local = job.carrier
        for side, step in ((0, -1), (1, 1)):
            neighbor = local + step
            global_neighbor = self.carrier_number(local) + step
            if global_neighbor < 0 or global_neighbor >= 4 * carriers:
                job.neighbors[side] = None
            elif 0 <= neighbor < carriers:
                job.neighbors[side] = self.contexts[neighbor].edge_state()
            else:
                other = model.partitions[self.index + step]
                history = other.edge_history.get(n - EDGE_STATE_DELAY)
                if history is None:
                    job.neighbors[side] = IDLE_STATE
                else:
                    job.neighbors[side] = history[1] if step < 0 else history[0]

    def read_skirt(self, job, side, updates):
        context = job.context
        count = context.count
        address = 64 * job.carrier + 32 * side + (count & 31)
        bit = count & 7
        counted = None
        if self.valid[job.carrier][side][bit]:
            word = self.skirt_memory[address]
            if word is None:
                raise ModelError("valid skirt position never written")
            w_i, w_q, tag = unpack_word(word)
            if tag == ((context.burst << 2) | (count >> 5)):
                counted = (w_i, w_q)
        job.skirt_words[side] = counted
        updates.valid_clears.append((self, job.carrier, side, bit))
        return address

    def decide(self, job, n, updates):
        model = self.model
        settings = model.settings
        context = job.context
        x = [s[0] for s in job.samples]
        q = [s[1] for s in job.samples]
        y = (farrow(x[0], x[1], x[2], x[3], job.mu), farrow(q[0], q[1], q[2], q[3], job.mu))
        job.y = y
        carrier = self.carrier_number(job.carrier)
        if not job.ontime:
            job.z = y
            return
        z_i, z_q = y
        for counted in job.skirt_words:
            if counted is not None:
                z_i -= counted[0]
                z_q -= counted[1]
        z = (sat(z_i, 14), sat(z_q, 14))
        job.z = z
        soft, d_i, d_q = slice_symbol(z[0], z[1], settings.psk8(carrier))
        first = context.first
        job.symbol = (carrier, soft, first)
        job.decision = (d_i, d_q)
        updates.symbol_pushes.append((self, job.symbol))
        job.e, job.es = gardner_error(z, context.z_prev, context.y_mid)
        job.integ, job.rate = loop_filter(job.es, context.integ, settings.kp(carrier), settings.ki(carrier))

    def finish(self, job, n, updates):
        context = job.context
        if job.ontime:
            rate = job.rate
        else:
            rate = context.rate
        job.rate = rate
        writeback = {
            "pos": (context.pos + 65536 + rate) & 0xFFFFFFFF,
            "ontime": 1 - context.ontime,
            "tracking": job.tracking,
        }
        if job.ontime:
            writeback.update(rate=rate, integ=job.integ, z_prev=job.z,
                             count=(context.count + 1) & 127, first=0)
        else:
            writeback.update(y_mid=job.y)
        updates.writebacks.append((self, job, writeback))
        if job.ontime:
            self.regenerate(job, n, updates)

    def regenerate(self, job, n, updates):
        model = self.model
        settings = model.settings
        carriers = model.carriers
        if not settings.skirts or not job.tracking:
            return
        d_i, d_q = job.decision
        t = job.context.pos
        decision_cycle = n - 1
        for side in (0, 1):
            state = job.neighbors[side]
            if state is None:
                continue
            active, tracking, burst, count, pn = state
            if not (active and tracking):
                continue
            aimed = aim(t, pn)
            if aimed is None:
                continue
            k, phase = aimed
            target = (count + k) & 127
            tag = (burst << 2) | (target >> 5)
            entry = settings.table[phase]
            tap = (entry >> 32) & 0xFFFFFFFF if side == 0 else entry & 0xFFFFFFFF
            data = skirt_word(d_i, d_q, tap, tag)
            receiver_side = 1 - side
            local = job.carrier + (-1 if side == 0 else 1)
            if 0 <= local < carriers:
                word = Word(self, local, receiver_side, target, data, decision_cycle,
                            (self.index, job.carrier), phase)
            else:
                other = model.partitions[self.index + (-1 if side == 0 else 1)]
                receiver = carriers - 1 if side == 0 else 0
                word = Word(other, receiver, receiver_side, target, data, decision_cycle,
                            (self.index, job.carrier), phase)

            # a squelched job sends nothing; its words are kept for the trace only
            if job.squelched:
                job.held.append(word)
                continue
            if word.partition is self:
                updates.local_pushes.append((self, word))
            else:
                # out register at the end of J+13, spine relay, input register
                word.partition.link_arrivals.append((n + 3, receiver_side, word))
            job.words.append(word)

    def write_port(self, word, source, n, skirt_read, updates):
        if n > word.decision + SKIRT_DEADLINE:
            raise ModelError("skirt word from %s decided in %d written in %d"
                             % (word.sender, word.decision, n))
        receiver = self.contexts[word.receiver]
        accepted = ((word.target - receiver.count) & 127) < 8
        word.written = n
        word.accepted = accepted
        address = 64 * word.receiver + 32 * word.side + (word.target & 31)
        if accepted and skirt_read == address:
            raise ModelError("skirt buffer read and write on one address in cycle %d" % n)
        updates.port_writes.append((self, source, word, address if accepted else None))

    # Register view

    def squelch_state(self, local):
        return (self.run[local] << 8) | self.squelched[local]

    def status(self, local):
        context = self.contexts[local]
        return (context.count << 8) | (context.burst << 2) | (context.tracking << 1) | context.active


class Updates:
    def __init__(self):
        self.bank_reads = []
        self.deactivate = []
        self.new_jobs = []
        self.valid_clears = []
        self.symbol_pushes = []
        self.writebacks = []
        self.local_pushes = []
        self.port_writes = []
        self.partition_sends = []
        self.partition_pops = []


# Top

class EstimatorState:
    __slots__ = ("open", "j", "p", "q", "previous", "start")

    def __init__(self):
        self.open = False
        self.j = 0
        self.p = 0
        self.q = 0
        self.previous = (0, 0)
        self.start = 0


class Model:
    def __init__(self, settings, trace=None, accesses=None):
        # writes during traffic act on a copy, so the caller's settings stay those before traffic
        self.settings = copy.deepcopy(settings)
        self.carriers = settings.carriers
        self.total = 4 * self.carriers
        self.partitions = [Partition(self, p) for p in range(4)]
        self.banks = [[None] * 512 for _ in range(8)]
        self.expected_carrier = 0
        self.round = 0
        self.first_sample = True
        self.order_errors = 0
        self.estimators = [EstimatorState() for _ in range(self.total)]
        self.events = {}
        self.merge_registers = [None] * 4
        self.merge_pointer = 0
        self.fifo = deque()
        self.symbols = []
        self.symbol_cycles = []
        self.symbols_sent = 0
        self.cycle = 0
        self.last_activity = 0
        self.last_sample = 0
        self.trace = trace
        self.finished_jobs = []
        self.load_notify_collisions = 0
        self.estimates = []
        self.accesses = {} if accesses is None else accesses
        self.access_results = []
        self.squelch_events = {}
        self.squelch_history = {}

    def schedule_event(self, cycle, event):
        self.events.setdefault(cycle, []).append(event)

    # Sample writer and estimator

    def accept_sample(self, n, smp_i, smp_q, first, start, last):
        total = self.total
        carrier = 0 if first else self.expected_carrier
        if first != (self.expected_carrier == 0):
            self.order_errors = min(65535, self.order_errors + 1)
        if carrier == 0 and not self.first_sample:
            self.round = (self.round + 1) & 0xFFFF
        self.first_sample = False
        index = self.round
        partition, local = divmod(carrier, self.carriers)
        bank = 2 * partition + (index & 1)
        address = 64 * local + ((index >> 1) & 63)
        self.schedule_event(n + BANK_WRITE_DELAY, ("bank", bank, address, (smp_i, smp_q, index)))
        self.schedule_event(n + NOTIFY_DELAY, ("notify", partition, local, index, start, last))
        self.expected_carrier = (carrier + 1) % total
        self.estimate(n, carrier, index, smp_i, smp_q, start, last)

    def estimate(self, n, carrier, index, smp_i, smp_q, start, last):
        state = self.estimators[carrier]
        power = (smp_i * smp_i + smp_q * smp_q) >> 8
        if start:
            state.open = True
            state.j = 0
            state.p = power
            state.q = 0
            state.start = index
        elif state.open:
            state.j += 1
            sign = 1 if state.j % 2 == 0 else -1
            product = (smp_i * state.previous[0] + smp_q * state.previous[1]) >> 8
            state.p += sign * power
            state.q += sign * product
        state.previous = (smp_i, smp_q)
        if state.open and (state.j + 1 == self.settings.window or last):
            state.open = False
            if not (-(1 << 23) <= state.p < (1 << 23) and -(1 << 23) <= state.q < (1 << 23)):
                raise ModelError("estimator accumulator out of 24 bits")
            angle = cordic_angle(state.p, state.q)
            phase = (65536 - angle) & 0xFFFF
            partition, local = divmod(carrier, self.carriers)
            self.estimates.append((n, carrier, state.start, phase, state.p, state.q))
            self.schedule_event(n + LOAD_PORT_DELAY + 1, ("load", partition, local, phase, state.start))

    # One cycle

    def step(self, n, word):
        valid = (word >> 24) & 1
        ready = (word >> 28) & 1
        if valid:
            self.accept_sample(n, signed(word, 12), signed(word >> 12, 12),
                               (word >> 25) & 1, (word >> 26) & 1, (word >> 27) & 1)

        updates = Updates()
        for partition in self.partitions:
            partition.evaluate(n, updates)

        # merge and output link
        move = None
        if len(self.fifo) < MERGE_FIFO:
            for offset in range(4):
                p = (self.merge_pointer + offset) % 4
                if self.merge_registers[p] is not None:
                    move = p
                    break
        pop = bool(self.fifo) and ready

        # register accesses during traffic: reads see this cycle, writes land at its end
        writes = []
        for write, address, data in self.accesses.get(n, []):
            if write:
                writes.append((address, data))
                self.access_results.append((n, True, address, data))
            else:
                self.access_results.append((n, False, address, self.read_register(address)))

        self.apply(n, updates, move, pop)
        for address, data in writes:
            self.settings.write(address, data)
        if valid:
            self.last_sample = n

    def apply(self, n, updates, move, pop):
        events = self.events.pop(n, [])
        bank_writes = [e for e in events if e[0] == "bank"]
        loads = [e for e in events if e[0] == "load"]
        notifies = [e for e in events if e[0] == "notify"]

        # sample banks
        read_set = set(updates.bank_reads)
        for _, bank, address, stored in bank_writes:
            if (bank, address) in read_set:
                raise ModelError("bank %d read and written at %d in cycle %d" % (bank, address, n))
            self.banks[bank][address] = stored

        # output link, merge, partition symbol links
        if pop:
            symbol = self.fifo.popleft()
            self.symbols.append(symbol)
            self.symbol_cycles.append(n)
            self.symbols_sent = (self.symbols_sent + 1) & 0xFFFFFFFF
            self.last_activity = n
        if move is not None:
            self.fifo.append(self.merge_registers[move])
            self.merge_registers[move] = None
            self.merge_pointer = (move + 1) % 4
        for partition in updates.partition_pops:
            partition.queue.popleft()
            partition.reserved -= 1
            partition.sent = False
        for p in updates.partition_sends:
            partition = self.partitions[p]
            self.merge_registers[p] = partition.queue[0]
            partition.sent = True

        # symbols entering partition queues
        for partition, symbol in updates.symbol_pushes:
            partition.queue.append(symbol)
            if len(partition.queue) > PARTITION_QUEUE:
                raise ModelError("partition %d output queue overflow" % partition.index)

        # skirt buffer port A
        for partition, source, word, address in updates.port_writes:
            if source < 2:
                partition.link_in[source] = None
            else:
                partition.local_words.popleft()
            if address is not None:
                partition.skirt_memory[address] = word.data
                partition.valid[word.receiver][word.side][word.target & 7] = 1
        for partition, word in updates.local_pushes:
            partition.local_words.append(word)
            partition.max_local_queue = max(partition.max_local_queue, len(partition.local_words))

        # a load cuts a burst that is active in the load cycle
        cuts = [self.partitions[p].contexts[local].active for _, p, local, _, _ in loads]

        # context write-back
        for partition, job, fields in updates.writebacks:
            partition.jobs.remove(job)
            self.finished_jobs.append((partition.index, job))
            if job.killed:
                continue
            context = partition.contexts[job.carrier]
            for name, value in fields.items():
                setattr(context, name, value)
            if job.ontime:
                self.update_squelch(n, partition, job)
            self.last_activity = n

        # slot actions
        for partition, local, overrun in updates.deactivate:
            partition.contexts[local].active = 0
            if overrun:
                partition.overrun[local] = min(65535, partition.overrun[local] + 1)
            self.last_activity = n
        for partition, job in updates.new_jobs:
            partition.jobs.append(job)
            if job.ontime:
                partition.reserved += 1
                if job.tracking:
                    partition.last_ontime_start = n
            self.last_activity = n

        # valid bit clears win over sets
        for partition, local, side, bit in updates.valid_clears:
            partition.valid[local][side][bit] = 0

        # coarse-timing loads
        loaded = set()
        for (_, p, local, phase, index), cut in zip(loads, cuts):
            partition = self.partitions[p]
            context = partition.contexts[local]
            if cut:
                partition.cut[local] = min(65535, partition.cut[local] + 1)
            for job in partition.jobs:
                if job.carrier == local:
                    job.killed = True
            context.active = 1
            context.pos = ((((index + LOAD_OFFSET) & 0xFFFF) << 16) + (phase << 1)) & 0xFFFFFFFF
            context.ontime = 1
            context.rate = 0
            context.integ = 0
            context.z_prev = (0, 0)
            context.y_mid = (0, 0)
            context.count = 0
            context.first = 1
            context.burst = (context.burst + 1) & 3
            context.tracking = 0
            context.end = context.pend_end
            context.end_valid = context.pend_end_valid
            context.pend = 0
            context.pend_end_valid = 0
            partition.valid[local] = [[0] * 8 for _ in range(2)]
            partition.run[local] = 0
            partition.squelched[local] = 0
            self.squelch_event(n, partition, local)
            loaded.add((p, local))
            self.last_activity = n

        # sample notify
        for _, p, local, index, start, last in notifies:
            context = self.partitions[p].contexts[local]
            if (p, local) in loaded:
                self.load_notify_collisions += 1
            context.newest = index
            if start:
                if context.active and not context.end_valid:
                    context.end = (index - 1) & 0xFFFF
                    context.end_valid = 1
                context.pend = 1
                context.pend_end_valid = 0
            if last:
                if context.pend:
                    context.pend_end = index
                    context.pend_end_valid = 1
                else:
                    context.end = index
                    context.end_valid = 1

    def update_squelch(self, n, partition, job):
        local = job.carrier
        carrier = partition.carrier_number(local)
        settings = self.settings
        partition.run[local], partition.squelched[local] = squelch_update(
            partition.run[local], partition.squelched[local], job.rate,
            settings.threshold(carrier), settings.length(carrier))
        self.squelch_event(n, partition, local)

    def squelch_event(self, n, partition, local):
        """Edges that may change a carrier's squelch state, with the state after them."""
        carrier = partition.carrier_number(local)
        self.squelch_events.setdefault(carrier, []).append(n)
        self.squelch_history.setdefault(carrier, []).append((n, partition.squelch_state(local)))

    def busy(self):
        if self.events or self.fifo or any(r is not None for r in self.merge_registers):
            return True
        for partition in self.partitions:
            if partition.jobs or partition.queue or partition.local_words:
                return True
            if partition.link_arrivals or any(w is not None for w in partition.link_in):
                return True
        return False

    def run(self, stimulus, drain_limit=20000):
        n = 0
        for word in stimulus:
            self.step(n, word)
            n += 1
        idle_word = 1 << 28
        limit = n + drain_limit
        while n < limit and (self.busy() or n <= max(self.last_activity, self.last_sample) + 64):
            self.step(n, idle_word)
            n += 1
        if self.busy():
            raise ModelError("model did not drain")
        self.cycle = n
        if self.trace is not None:
            self.write_trace(self.trace)
        return self.symbols

    # Register reads after traffic

    def read_register(self, address):
        settings = self.settings
        value = settings.read(address)
        if value is not None:
            return value
        if CARRIER_BASE <= address < ADDRESS_ID:
            carrier, word = (address - CARRIER_BASE) >> 3, address & 7
            if carrier >= self.total or word > WORD_SQUELCH_STATE:
                return 0
            partition = self.partitions[carrier // self.carriers]
            local = carrier % self.carriers
            if word == WORD_SQUELCH_STATE:
                return partition.squelch_state(local)
            if word == 1:
                return partition.status(local)
            if word == 2:
                return partition.contexts[local].rate & 0xFFFFFFFF
            if word == 3:
                return (partition.cut[local] << 16) | partition.overrun[local]
        if address == ADDRESS_ORDER_ERRORS:
            return self.order_errors
        if address == ADDRESS_SYMBOLS:
            return self.symbols_sent
        return 0

    # Debug trace

    def write_trace(self, path):
        jobs = sorted(self.finished_jobs, key=lambda item: (item[1].start, item[0]))
        with open(path, "w") as handle:
            handle.write("# partition J carrier kind b mu y z e es integ rate killed symbol words\n")
            for p, job in jobs:
                carrier = p * self.carriers + job.carrier
                kind = "on" if job.ontime else "mid"
                line = "%d %d %d %s b=%d mu=%d y=%s" % (p, job.start, carrier, kind, job.b, job.mu, job.y)
                if job.ontime:
                    line += " z=%s e=%d es=%d integ=%d rate=%d" % (job.z, job.e, job.es, job.integ, job.rate)
                    line += " count=%d sym=%06x" % (job.context.count, job.symbol[1])
                line += " tracking=%d" % job.tracking
                if job.ontime and job.squelched:
                    line += " squelched, %d words held" % len(job.held)
                if job.killed:
                    line += " killed"
                for word in job.words:
                    line += " [to p%d l%d side%d target=%d phase=%d data=%08x decided=%d written=%s%s]" % (
                        word.partition.index, word.receiver, word.side, word.target, word.phase,
                        word.data, word.decision, word.written, "" if word.accepted else " dropped")
                handle.write(line + "\n")


def decode_symbol(symbol):
    carrier, soft, first = symbol
    return (first << 29) | (carrier << 24) | soft


def run_case(settings, stimulus, trace=None, accesses=None):
    model = Model(settings, trace, accesses)
    model.run(stimulus)
    return model
