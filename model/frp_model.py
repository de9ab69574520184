from collections import deque
from dataclasses import dataclass, field

ADDRESS_MASK = (1 << 48) - 1
REGION_MASK = (1 << 36) - 1
TARGET_LOW_MASK = (1 << 38) - 1

INDEXES = 512
TAG_ROWS = 256
SLOT_ROWS = 64
SLOTS = 8
BTB_ROWS = 256
WAYS = 4
BANKS = 2

RETIRE_QUEUE_DEPTH = 64
STORE_QUEUE_DEPTH = 2
RESOLVE_QUEUE_DEPTH = 4
SNOOP_TABLE_DEPTH = 4
FILTER_ENTRIES = 4
RECENT_ENTRIES = 4

DELTA_MIN = -32768
DELTA_MAX = 32767

CTRL = 0x000
EPOCH = 0x004
STATUS = 0x008
COUNTER_CLEAR = 0x00C
INFO = 0x010

COUNTERS = {
    "LOOKUPS": 0x100,
    "BTB_HITS": 0x104,
    "REPLAY_HITS": 0x108,
    "REGION_ENTRIES": 0x10C,
    "FP_WRITES": 0x110,
    "FP_REPLAYS": 0x114,
    "DROPPED": 0x118,
    "RESOLVE_DROPS": 0x11C,
    "CONF_INVALS": 0x120,
    "SNOOP_INVALS": 0x124,
    "DRAINS": 0x128,
    "RESOLVES": 0x12C,
    "RETIRE_STALLS": 0x130,
}


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def region_of(address):
    return (address >> 12) & REGION_MASK


def index_of(region):
    return region & (INDEXES - 1)


def signed(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


# word formats

@dataclass(frozen=True)
class TagWord:
    valid: int = 0
    confidence: int = 0
    epoch: int = 0
    region_tag: int = 0

    def pack(self):
        return (self.valid << 33) | (self.confidence << 31) | (self.epoch << 27) | self.region_tag

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 33, 33), bits(word, 32, 31), bits(word, 30, 27), bits(word, 26, 0))


@dataclass(frozen=True)
class Slot:
    offset: int = 0
    type: int = 0
    form: int = 0
    target: int = 0

    def pack(self):
        return (self.offset << 20) | (self.type << 17) | (self.form << 16) | self.target

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 31, 20), bits(word, 19, 17), bits(word, 16, 16), bits(word, 15, 0))

    @property
    def empty(self):
        return self.type == 0


def pack_slot_word(slots):
    word = 0
    for number, slot in enumerate(slots):
        word |= slot.pack() << (32 * number)
    return word


def unpack_slot_word(word):
    return [Slot.unpack(bits(word, 32 * number + 31, 32 * number)) for number in range(SLOTS)]


@dataclass(frozen=True)
class BtbWay:
    valid: int = 0
    type: int = 0
    offset: int = 0
    tag: int = 0
    origin: int = 0
    target: int = 0

    def pack(self):
        return ((self.valid << 63) | (self.type << 60) | (self.offset << 55) | (self.tag << 39)
                | (self.origin << 38) | self.target)

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 63, 63), bits(word, 62, 60), bits(word, 59, 55), bits(word, 54, 39),
                   bits(word, 38, 38), bits(word, 37, 0))


def encode_target(pc, target, type):
    if region_of(target) == region_of(pc):
        return Slot(pc & 0xFFF, type, 0, target & 0xFFF)
    delta = signed((target - pc) & ADDRESS_MASK, 48)
    if DELTA_MIN <= delta <= DELTA_MAX:
        return Slot(pc & 0xFFF, type, 1, delta & 0xFFFF)
    return None


def decode_slot(region, slot):
    pc = (region << 12) | slot.offset
    if slot.form == 0:
        target = (region << 12) | (slot.target & 0xFFF)
    else:
        target = (pc + signed(slot.target, 16)) & ADDRESS_MASK
    return pc, target


def btb_location(address):
    return bits(address, 5, 5), bits(address, 13, 6), bits(address, 29, 14), bits(address, 4, 0)


def fits_btb(pc, target):
    return bits(pc, 47, 38) == bits(target, 47, 38)


# port transactions

@dataclass(frozen=True)
class Retire:
    pc: int
    target: int
    type: int
    mispredict: int = 0
    replayed: int = 0


@dataclass(frozen=True)
class Prediction:
    valid: int = 1
    hit: int = 0
    offset: int = 0
    type: int = 0
    target: int = 0
    replayed: int = 0


