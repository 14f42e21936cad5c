import collections
from dataclasses import dataclass, field

from . import decoder
from .fields import (BLOCK_BYTES, TARGET_MASK, BtbEntry, ReturnPosition, ShadowEntry, btb_group,
                     btb_set, btb_tag, expand_target, return_index, return_tag, same_region,
                     shadow_macro, shadow_row, shadow_tag)

WAYS = 4
SETS = 1024
ENTRIES = WAYS * SETS
GROUPS = 4
SHADOW_ROWS = 128
RETURN_POSITIONS = 16
SKID_DEPTH = 2
PREFILL_DEPTH = 4
RECENT_WRITE_CYCLES = 4      # the cycle of the offer and the three before
RETURN_TYPE = 3

# ENABLE BITS
ENABLE_LOOKUP = 1
ENABLE_SHADOW = 2
ENABLE_PREFILL = 4
ENABLE_DECODE = 8
ENABLE_ALL = 0xF


@dataclass(frozen=True)
class Update:
    pc: int
    type: int = 0
    target: int = 0
    invalidate: bool = False
    way: int | None = None


@dataclass(frozen=True)
class Slot:
    source: str          # "btb" or "shadow"
    way: int
    offset: int
    type: int
    target: int


@dataclass
class Answer:
    address: int
    conflict: bool = False
    slots: list = field(default_factory=list)

    @property
    def hit(self):
        return (1 << len(self.slots)) - 1

    @property
    def btb_hit(self):
        return any(slot.source == "btb" for slot in self.slots)

    @property
    def shadow_hit(self):
        return any(slot.source == "shadow" for slot in self.slots)

    def pins(self):
        """The predN_* fields of this answer as packed integers."""
        pins = {"conflict": int(self.conflict), "hit": self.hit, "source": 0, "way": 0,
                "offset": 0, "type": 0, "target": 0}
        for index, slot in enumerate(self.slots):
            pins["source"] |= int(slot.source == "shadow") << index
            pins["way"] |= slot.way << (2 * index)
            pins["offset"] |= slot.offset << (5 * index)
            pins["type"] |= slot.type << (3 * index)
            pins["target"] |= slot.target << (57 * index)
        return pins


@dataclass(frozen=True)
class Prefill:
    set: int
    tag: int
    offset: int
    type: int
    target: int

    @property
    def key(self):
        return (self.set, self.tag, self.offset)


@dataclass(frozen=True)
class Write:
    set: int
    ways: tuple
    entry: BtbEntry
    key: tuple
    source: str          # "update", "prefill" or "duplicate"


@dataclass
class CycleResult:
    answers: list
    update_taken: bool
    write: Write | None
    prefills_queued: int = 0
    prefills_dropped: int = 0


