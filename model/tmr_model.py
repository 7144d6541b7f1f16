"""Reference model of tmr_store, written from its interface specification."""

from collections import deque, namedtuple

import numpy as np

# Sizes
CONNECTIONS = 32768
PARTITIONS = 8
MACROS = 16
SLOTS = 4
ROWS = 64
LANES = MACROS * SLOTS
CLASSES = 8

# Time
TIME_MODULUS = 2048
ALIAS_TICKS = 1024
LATENESS_LIMIT = 31
ACCUMULATOR_BITS = 22
SWEEP_CYCLES = ROWS

# Queues
FIFO_DEPTH = 8
WARNING_ROOM = FIFO_DEPTH // 2
OUTPUT_DEPTH = 8

# Credits cover the five-edge loop of SEND_TO_BUFFER and CREDIT_RETURN with two to spare
DEFAULT_CREDITS = 7

# Pipeline distances in core_clk edges
REARM_TO_MERGE = 3
READ_TO_MERGE = 4
CLASS_TIME_DELAY = 2
SEND_TO_BUFFER = 2
CREDIT_RETURN = 3
HOLD_TO_ACCEPT = 2
RECORD_HOLD_CYCLES = 2
# the place in a run of held rearms at which a waiting rearm asks for a gap
RUN_GAP = 4
CANDIDATE_STAGE = READ_TO_MERGE - 1
WINDOW_DELAY = CLASS_TIME_DELAY

# Revisions
REVISIONS = ("base", "warn")
WINDOW_MASK = 0x3FF
FLOOR_DIVISOR = 512
SPARE_BIT = 1 << 14

# Opcodes
ARM = 0
DISARM = 1

# Registers
ID_VALUE = 0x544D5200
WARN_REVISION_ID = 1
ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_DROPPED = 0x008
ADDRESS_RATE = 0x040
ADDRESS_TIME = 0x060
ADDRESS_WINDOW = 0x080
ADDRESS_END = 0x0A0

Entry = namedtuple("Entry", "armed spare rate_class deadline")
RearmWord = namedtuple("RearmWord", "opcode timeout rate_class connection")
ExpiryWord = namedtuple("ExpiryWord", "warning lateness rate_class connection")
Location = namedtuple("Location", "partition macro slot row")


# Entry

def encode_entry(armed, rate_class, deadline, spare=0):
    return (armed << 15) | (spare << 14) | (rate_class << 11) | deadline


def decode_entry(entry):
    return Entry((entry >> 15) & 1, (entry >> 14) & 1, (entry >> 11) & 7, entry & 0x7FF)


# Rearm word

def encode_rearm(opcode, timeout, rate_class, connection):
    return (opcode << 30) | (timeout << 18) | (rate_class << 15) | connection


def decode_rearm(word):
    return RearmWord((word >> 30) & 3, (word >> 18) & 0x3FF, (word >> 15) & 7, word & 0x7FFF)


# Expiry word

def encode_expiry(lateness, rate_class, connection, warning=0):
    return (warning << 23) | (min(lateness, LATENESS_LIMIT) << 18) | (rate_class << 15) | connection


def decode_expiry(word):
    return ExpiryWord((word >> 23) & 1, (word >> 18) & 0x1F, (word >> 15) & 7, word & 0x7FFF)


# Placement of a connection

def locate(connection):
    partition = connection & 7
    macro = (connection >> 9) & 15
    slot = (connection >> 13) & 3
    row = ((connection >> 3) & 63) ^ ((connection >> 9) & 63)
    return Location(partition, macro, slot, row)


def connection_at(partition, macro, slot, row):
    upper = (slot << 4) | macro
    return (upper << 9) | ((row ^ upper) << 3) | partition


def lane_of(macro, slot):
    return SLOTS * macro + slot


# Wrap-around time

def lateness(class_time, deadline):
    return (class_time - deadline) % TIME_MODULUS


