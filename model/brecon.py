# ============================================================================
#  brecon.py    Brecon-EB transaction-level reference model
# ============================================================================

import math
from dataclasses import dataclass, field


# ============================================================================
#  Link words
# ============================================================================

IDLE  = 0x1E5AC396
ABORT = 0x00000000

TYPE_IDLE    = 0
TYPE_HEADER  = 1
TYPE_HIT     = 2
TYPE_TRAILER = 3

TIMESTAMP_MODULUS = 4096
TILES             = 8
LOCK_WORDS        = 4


def header_word(timestamp):
    return (TYPE_HEADER << 30) | (timestamp & 0xFFF)


def hit_word(payload):
    return (TYPE_HIT << 30) | (payload & 0x3FFFFFFF)


def trailer_word(count, timestamp):
    return (TYPE_TRAILER << 30) | ((count & 0xFF) << 12) | (timestamp & 0xFFF)


def word_type(word):
    return (word >> 30) & 3


def word_timestamp(word):
    return word & 0xFFF


def trailer_count(word):
    return (word >> 12) & 0xFF


def word_nibbles(word):
    return [(word >> shift) & 0xF for shift in range(28, -4, -4)]


def rotate_nibbles(word, count):
    bits = 4 * (count % 8)
    return ((word << bits) | (word >> (32 - bits))) & 0xFFFFFFFF


# ============================================================================
#  Link receiver
# ============================================================================

class LinkReceiver:

    def __init__(self):
        self.shift = 0
        self.nibble_count = 0
        self.idle_runs = [0] * 8
        self.locked = False
        self.phase = 0
        self.inside = False
        self.last_violation = False
        self.malformed = 0
        self.lock_losses = 0

    def nibble(self, value):
        self.shift = ((self.shift << 4) | (value & 0xF)) & 0xFFFFFFFF
        phase = self.nibble_count % 8
        self.nibble_count += 1

        # hunt for four IDLE words at one phase
        if not self.locked:
            if self.shift == IDLE:
                self.idle_runs[phase] += 1
            else:
                self.idle_runs[phase] = 0
            if self.idle_runs[phase] == LOCK_WORDS:
                self.locked = True
                self.phase = phase
                self.inside = False
                self.last_violation = False
            return []

        if phase != self.phase:
            return []
        return self.word(self.shift)

    def word(self, word):
        kind = word_type(word)
        was_inside = self.inside
        violation = False
        output = []

        # fragment grammar
        if self.inside:
            if kind == TYPE_HIT:
                output = [word]
            elif kind == TYPE_TRAILER:
                output = [word]
                self.inside = False
            elif kind == TYPE_HEADER:
                violation = True
                output = [ABORT, word]
            else:
                violation = True
                output = [ABORT]
                self.inside = False
        else:
            if kind == TYPE_HEADER:
                output = [word]
                self.inside = True
            elif word != IDLE:
                violation = True

        if not violation:
            self.last_violation = False
            return output

        self.malformed += 1

        # The second violation in a row is not acted on as a word. The receiver
        # closes an open fragment with one ABORT and starts hunting again.
        if self.last_violation:
            output = [ABORT] if was_inside else []
            self.locked = False
            self.inside = False
            self.idle_runs = [0] * 8
            self.lock_losses += 1
            self.last_violation = False
            return output

        self.last_violation = True
        return output


def serialize(entries):
    nibbles = []
    for idle_count, word in entries:
        for _ in range(idle_count):
            nibbles.extend(word_nibbles(IDLE))
        nibbles.extend(word_nibbles(word))
    return nibbles


# ============================================================================
#  Galois field and Reed-Solomon code
# ============================================================================

FIELD_POLYNOMIAL = 0x11D
PARITY_BYTES     = 16
BLOCK_DATA       = 239
SYNC_BYTE        = 0xB8
FILL_BYTE        = 0x00
FRAME_WORDS      = 128