# internal state

@dataclass
class BufferEntry:
    pc: int
    target: int
    type: int

    @property
    def region(self):
        return region_of(self.pc)


@dataclass
class StoreOperation:
    kind: str
    region: int
    sequence: int
    slots: list = field(default_factory=list)
    after: int = 0


@dataclass
class ReplayState:
    region: int
    sequence: int
    granted: bool = False
    entries: list = field(default_factory=list)


@dataclass
class DrainState:
    entry: int
    way: int | None


@dataclass
class QueuedRecord:
    record: Retire
    number: int


class FrpModel:
    def __init__(self, replay_entries=24):
        self.replay_entries = replay_entries
        self.ctrl = 0
        self.epoch = 0
        self.slot_macros = [[0] * SLOT_ROWS for _ in range(INDEXES // SLOT_ROWS)]
        self.store_reads = 0
        self.reset_joint()

    # resets

    def reset_core(self):
        self.counter_values = dict.fromkeys(COUNTERS, 0)
        self.sequence = 0

        self.retire_queue = deque()
        self.accepted = 0
        self.consumed = 0
        self.open_region = None
        self.open_slots = []
        self.close_filter = []
        self.epoch_poison_until = 0
        self.capture_operations = []
        self.snoop_table = []

        self.tag_macros = [[0] * TAG_ROWS for _ in range(INDEXES // TAG_ROWS)]
        self.sweep_row = None
        self.init_sweep = True

        self.last_region = None
        self.replay = None
        self.recent = []
        self.buffer = [None] * self.replay_entries
        self.write_pointer = 0
        self.drain_state = None

        self.btb = [[[0] * BTB_ROWS for _ in range(WAYS)] for _ in range(BANKS)]
        self.victim = [0] * BANKS
        self.resolve_queue = deque()

    def reset_axi(self):
        self.ctrl = 0
        self._set_epoch(0)

    def reset_joint(self):
        # the core copy of the epoch follows EPOCH during the core reset, so no epoch sweep starts
        self.ctrl = 0
        self.epoch = 0
        self.reset_core()

    # port readiness

    @property
    def fetch_ready(self):
        return not self.init_sweep

    @property
    def retire_ready(self):
        return len(self.retire_queue) < RETIRE_QUEUE_DEPTH

    @property
    def snoop_ready(self):
        return len(self.snoop_table) < SNOOP_TABLE_DEPTH

    @property
    def capture_enabled(self):
        return bool(self.ctrl & 1)

    @property
    def replay_enabled(self):
        return bool(self.ctrl & 2)

    @property
    def sweeping(self):
        return self.init_sweep or self.sweep_row is not None

    # store words

    def tag_word(self, index):
        return self.tag_macros[index >> 8][index & 0xFF]

    def slot_word(self, index):
        return self.slot_macros[index >> 6][index & 0x3F]

    def _write_tag(self, index, word):
        self.tag_macros[index >> 8][index & 0xFF] = word

    def _write_slots(self, index, word):
        self.slot_macros[index >> 6][index & 0x3F] = word

    def btb_way(self, address, way):
        bank, row, _, _ = btb_location(address)
        return BtbWay.unpack(self.btb[bank][way][row])

    def stored_footprint(self, region):
        index = index_of(region)
        tag = TagWord.unpack(self.tag_word(index))
        if not (tag.valid and tag.region_tag == region >> 9 and tag.epoch == self.epoch):
            return None
        return tag, [slot for slot in unpack_slot_word(self.slot_word(index)) if not slot.empty]

    def _count(self, name):
        self.counter_values[name] = (self.counter_values[name] + 1) & 0xFFFFFFFF

    def _next_sequence(self):
        self.sequence += 1
        return self.sequence

    # fetch port

    def lookup(self, address):
        if not self.fetch_ready:
            return None
        address &= ADDRESS_MASK
        prediction, source = self._predict(address)
        self._count("LOOKUPS")
        if source is not None:
            self._count(source)

        region = region_of(address)
        if region != self.last_region:
            self.last_region = region
            self._count("REGION_ENTRIES")
            self.replay = None
            if self.replay_enabled and not self.sweeping and region not in self.recent:
                self.replay = ReplayState(region, self._next_sequence())
        return prediction

    def _predict(self, address):
        request_offset = address & 0x1F
        bank, row, tag, _ = btb_location(address)
        best = None

        for way in range(WAYS):
            entry = BtbWay.unpack(self.btb[bank][way][row])
            if entry.valid and entry.tag == tag and entry.offset >= request_offset:
                key = (entry.offset, 0, way)
                if best is None or key < best[0]:
                    target = (address & ~TARGET_LOW_MASK) | entry.target
                    best = (key, Prediction(1, 1, entry.offset, entry.type, target, entry.origin))

        for number, entry in enumerate(self.buffer):
            if entry is None or entry.pc >> 5 != address >> 5:
                continue
            offset = entry.pc & 0x1F
            if offset >= request_offset:
                key = (offset, 1, number)
                if best is None or key < best[0]:
                    best = (key, Prediction(1, 1, offset, entry.type, entry.target, 1))

        if best is None:
            return Prediction(), None
        return best[1], ("BTB_HITS", "REPLAY_HITS")[best[0][1]]

    # retire stream

    def retire(self, record):
        if not self.retire_ready:
            return False
        self.accepted += 1
        self.retire_queue.append(QueuedRecord(record, self.accepted))
        self._consume()
        return True

    def _consume(self):
        while self.retire_queue and not self.init_sweep:
            queued = self.retire_queue[0]
            record = queued.record
            if record.type in (0, 7):
                self._pop_record()
                continue

            region = region_of(record.pc)
            capture = self.capture_enabled and not self._poisoned(region, queued.number)
            decrement = capture and record.mispredict and record.replayed
            closes = (capture and self.open_region is not None and region != self.open_region
                      and len(self.open_slots) > 0)
            if len(self.capture_operations) + decrement + closes > STORE_QUEUE_DEPTH:
                return
            self._pop_record()

            if record.mispredict:
                self._queue_resolve(record)
            if decrement:
                self.capture_operations.append(StoreOperation("decrement", region, self._next_sequence()))
            if capture:
                self._build(record, region)

    def _pop_record(self):
        self.retire_queue.popleft()
        self.consumed += 1

    def _poisoned(self, region, number):
        if number <= self.epoch_poison_until:
            return True
        return any(operation.region == region for operation in self.snoop_table)

    def _queue_resolve(self, record):
        if len(self.resolve_queue) >= RESOLVE_QUEUE_DEPTH:
            self._count("RESOLVE_DROPS")
            return
        self.resolve_queue.append(record)
        self._count("RESOLVES")
        self._abort_drain()

    def _build(self, record, region):
        slot = encode_target(record.pc, record.target, record.type)
        if slot is None:
            self._count("DROPPED")

        if region == self.open_region:
            offsets = [existing.offset for existing in self.open_slots]
            if slot is not None and len(self.open_slots) < SLOTS and slot.offset not in offsets:
                self.open_slots.append(slot)
            return

        if self.open_region is not None and self.open_slots:
            self.capture_operations.append(
                StoreOperation("close", self.open_region, self._next_sequence(), list(self.open_slots)))
        self.open_region = region
        self.open_slots = [slot] if slot is not None else []

    # snoop port

    def snoop(self, region):
        if not self.snoop_ready:
            return False
        region &= REGION_MASK
        if self.open_region == region:
            self.open_region = None
            self.open_slots = []
        self.snoop_table.append(StoreOperation("clear", region, self._next_sequence(), after=self.accepted))
        return True

    # control slave

    def write(self, address, data, strobe=0xF):
        lanes = 0
        for lane in range(4):
            if strobe >> lane & 1:
                lanes |= 0xFF << (8 * lane)
        if address == CTRL:
            self.ctrl = ((self.ctrl & ~lanes) | (data & lanes)) & 0x3
        elif address == EPOCH:
            self._set_epoch(((self.epoch & ~lanes) | (data & lanes)) & 0xF)
        elif address == COUNTER_CLEAR and data & lanes & 1:
            self.counter_values = dict.fromkeys(COUNTERS, 0)

    def read(self, address):
        if address == CTRL:
            return self.ctrl
        if address == EPOCH:
            return self.epoch
        if address == STATUS:
            return int(self.init_sweep) | int(self.sweep_row is not None) << 1
        if address == INFO:
            return self.replay_entries & 0xFF
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                return self.counter_values[name]
        return 0

    def write_ctrl(self, value):
        self.write(CTRL, value)

    def write_epoch(self, value):
        self.write(EPOCH, value)

    def counters(self):
        return dict(self.counter_values)

    def _set_epoch(self, value):
        if value == self.epoch:
            return
        self.epoch = value
        self.replay = None
        self.buffer = [None] * self.replay_entries
        self.drain_state = None
        self.open_region = None
        self.open_slots = []
        self.capture_operations = []
        self.close_filter = []
        self.recent = []
        self.epoch_poison_until = self.accepted
        self.sweep_row = 0

    # sweeps

    def sweep_rows(self, count):
        if self.sweep_row is None:
            return
        for _ in range(count):
            for index in (self.sweep_row, self.sweep_row + TAG_ROWS):
                self._write_tag(index, 0)
                self._filter_remove_index(index)
            self.sweep_row += 1
            if self.sweep_row == TAG_ROWS:
                self.sweep_row = None
                return

    def end_sweep(self):
        self.init_sweep = False
        if self.sweep_row is not None:
            self.sweep_rows(TAG_ROWS)
        self._consume()

    # store port

    def _store_requests(self):
        requests = []
        if self.capture_operations:
            requests.append(self.capture_operations[0])
        requests += [snoop for snoop in self.snoop_table if self.consumed >= snoop.after]
        if self.replay is not None and not self.replay.granted:
            requests.append(self.replay)
        return requests

    def grant_store(self, kind):
        if self.sweeping:
            return False
        for request in self._store_requests():
            if self._kind(request) == kind:
                self._grant(request)
                self._consume()
                return True
        return False

    @staticmethod
    def _kind(request):
        if isinstance(request, ReplayState):
            return "replay"
        return "snoop" if request.kind == "clear" else "capture"

    def _grant(self, request):
        if isinstance(request, ReplayState):
            self._replay_read()
        elif request.kind == "clear":
            self._clear(request)
        elif request.kind == "close":
            self.capture_operations.pop(0)
            self._close(request.region, request.slots)
        else:
            self.capture_operations.pop(0)
            self._decrement(request.region)

    def _close(self, region, slots):
        offsets = {slot.offset for slot in slots}
        entry = self._filter_entry(region)
        if entry is not None and (offsets <= entry[1] or len(entry[1]) == SLOTS):
            return

        index = index_of(region)
        self.store_reads += 1
        tag = TagWord.unpack(self.tag_word(index))
        if tag.valid and tag.region_tag == region >> 9 and tag.epoch == self.epoch:
            stored = unpack_slot_word(self.slot_word(index))
            stored_offsets = {slot.offset for slot in stored if not slot.empty}
            added = False
            for slot in slots:
                if slot.offset in stored_offsets:
                    continue
                free = next((number for number, old in enumerate(stored) if old.empty), None)
                if free is None:
                    break
                stored[free] = slot
                stored_offsets.add(slot.offset)
                added = True
            if added:
                self._write_slots(index, pack_slot_word(stored))
                self._count("FP_WRITES")
                self._forget_recent(region)
            self._filter_set(region, stored_offsets)
            return

        self._write_tag(index, TagWord(1, 3, self.epoch, region >> 9).pack())
        self._write_slots(index, pack_slot_word(slots))
        self._count("FP_WRITES")
        self._forget_recent(region)
        self._filter_remove_index(index, keep=region)
        self._filter_set(region, offsets)

    def _decrement(self, region):
        index = index_of(region)
        self.store_reads += 1
        tag = TagWord.unpack(self.tag_word(index))
        if not (tag.valid and tag.region_tag == region >> 9 and tag.epoch == self.epoch):
            return
        confidence = tag.confidence - 1
        valid = int(confidence > 0)
        self._write_tag(index, TagWord(valid, confidence, tag.epoch, tag.region_tag).pack())
        if not valid:
            self._count("CONF_INVALS")
            self._filter_remove_index(index)

    def _clear(self, snoop):
        region = snoop.region
        index = index_of(region)
        self.snoop_table.remove(snoop)
        self._write_tag(index, 0)
        self._filter_remove_index(index)

        if self.replay is not None and self.replay.region == region:
            self.replay = None
        if self.drain_state is not None and self.buffer[self.drain_state.entry].region == region:
            self.drain_state = None
        self.buffer = [None if entry is not None and entry.region == region else entry
                       for entry in self.buffer]
        self.capture_operations = [operation for operation in self.capture_operations
                                   if operation.region != region]
        self._forget_recent(region)
        self._count("SNOOP_INVALS")

    def _replay_read(self):
        region = self.replay.region
        self.replay.granted = True
        self.store_reads += 1
        self.recent.append(region)
        if len(self.recent) > RECENT_ENTRIES:
            self.recent.pop(0)

        footprint = self.stored_footprint(region)
        if footprint is None:
            self.replay = None
            return
        self._count("FP_REPLAYS")
        self.replay.entries = [BufferEntry(*decode_slot(region, slot), slot.type) for slot in footprint[1]]

    def replay_step(self):
        if self.replay is None or not self.replay.granted:
            return False
        for entry in self.replay.entries[:2]:
            self._insert(entry)
        self.replay.entries = self.replay.entries[2:]
        if not self.replay.entries:
            self.replay = None
        return True

    def _insert(self, entry):
        held = self.drain_state.entry if self.drain_state is not None else None
        position = self.write_pointer
        if position == held:
            position = (position + 1) % self.replay_entries
        self.buffer[position] = entry
        self.write_pointer = (position + 1) % self.replay_entries

    # close filter and recent-replay list

    def _filter_entry(self, region):
        return next((entry for entry in self.close_filter if entry[0] == region), None)

    def _filter_set(self, region, offsets):
        entry = self._filter_entry(region)
        if entry is not None:
            entry[1] = set(offsets)
            return
        self.close_filter.append([region, set(offsets)])
        if len(self.close_filter) > FILTER_ENTRIES:
            self.close_filter.pop(0)

    def _filter_remove_index(self, index, keep=None):
        self.close_filter = [entry for entry in self.close_filter
                             if index_of(entry[0]) != index or entry[0] == keep]

    def _forget_recent(self, region):
        if region in self.recent:
            self.recent.remove(region)

    # btb update engine

    def resolve(self):
        if self.init_sweep:
            return False
        ran = bool(self.resolve_queue)
        while self.resolve_queue:
            record = self.resolve_queue.popleft()
            if not fits_btb(record.pc, record.target):
                continue
            bank, row, tag, offset = btb_location(record.pc)
            way = self._choose_way(bank, row, tag, offset)
            if way is None:
                way = self._take_victim(bank)
            self.btb[bank][way][row] = BtbWay(1, record.type, offset, tag, 0,
                                              record.target & TARGET_LOW_MASK).pack()
        self._consume()
        return ran

    def _choose_way(self, bank, row, tag, offset, match_only=False):
        ways = [BtbWay.unpack(self.btb[bank][way][row]) for way in range(WAYS)]
        for way, entry in enumerate(ways):
            if entry.valid and entry.tag == tag and entry.offset == offset:
                return way
        if match_only:
            return None
        return next((way for way, entry in enumerate(ways) if not entry.valid), None)

    def _take_victim(self, bank):
        way = self.victim[bank]
        self.victim[bank] = (way + 1) % WAYS
        return way

    def drain_read(self):
        if self.init_sweep or self.drain_state is not None:
            return False
        self.resolve()
        number = next((number for number, entry in enumerate(self.buffer) if entry is not None), None)
        if number is None:
            return False
        entry = self.buffer[number]
        bank, row, tag, offset = btb_location(entry.pc)
        if not fits_btb(entry.pc, entry.target) or self._choose_way(bank, row, tag, offset, True) is not None:
            way = None
        else:
            way = self._choose_way(bank, row, tag, offset)
            if way is None:
                way = -1
        self.drain_state = DrainState(number, way)
        return True

    def drain_write(self):
        state = self.drain_state
        if state is None:
            return False
        entry = self.buffer[state.entry]
        if state.way is not None:
            bank, row, tag, offset = btb_location(entry.pc)
            way = self._take_victim(bank) if state.way == -1 else state.way
            self.btb[bank][way][row] = BtbWay(1, entry.type, offset, tag, 1,
                                              entry.target & TARGET_LOW_MASK).pack()
        self.buffer[state.entry] = None
        self.drain_state = None
        self._count("DRAINS")
        return True

    def drain(self, count=None):
        drained = 0
        while count is None or drained < count:
            if not self.drain_read():
                break
            self.drain_write()
            drained += 1
        return drained

    def _abort_drain(self):
        self.drain_state = None

    # free-running completion

    def settle(self):
        while True:
            if self.sweeping:
                self.end_sweep()
            self._consume()

            # a free port grants requests in the order they were raised
            requests = self._store_requests()
            if requests:
                self._grant(min(requests, key=lambda request: request.sequence))
                while self.replay_step():
                    pass
                continue

            if self.replay_step():
                continue
            if self.resolve_queue:
                self.resolve()
                continue
            break