def is_expired(class_time, deadline):
    return lateness(class_time, deadline) < ALIAS_TICKS


def deadline_for(class_time, timeout):
    return (class_time + timeout) % TIME_MODULUS


def remaining(class_time, deadline):
    return (deadline - class_time) % TIME_MODULUS


# Warning window

def window_in_force(window, rate, floor=True):
    if window == 0:
        return 0
    if not floor:
        return window
    return max(window, -(-rate // FLOOR_DIVISOR))


# Class clock

class ClassClock:
    def __init__(self):
        self.rate = 0
        self.accumulator = 0
        self.time = 0

    def step(self):
        total = self.accumulator + self.rate
        self.accumulator = total & ((1 << ACCUMULATOR_BITS) - 1)
        carry = total >> ACCUMULATOR_BITS
        if carry:
            self.time = (self.time + 1) % TIME_MODULUS
        return bool(carry)


# Partition

# For a warning, ticks is the remaining time rather than the lateness
Candidate = namedtuple("Candidate", "read_edge row lane ticks rate_class warning", defaults=(0,))
Request = namedtuple("Request", "merge_edge row lane entry")


class Partition:
    """One partition's sweep, extraction, write-port merge and expiry FIFO.

    Every edge reads one row of all 16 macros, takes at most one expired entry
    from it, and four edges later either pushes and clears that entry or drops
    it. Each macro has one write port a cycle, shared by clears and rearms.

    A row without an expired entry may offer a warning instead. It is picked at
    the candidate register, three edges after the read, only while the FIFO, the
    credits in use and the one candidate merging at that edge number fewer than
    four. The credits count because the words in the top's credit buffer are
    also ahead of the partition's next expiry.

    merge() returns the accept edges at which the partition holds rearm_ready
    low: one edge when the fourth rearm of a run of held rearms waits, and two
    edges one sweep after an expiry's clear lost its port at two reads of its
    row in a row.
    """

    def __init__(self, index, credits, row_fairness=True):
        self.index = index
        self.memory = np.zeros((ROWS, LANES), dtype=np.int64)
        self.row_fairness = row_fairness
        self.fifo = deque()
        self.credits = credits
        self.credit_limit = credits
        self.credit_returns = deque()
        self.in_flight = deque()
        self.offers = deque()
        self.requests = deque()
        self.held = {}
        self.held_place = 0
        self.history = deque()
        self.waiting = set()
        self.served = set()
        self.lost_rows = set()
        self.record_edge = None
        self.round = 0
        self.events = []

    # Row read and candidate pick
    def read(self, edge, class_time, windows):
        if self.served and self.waiting <= self.served:
            self._end_round()
        self._pick_warning(edge)

        row = edge % ROWS
        entries = self.memory[row]
        late = (class_time[(entries >> 11) & 7] - (entries & 0x7FF)) & 0x7FF
        armed = ((entries >> 15) & 1).astype(bool)
        expired = armed & (late < ALIAS_TICKS)
        if not expired.any():
            self.waiting.discard(row)
            self.lost_rows.discard(row)
            if windows.any():
                self._offer_warning(edge, row, entries, armed, late, windows[(entries >> 11) & 7])
            return
        if len(self.fifo) + len(self.in_flight) + len(self.offers) >= FIFO_DEPTH:
            if self.row_fairness:
                self.waiting.add(row)
            return
        if not self._eligible(row):
            return

        # Greatest lateness, then lowest lane
        lane = int(np.argmax(np.where(expired, late, -1)))
        rate_class = int(entries[lane] >> 11) & 7
        candidate = Candidate(edge, row, lane, int(late[lane]), rate_class)
        self.in_flight.append(candidate)
        self.events.append(("taken", edge, candidate, self.round))
        self._serve(row)

    # Row rotation
    def _eligible(self, row):
        if not self.row_fairness or row not in self.served:
            return True
        return not (self.waiting - self.served - {row})

    def _serve(self, row):
        if not self.row_fairness:
            return
        self.served.add(row)
        self.waiting.discard(row)
        if self.waiting <= self.served:
            self._end_round()

    def _end_round(self):
        self.served.clear()
        self.round += 1

    def _unserve(self, row):
        if not self.row_fairness:
            return
        self.served.discard(row)
        self.waiting.add(row)

    # Least remaining time, then lowest lane
    def _offer_warning(self, edge, row, entries, armed, late, windows):
        left = (TIME_MODULUS - late) % TIME_MODULUS
        unwarned = armed & ((entries & SPARE_BIT) == 0)
        warning = unwarned & (left >= 1) & (left <= windows)
        if not warning.any():
            return
        lane = int(np.argmin(np.where(warning, left, TIME_MODULUS)))
        rate_class = int(entries[lane] >> 11) & 7
        self.offers.append(Candidate(edge, row, lane, int(left[lane]), rate_class, 1))

    # Warning pick at the candidate register
    def _pick_warning(self, edge):
        while self.offers and self.offers[0].read_edge + CANDIDATE_STAGE <= edge:
            offer = self.offers.popleft()
            if not self._eligible(offer.row):
                self.events.append(("passed", edge, offer))
                continue
            occupancy = self.queued(edge)
            if occupancy >= WARNING_ROOM:
                self.events.append(("skipped", edge, offer, occupancy))
                continue
            position = sum(candidate.read_edge < offer.read_edge for candidate in self.in_flight)
            self.in_flight.insert(position, offer)
            self.events.append(("picked", edge, offer, occupancy, self.round))
            self._serve(offer.row)

    # Words of this partition ahead of a candidate registered at this edge
    def queued(self, edge):
        merging = sum(candidate.read_edge + READ_TO_MERGE == edge for candidate in self.in_flight)
        return len(self.fifo) + self.credit_limit - self.credits + merging

    # Expiry stream to the top
    def send(self, edge):
        while self.credit_returns and self.credit_returns[0] <= edge:
            self.credit_returns.popleft()
            self.credits += 1
        if self.credits and self.fifo:
            self.credits -= 1
            return self.fifo.popleft()
        return None

    # Write-port merge
    def merge(self, edge):
        while self.history and self.history[0][0] < edge - READ_TO_MERGE:
            self.history.popleft()

        port = {}
        writes = []
        for macro, request in self.held.items():
            port[macro] = request.row
            writes.append(request)
        rearm_owned = set(self.held)
        self.held = {}

        new = None
        if self.requests and self.requests[0].merge_edge == edge:
            new = self.requests.popleft()

        candidate = None
        if self.in_flight and self.in_flight[0].read_edge + READ_TO_MERGE == edge:
            candidate = self.in_flight.popleft()

        repeated_loss = False
        clear = None
        if candidate is not None:
            macro = candidate.lane // SLOTS
            clear_loss = False
            if self._rewritten(candidate, writes, new):
                self.events.append(("dropped", edge, candidate))
            elif port.get(macro, candidate.row) != candidate.row:
                self.events.append(("lost", edge, candidate))
                if not candidate.warning:
                    clear_loss = True
                    repeated_loss = candidate.row in self.lost_rows
                    self._unserve(candidate.row)
            else:
                port[macro] = candidate.row
                clear = candidate

            # Rows whose last expiry lost its port
            if clear_loss:
                self.lost_rows.add(candidate.row)
            else:
                self.lost_rows.discard(candidate.row)

        # Two rearms never share a write, even for one row
        holds = []
        if new is not None:
            macro = new.lane // SLOTS
            behind_held = macro in rearm_owned
            if not behind_held and port.get(macro, new.row) == new.row:
                port[macro] = new.row
                writes.append(new)
            else:
                self.events.append(("held", edge, new))

                # A clear that holds back a rearm starts a run of held rearms in
                # its macro. When the fourth rearm of the run waits, we ask for a
                # gap, which reaches the merge five edges later and ends the run.
                place = self.held_place + 1 if behind_held else 1
                if place == RUN_GAP:
                    holds.append(edge + HOLD_TO_ACCEPT)
                    self.events.append(("gap", edge, new))
                self.held[macro] = new
                self.held_place = place

        # Memory writes at the falling edge, after this edge's read
        if clear is not None:
            assert len(self.fifo) < FIFO_DEPTH
            if clear.warning:
                self.memory[clear.row, clear.lane] |= SPARE_BIT
            else:
                self.memory[clear.row, clear.lane] &= 0x7FFF
            macro, slot = divmod(clear.lane, SLOTS)
            connection = connection_at(self.index, macro, slot, clear.row)
            self.fifo.append(encode_expiry(clear.ticks, clear.rate_class, connection, clear.warning))
        for request in writes:
            self.memory[request.row, request.lane] = request.entry
            self.history.append((edge, request.row, request.lane))

        # Lost-clear record, one a sweep
        # The hold covers the accept edges that merge with the clear of the row
        # before and with the recorded row's own clear.
        if repeated_loss and (self.record_edge is None or edge - self.record_edge > SWEEP_CYCLES):
            self.record_edge = edge
            self.events.append(("recorded", edge, candidate))
            first = edge + SWEEP_CYCLES - REARM_TO_MERGE - (RECORD_HOLD_CYCLES - 1)
            holds.extend(range(first, first + RECORD_HOLD_CYCLES))
        return holds

    def _rewritten(self, candidate, writes, new):
        key = (candidate.row, candidate.lane)
        for written_edge, row, lane in self.history:
            if written_edge >= candidate.read_edge and (row, lane) == key:
                return True
        for request in writes:
            if (request.row, request.lane) == key:
                return True
        return new is not None and (new.row, new.lane) == key


# Block

StepResult = namedtuple("StepResult", "accepted delivered")


class Store:
    """tmr_store from the ports: class clocks, rearm front end, eight partitions,
    expiry merge and registers.

    The model starts with the clearing pass done. Call step() once per rising
    edge of core_clk. APB accesses are whole transfers applied before the next
    edge, so a RATE write is used by the accumulator at that edge. The revision
    is "base" or "warn". window_floor=False drops the floor from the window in
    force, which only a study of the floor wants.
    """

    def __init__(self, credits=DEFAULT_CREDITS, row_fairness=True, revision="base",
                 window_floor=True):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.window_floor = window_floor
        self.windows = [0] * CLASSES
        self.cycle = 0
        self.clocks = [ClassClock() for _ in range(CLASSES)]
        self.partitions = [Partition(index, credits, row_fairness) for index in range(PARTITIONS)]
        self.dropped = 0
        self.ready_low = set()
        self.buffers = [deque() for _ in range(PARTITIONS)]
        self.output = deque()
        self.next_partition = 0
        self.times = deque([self.class_times()] * (CLASS_TIME_DELAY + 1),
                           maxlen=CLASS_TIME_DELAY + 1)
        self.in_force = deque([self.windows_in_force()] * (WINDOW_DELAY + 1),
                              maxlen=WINDOW_DELAY + 1)

    def class_times(self):
        return np.array([clock.time for clock in self.clocks], dtype=np.int64)

    def windows_in_force(self):
        return np.array([window_in_force(window, clock.rate, self.window_floor)
                         for window, clock in zip(self.windows, self.clocks)], dtype=np.int64)

    # Backdoor access to entries
    def load(self, connection, entry):
        where = locate(connection)
        self.partitions[where.partition].memory[where.row, lane_of(where.macro, where.slot)] = entry

    def entry(self, connection):
        where = locate(connection)
        return int(self.partitions[where.partition].memory[where.row, lane_of(where.macro, where.slot)])

    def set_time(self, rate_class, time):
        self.clocks[rate_class].time = time
        self.times = deque([self.class_times()] * (CLASS_TIME_DELAY + 1),
                           maxlen=CLASS_TIME_DELAY + 1)

    @property
    def rearm_ready(self):
        return self.cycle not in self.ready_low

    @property
    def expiry_valid(self):
        return bool(self.output)

    # One rising edge of core_clk
    def step(self, rearm_word=None, expiry_ready=True):
        edge = self.cycle
        accepted = rearm_word is not None and self.rearm_ready
        self.ready_low.discard(edge)

        for clock in self.clocks:
            clock.step()
        self.times.append(self.class_times())
        self.in_force.append(self.windows_in_force())

        if accepted:
            self._accept(edge, rearm_word)

        for partition in self.partitions:
            partition.read(edge, self.times[0], self.in_force[0])
            word = partition.send(edge)
            if word is not None:
                self.buffers[partition.index].append((edge + SEND_TO_BUFFER, word))
            self.ready_low.update(partition.merge(edge))

        delivered = None
        if self.output and expiry_ready:
            delivered = self.output.popleft()
        if len(self.output) < OUTPUT_DEPTH:
            self._round_robin(edge)

        self.cycle += 1
        return StepResult(accepted, delivered)

    def _accept(self, edge, word):
        fields = decode_rearm(word)
        if fields.opcode > DISARM:
            self.dropped = (self.dropped + 1) & 0xFFFFFFFF
            return
        if fields.opcode == ARM:
            deadline = deadline_for(self.clocks[fields.rate_class].time, fields.timeout)
            value = encode_entry(1, fields.rate_class, deadline)
        else:
            value = 0
        where = locate(fields.connection)
        request = Request(edge + REARM_TO_MERGE, where.row, lane_of(where.macro, where.slot), value)
        self.partitions[where.partition].requests.append(request)

    def _round_robin(self, edge):
        for offset in range(PARTITIONS):
            index = (self.next_partition + offset) % PARTITIONS
            buffer = self.buffers[index]
            if buffer and buffer[0][0] <= edge:
                self.output.append(buffer.popleft()[1])
                self.partitions[index].credit_returns.append(edge + CREDIT_RETURN)
                self.next_partition = (index + 1) % PARTITIONS
                return

    # Registers
    @staticmethod
    def _in_map(address):
        return address <= ADDRESS_DROPPED or ADDRESS_RATE <= address < ADDRESS_END

    def apb_read(self, address):
        address &= 0xFFC
        if not self._in_map(address):
            return 0, True
        if address == ADDRESS_ID:
            return ID_VALUE | (WARN_REVISION_ID if self.revision == "warn" else 0), False
        if address == ADDRESS_STATUS:
            return 1, False
        if address == ADDRESS_DROPPED:
            return self.dropped, False
        if ADDRESS_RATE <= address < ADDRESS_TIME:
            return self.clocks[(address - ADDRESS_RATE) >> 2].rate, False
        if ADDRESS_TIME <= address < ADDRESS_WINDOW:
            return self.clocks[(address - ADDRESS_TIME) >> 2].time, False
        if self.revision == "warn":
            return self.windows[(address - ADDRESS_WINDOW) >> 2], False
        return 0, False

    def apb_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if ADDRESS_RATE <= address < ADDRESS_TIME:
            clock = self.clocks[(address - ADDRESS_RATE) >> 2]
            mask = (0xFF if strobe & 1 else 0) | (0xFF00 if strobe & 2 else 0)
            clock.rate = (clock.rate & ~mask) | (data & mask)
        if ADDRESS_WINDOW <= address < ADDRESS_END and self.revision == "warn":
            index = (address - ADDRESS_WINDOW) >> 2
            mask = ((0xFF if strobe & 1 else 0) | (0xFF00 if strobe & 2 else 0)) & WINDOW_MASK
            self.windows[index] = (self.windows[index] & ~mask) | (data & mask)
        return not self._in_map(address)