def gf_multiply(a, b, polynomial=FIELD_POLYNOMIAL):
    if polynomial == FIELD_POLYNOMIAL:
        if a == 0 or b == 0:
            return 0
        return EXPONENTS[LOGARITHMS[a] + LOGARITHMS[b]]
    return gf_multiply_bitwise(a, b, polynomial)


def gf_multiply_bitwise(a, b, polynomial):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= polynomial
    return product


def log_tables():
    exponents = [0] * 510
    logarithms = [0] * 256
    value = 1
    for power in range(255):
        exponents[power] = value
        exponents[power + 255] = value
        logarithms[value] = power
        value = gf_multiply_bitwise(value, 2, FIELD_POLYNOMIAL)
    return exponents, logarithms


EXPONENTS, LOGARITHMS = log_tables()


def gf_power(a, exponent, polynomial=FIELD_POLYNOMIAL):
    result = 1
    for _ in range(exponent):
        result = gf_multiply(result, a, polynomial)
    return result


def generator_polynomial(polynomial=FIELD_POLYNOMIAL, parity=PARITY_BYTES):
    coefficients = [1]
    for index in range(parity):
        root = gf_power(2, index, polynomial)
        product = coefficients + [0]
        for position in range(1, len(product)):
            product[position] ^= gf_multiply(coefficients[position - 1], root, polynomial)
        coefficients = product
    return coefficients


GENERATOR = generator_polynomial()


def rs_parity(data, generator=GENERATOR, polynomial=FIELD_POLYNOMIAL):
    registers = [0] * (len(generator) - 1)
    for byte in data:
        feedback = byte ^ registers[0]
        registers = registers[1:] + [0]
        for position in range(len(registers)):
            registers[position] ^= gf_multiply(feedback, generator[position + 1], polynomial)
    return registers


def syndromes(codeword, polynomial=FIELD_POLYNOMIAL, parity=PARITY_BYTES):
    values = []
    for index in range(parity):
        root = gf_power(2, index, polynomial)
        value = 0
        for byte in codeword:
            value = gf_multiply(value, root, polynomial) ^ byte
        values.append(value)
    return values


def frame_words(block):
    frame = [SYNC_BYTE] + list(block) + rs_parity(block)
    return [(frame[2 * index] << 8) | frame[2 * index + 1] for index in range(FRAME_WORDS)]


# ============================================================================
#  Framer
# ============================================================================

FLUSH_CYCLES = 256


class Framer:

    def __init__(self):
        self.block = []
        self.blocks = []

    def byte(self, value):
        self.block.append(value & 0xFF)
        if len(self.block) == BLOCK_DATA:
            self.blocks.append(self.block)
            self.block = []

    def word(self, word):
        for shift in (24, 16, 8, 0):
            self.byte(word >> shift)

    def flush(self):
        if self.block:
            self.block += [FILL_BYTE] * (BLOCK_DATA - len(self.block))
            self.blocks.append(self.block)
            self.block = []


def frame_events(events, byte_cycles=1.0, flush_cycles=FLUSH_CYCLES):
    framer = Framer()
    last_word_time = None
    gaps = []

    for event in events:
        if last_word_time is not None:
            gap = event.start_time - last_word_time
            gaps.append(gap)
            if gap >= flush_cycles:
                framer.flush()
        for word in event.words:
            framer.word(word)
        last_word_time = event.start_time + 4 * byte_cycles * (len(event.words) - 1)

    framer.flush()
    return framer.blocks, gaps


# ============================================================================
#  Event builder
# ============================================================================

FREE = "free"
OPEN = "open"
EMIT = "emit"

EVENT_MARKER = 0b101
TILE_MARKER  = 0b110
MISS_LIMIT   = 4
N_SLOTS      = 24
TIMEOUT_MIN  = 8


def slot_depth(slots):
    return 512 // slots


def storage_location(slot, tile, index, slots):
    return (slot + tile) % 8, slot * slot_depth(slots) + index


def timeout_maximum(slots):
    return 80 * (slots - 4)