class BtbModel:
    def __init__(self):
        self.ways = [[BtbEntry() for _ in range(WAYS)] for _ in range(SETS)]
        self.shadow = [[ShadowEntry() for _ in range(SHADOW_ROWS)] for _ in range(2)]
        self.returns = [ReturnPosition() for _ in range(RETURN_POSITIONS)]
        self.round_robin = [0] * GROUPS
        self.enable = ENABLE_ALL
        self.skid = collections.deque()
        self.prefills = []
        self.duplicate = None
        self.recent_writes = collections.deque(maxlen=RECENT_WRITE_CYCLES - 1)
        self.counters = collections.Counter()

    # LOOKUP
    def answer(self, address, shadow_read=True):
        """Answer of a lookup from the present content; returns (answer, duplicate ways of its set)."""
        start = address % BLOCK_BYTES
        btb = {}
        duplicates = []
        if self.enable & ENABLE_LOOKUP:
            set_index = btb_set(address)
            tag = btb_tag(address)
            for way, entry in enumerate(self.ways[set_index]):
                if not (entry.valid and entry.tag == tag and entry.offset >= start):
                    continue
                if entry.offset in btb:
                    duplicates.append(way)
                    continue
                btb[entry.offset] = Slot("btb", way, entry.offset, entry.type,
                                         expand_target(address, entry.target))

        shadow = {}
        if self.enable & ENABLE_SHADOW and shadow_read:
            entry = self.shadow[shadow_macro(address)][shadow_row(address)]
            if entry.valid and entry.tag == shadow_tag(address) and entry.offset >= start:
                shadow[entry.offset] = Slot("shadow", 0, entry.offset, entry.type,
                                            expand_target(address, entry.target))
            position = self.returns[return_index(address)]
            if position.valid and position.tag == return_tag(address) and position.offset >= start:
                shadow.setdefault(position.offset, Slot("shadow", 0, position.offset, RETURN_TYPE, 0))

        # BTB wins equal offsets.
        merged = {**shadow, **btb}
        slots = [merged[offset] for offset in sorted(merged)][:2]
        return Answer(address, False, slots), duplicates

    # WAY CHOICE
    def allocate(self, set_index):
        for way, entry in enumerate(self.ways[set_index]):
            if not entry.valid:
                return way
        group = set_index % GROUPS
        way = self.round_robin[group]
        self.round_robin[group] = (way + 1) % WAYS
        return way

    # WRITES
    def _write(self, set_index, ways, entry, key, source):
        for way in ways:
            self.ways[set_index][way] = entry
        return Write(set_index, tuple(ways), entry, key, source)

    def perform_update(self, update):
        set_index = btb_set(update.pc)
        key = (set_index, btb_tag(update.pc), update.pc % BLOCK_BYTES)
        remove = update.invalidate or not same_region(update.pc, update.target)
        if remove:
            if update.way is None:
                return None
            return self._write(set_index, [update.way], BtbEntry(), key, "update")
        way = update.way if update.way is not None else self.allocate(set_index)
        entry = BtbEntry(True, key[1], key[2], update.type, update.target & TARGET_MASK)
        return self._write(set_index, [way], entry, key, "update")

    def perform_prefill(self, prefill):
        way = self.allocate(prefill.set)
        entry = BtbEntry(True, prefill.tag, prefill.offset, prefill.type, prefill.target)
        return self._write(prefill.set, [way], entry, prefill.key, "prefill")

    def perform_duplicate(self):
        set_index, ways = self.duplicate
        old = self.ways[set_index][ways[0]]
        self.duplicate = (set_index, ways[1:]) if len(ways) > 1 else None
        return self._write(set_index, ways[:1], BtbEntry(), (set_index, old.tag, old.offset), "duplicate")

    # DECODER
    def decode_line(self, address, entry, exit_offset, data):
        """Decode a line and write the shadow buffer; None when the line is not decoded."""
        if not self.enable & ENABLE_DECODE or (entry == 0 and exit_offset == decoder.LINE_BYTES - 1):
            return None
        line = decoder.decode_line(address, entry, exit_offset, data)
        for block in (0, 1):
            shadow = decoder.shadow_write(line, block)
            if shadow is not None:
                row, word = shadow
                self.shadow[block][row] = word
            position = decoder.return_write(line, block)
            if position is not None:
                index, value = position
                self.returns[index] = value
        return line

    # ONE CYCLE
    def cycle(self, fetch0=None, fetch1=None, update=None):
        """Lookups on both ports, an offered update, and one performed write."""
        update_taken = update is not None and len(self.skid) < SKID_DEPTH
        if update_taken:
            self.skid.append(update)
            self.counters["updates"] += 1

        answers = []
        duplicates = []
        for port, address in enumerate((fetch0, fetch1)):
            if address is None:
                answers.append(None)
                continue
            self.counters["lookups"] += 1
            if port == 1 and fetch0 is not None and btb_group(fetch0) == btb_group(address):
                answers.append(Answer(address, conflict=True))
                self.counters["conflicts"] += 1
                continue
            shadow_read = not (port == 1 and fetch0 is not None
                               and shadow_macro(fetch0) == shadow_macro(address))
            answer, found = self.answer(address, shadow_read)
            answers.append(answer)
            if found and not duplicates:
                duplicates = (btb_set(address), tuple(found))
            self.counters["hits"] += answer.btb_hit
            self.counters["shadow_hits"] += answer.shadow_hit

        # WRITE OF THIS CYCLE
        write = None
        if self.skid:
            write = self.perform_update(self.skid.popleft())
        elif self.prefills:
            write = self.perform_prefill(self.prefills.pop(0))
            self.counters["prefill_written"] += 1
        elif self.duplicate is not None:
            write = self.perform_duplicate()

        dropped = 0
        if write is not None:
            kept = [prefill for prefill in self.prefills if prefill.key != write.key]
            dropped += len(self.prefills) - len(kept)
            self.prefills = kept
            if self.duplicate is not None and self.duplicate[0] == write.set and write.source != "duplicate":
                self.duplicate = None

        # PREFILL OFFERS
        queued = 0
        recent = {earlier.key for earlier in (*self.recent_writes, write) if earlier is not None}
        offered = set()
        if self.enable & ENABLE_PREFILL:
            for answer in answers:
                if answer is None:
                    continue
                for slot in answer.slots:
                    if slot.source != "shadow":
                        continue
                    prefill = Prefill(btb_set(answer.address), btb_tag(answer.address), slot.offset,
                                      slot.type, slot.target & TARGET_MASK)
                    duplicate = (prefill.key in offered or prefill.key in recent
                                 or any(queued_prefill.key == prefill.key for queued_prefill in self.prefills))
                    offered.add(prefill.key)
                    if duplicate or len(self.prefills) >= PREFILL_DEPTH:
                        dropped += 1
                    else:
                        self.prefills.append(prefill)
                        queued += 1

        # A lookup that read the set before the last invalidate would report its way again.
        last_invalidate = write is not None and write.source == "duplicate"
        if duplicates and self.duplicate is None and not last_invalidate:
            self.duplicate = duplicates
        self.recent_writes.append(write)
        self.counters["prefill_queued"] += queued
        self.counters["prefill_dropped"] += dropped
        return CycleResult(answers, update_taken, write, queued, dropped)