def clamp_timeout(value, slots):
    return min(max(value & 0xFFF, TIMEOUT_MIN), timeout_maximum(slots))


def event_header(timed_out, mask, count, timestamp):
    return (EVENT_MARKER << 29) | (int(timed_out) << 28) | (mask << 20) | (count << 12) | timestamp


def tile_word(tile, truncated, absent, hits):
    return (TILE_MARKER << 29) | (tile << 26) | (int(truncated) << 25) | (int(absent) << 24) | hits


@dataclass
class Slot:
    state: str = FREE
    timestamp: int = 0
    mask: int = 0
    fill: list = field(default_factory=lambda: [0] * TILES)
    truncated: list = field(default_factory=lambda: [False] * TILES)
    alloc_time: int = 0
    free_time: int = 0


@dataclass
class Event:
    timestamp: int
    start_time: float
    alloc_time: int
    slot: int
    timed_out: bool
    words: list


@dataclass
class Lane:
    state: str = "idle"
    slot: int = 0
    timestamp: int = 0
    received: int = 0
    backlog: list = field(default_factory=list)


class EventBuilder:

    def __init__(self, slots=N_SLOTS, timeout=None, tile_enable=0xFF, byte_cycles=1.0):
        self.slots = slots
        self.depth = slot_depth(slots)
        self.timeout = timeout_maximum(slots) if timeout is None else clamp_timeout(timeout, slots)
        self.tile_enable = tile_enable
        self.byte_cycles = byte_cycles

        self.table = [Slot() for _ in range(slots)]
        self.banks = [dict() for _ in range(8)]
        self.lanes = [Lane() for _ in range(TILES)]

        self.reference = 0
        self.reference_valid = False
        self.base = None
        self.absent = [False] * TILES
        self.misses = [0] * TILES

        self.now = 0
        self.merge_free = 0
        self.last_free_time = 0
        self.events = []
        self.counters = dict(late=0, dropped=0, malformed=0, events=0, timeouts=0)

    # ------------------------------------------------------------------------
    #  Table queries
    # ------------------------------------------------------------------------

    def expected(self):
        mask = 0
        for tile in range(TILES):
            if (self.tile_enable >> tile) & 1 and not self.absent[tile]:
                mask |= 1 << tile
        return mask

    def complete(self, slot):
        expected = self.expected()
        return (slot.mask & expected) == expected

    def order_key(self, timestamp):
        origin = self.reference if self.reference_valid else self.base
        return (timestamp - origin) % TIMESTAMP_MODULUS

    def oldest_open(self):
        candidates = [index for index, slot in enumerate(self.table) if slot.state == OPEN]
        if not candidates:
            return None
        return min(candidates, key=lambda index: self.order_key(self.table[index].timestamp))

    def is_late(self, timestamp):
        if not self.reference_valid:
            return False
        return (self.reference - timestamp) % TIMESTAMP_MODULUS <= 2047

    def release(self, time):
        for slot in self.table:
            if slot.state == EMIT and slot.free_time <= time:
                slot.state = FREE

    def expire_reference(self, time):
        if not self.reference_valid:
            return
        if any(slot.state == OPEN for slot in self.table):
            return
        if time - self.last_free_time >= self.timeout:
            self.reference_valid = False

    # ------------------------------------------------------------------------
    #  Time
    # ------------------------------------------------------------------------

    def next_emission(self):
        index = self.oldest_open()
        if index is None:
            return None
        slot = self.table[index]
        if self.complete(slot):
            ready = self.now
        else:
            ready = slot.alloc_time + self.timeout
        return max(ready, self.merge_free, self.now)

    def next_retry(self):
        if not any(lane.backlog for lane in self.lanes):
            return None
        pending = [slot.free_time for slot in self.table if slot.state == EMIT]
        if not pending:
            return None
        return max(min(pending), self.now)

    def advance(self, time):
        while True:
            emission = self.next_emission()
            retry = self.next_retry()
            if retry is not None and (emission is None or retry <= emission) and retry <= time:
                self.now = retry
                self.release(retry)
                self.drain_backlogs(retry)
                continue
            if emission is not None and emission <= time:
                self.now = emission
                self.emit(self.oldest_open(), emission)
                continue
            break
        self.now = max(self.now, time)

    def push(self, time, tile, word):
        self.advance(time)
        lane = self.lanes[tile]
        if lane.backlog:
            lane.backlog.append(word)
            return
        if not self.lane_word(time, tile, word):
            lane.backlog.append(word)

    def drain_backlogs(self, time):
        for tile, lane in enumerate(self.lanes):
            while lane.backlog:
                if not self.lane_word(time, tile, lane.backlog[0]):
                    break
                lane.backlog.pop(0)

    def finish(self):
        horizon = self.now
        while True:
            emission = self.next_emission()
            retry = self.next_retry()
            candidates = [value for value in (emission, retry) if value is not None]
            if not candidates:
                break
            horizon = max(horizon, min(candidates))
            self.advance(horizon)
        return self.events

    # ------------------------------------------------------------------------
    #  Lane
    # ------------------------------------------------------------------------

    def slot_matches(self, lane):
        slot = self.table[lane.slot]
        return slot.state == OPEN and slot.timestamp == lane.timestamp

    def close_truncated(self, lane, tile):
        if lane.state == "fill" and self.slot_matches(lane):
            self.table[lane.slot].truncated[tile] = True
        lane.state = "idle"

    def lane_word(self, time, tile, word):
        lane = self.lanes[tile]
        kind = word_type(word)

        if kind == TYPE_IDLE:
            self.close_truncated(lane, tile)
            return True

        if kind == TYPE_HEADER:
            return self.lane_header(time, tile, word)

        if kind == TYPE_HIT:
            self.lane_hit(tile, word)
            return True

        self.lane_trailer(time, tile, word)
        return True

    def lane_header(self, time, tile, word):
        lane = self.lanes[tile]
        timestamp = word_timestamp(word)

        # A header inside a fragment closes the old one first.
        self.close_truncated(lane, tile)

        # Any header shows that the tile is sending, late or not.
        self.absent[tile] = False
        self.misses[tile] = 0

        # late check
        self.release(time)
        self.expire_reference(time)
        if self.is_late(timestamp):
            self.counters["late"] += 1
            lane.state = "late"
            return True

        # lookup, then allocation
        match = None
        for index, slot in enumerate(self.table):
            if slot.state == OPEN and slot.timestamp == timestamp:
                match = index
        if match is None:
            free = [index for index, slot in enumerate(self.table) if slot.state == FREE]
            if not free:
                return False
            match = free[0]
            if not self.reference_valid and self.base is None:
                self.base = (timestamp - 2048) % TIMESTAMP_MODULUS
            self.table[match] = Slot(state=OPEN, timestamp=timestamp, alloc_time=time)

        # A fragment restarted with the same timestamp keeps its own hits only.
        self.table[match].fill[tile] = 0
        lane.state = "fill"
        lane.slot = match
        lane.timestamp = timestamp
        lane.received = 0
        return True

    def lane_hit(self, tile, word):
        lane = self.lanes[tile]

        if lane.state == "late":
            return
        if lane.state != "fill":
            self.counters["dropped"] += 1
            return

        lane.received += 1
        if not self.slot_matches(lane):
            self.counters["dropped"] += 1
            lane.state = "cut"
            return

        slot = self.table[lane.slot]
        index = slot.fill[tile]
        if index >= self.depth:
            self.counters["dropped"] += 1
            slot.truncated[tile] = True
            return

        bank, address = storage_location(lane.slot, tile, index, self.slots)
        self.banks[bank][address] = word
        slot.fill[tile] = index + 1

    def lane_trailer(self, time, tile, word):
        lane = self.lanes[tile]
        state = lane.state
        lane.state = "idle"

        if state != "fill" or not self.slot_matches(lane):
            return

        slot = self.table[lane.slot]
        clean = word_timestamp(word) == lane.timestamp and trailer_count(word) == (lane.received & 0xFF)
        if clean:
            slot.mask |= 1 << tile
        else:
            slot.truncated[tile] = True
            self.counters["malformed"] += 1

    # ------------------------------------------------------------------------
    #  Merge
    # ------------------------------------------------------------------------

    def emit(self, index, time):
        slot = self.table[index]
        expected = self.expected()
        timed_out = not self.complete(slot)

        # event words
        body = []
        for tile in range(TILES):
            if not (self.tile_enable >> tile) & 1:
                continue
            hits = slot.fill[tile]
            has_trailer = (slot.mask >> tile) & 1
            truncated = slot.truncated[tile] or (not has_trailer and hits > 0)
            absent = not (expected >> tile) & 1
            body.append(tile_word(tile, truncated, absent, hits))
            for hit in range(hits):
                bank, address = storage_location(index, tile, hit, self.slots)
                body.append(self.banks[bank][address])
        words = [event_header(timed_out, slot.mask, len(body) + 1, slot.timestamp)] + body

        # tile misses
        for tile in range(TILES):
            if not (self.tile_enable >> tile) & 1:
                continue
            if (slot.mask >> tile) & 1:
                self.misses[tile] = 0
            else:
                self.misses[tile] += 1
                if self.misses[tile] >= MISS_LIMIT:
                    self.absent[tile] = True

        # The slot stays in EMIT while the framer takes the words at its byte
        # rate, which is what holds the table busy for the expiry of R.
        self.reference = slot.timestamp
        self.reference_valid = True
        self.base = None
        slot.state = EMIT
        self.merge_free = time + math.ceil(4 * self.byte_cycles * len(words))
        slot.free_time = self.merge_free
        self.last_free_time = max(self.last_free_time, slot.free_time)

        self.counters["events"] += 1
        self.counters["timeouts"] += int(timed_out)
        self.events.append(Event(slot.timestamp, time, slot.alloc_time, index, timed_out, words))


# ============================================================================
#  Link streams to frames
# ============================================================================

CORE_CYCLES_PER_BUNCH = 3


@dataclass
class Result:
    events: list
    blocks: list
    frames: list
    gaps: list
    counters: dict
    arrivals: list


# A word reaches its lane one bunch cycle after its last nibble. The clock
# crossing adds the same delay on every link, so it is left out.
def lane_arrivals(streams):
    arrivals = []
    receivers = {}
    for link, entries in sorted(streams.items()):
        receiver = LinkReceiver()
        receivers[link] = receiver
        for position, value in enumerate(serialize(entries)):
            for word in receiver.nibble(value):
                arrivals.append((CORE_CYCLES_PER_BUNCH * (position + 1), link, word))
    arrivals.sort(key=lambda arrival: (arrival[0], arrival[1]))
    return arrivals, receivers


def run(streams, slots=N_SLOTS, timeout=None, tile_enable=0xFF, byte_cycles=1.0, flush_cycles=FLUSH_CYCLES):
    arrivals, receivers = lane_arrivals(streams)
    result = build(arrivals, slots, timeout, tile_enable, byte_cycles, flush_cycles)
    result.frames = [frame_words(block) for block in result.blocks]
    result.counters["malformed"] += sum(receiver.malformed for receiver in receivers.values())
    result.counters["lock_losses"] = sum(receiver.lock_losses for receiver in receivers.values())
    return result


def build(arrivals, slots=N_SLOTS, timeout=None, tile_enable=0xFF, byte_cycles=1.0, flush_cycles=FLUSH_CYCLES):
    builder = EventBuilder(slots, timeout, tile_enable, byte_cycles)
    for time, link, word in arrivals:
        builder.push(time, link, word)
    events = builder.finish()

    blocks, gaps = frame_events(events, byte_cycles, flush_cycles)

    counters = dict(builder.counters)
    counters["frames"] = len(blocks)
    counters["lock_losses"] = 0
    return Result(events, blocks, [], gaps, counters, arrivals)
