# moated-ATU reference model

from __future__ import annotations

import copy
from dataclasses import dataclass, field

# status codes
OK = 0
KEY_INVALID = 1
KEY_VARIANT = 2
BOUNDS = 3
KEY_RIGHTS = 4
PAGE_FAULT = 5
PAGE_RIGHTS = 6
DISABLED = 7
BUS_ERROR = 8

STATUS_NAMES = {
    OK: "OK",
    KEY_INVALID: "KEY_INVALID",
    KEY_VARIANT: "KEY_VARIANT",
    BOUNDS: "BOUNDS",
    KEY_RIGHTS: "KEY_RIGHTS",
    PAGE_FAULT: "PAGE_FAULT",
    PAGE_RIGHTS: "PAGE_RIGHTS",
    DISABLED: "DISABLED",
    BUS_ERROR: "BUS_ERROR",
}

# operations and the key right each needs (bit of the 4-bit rights field)
LOCAL_READ = 0
LOCAL_WRITE = 1
REMOTE_READ = 2
REMOTE_WRITE = 3
WRITE_OPERATIONS = (LOCAL_WRITE, REMOTE_WRITE)

# page sizes as on rsp_page_size
SIZE_4K = 0
SIZE_2M = 1
SIZE_1G = 2
PAGE_SHIFT = {SIZE_4K: 12, SIZE_2M: 21, SIZE_1G: 30}

# invalidation kinds
INV_KEY = 0
INV_PASID = 1
INV_RANGE = 2

# AHB register offsets
CTRL = 0x00
STATUS = 0x04
KEY_BASE_LO = 0x08
KEY_BASE_HI = 0x0C
KEY_COUNT = 0x10
PASID_BASE_LO = 0x14
PASID_BASE_HI = 0x18
PASID_COUNT = 0x1C
MISS_COUNT = 0x20
READ_COUNT = 0x24
FAULT_COUNT = 0x28
INV_COUNT = 0x2C

PORT_COUNT = 8
LINE_BYTES = 64
PAGE_NUMBER_MASK = (1 << 36) - 1
TABLE_MASK = 0x000F_FFFF_FFFF_F000
ENTRY_PRESENT = 1 << 0
ENTRY_RW = 1 << 1
ENTRY_US = 1 << 2
ENTRY_PS = 1 << 7
WORD_MASK = 0xFFFF_FFFF


class ModelError(Exception):
    pass


class HostMemory:
    def __init__(self):
        self.pages = {}
        self.error_lines = set()

    def write(self, address, value, size=8):
        for offset in range(size):
            byte_address = address + offset
            page = self.pages.setdefault(byte_address >> 12, bytearray(4096))
            page[byte_address & 0xFFF] = (value >> (8 * offset)) & 0xFF

    def read(self, address, size=8):
        value = 0
        for offset in range(size):
            byte_address = address + offset
            page = self.pages.get(byte_address >> 12)
            byte = page[byte_address & 0xFFF] if page else 0
            value |= byte << (8 * offset)
        return value

    def set_error(self, address, error=True):
        line = address & ~(LINE_BYTES - 1)
        if error:
            self.error_lines.add(line)
        else:
            self.error_lines.discard(line)

    def line_error(self, address):
        return (address & ~(LINE_BYTES - 1)) in self.error_lines


@dataclass(frozen=True)
class Answer:
    status: int
    pa: int = 0
    page_size: int = 0

    def __repr__(self):
        name = STATUS_NAMES.get(self.status, str(self.status))
        if self.status != OK:
            return f"Answer({name})"
        return f"Answer(OK, pa={self.pa:#x}, page_size={self.page_size})"


@dataclass(frozen=True)
class Request:
    key: int
    va: int
    length: int
    op: int

    @property
    def index(self):
        return self.key >> 8

    @property
    def variant(self):
        return self.key & 0xFF

    @property
    def page(self):
        return (self.va >> 12) & PAGE_NUMBER_MASK


@dataclass(frozen=True)
class Binding:
    index: int
    variant: int
    pasid: int
    rights: int
    base: int
    length: int


@dataclass(frozen=True)
class Translation:
    pasid: int
    page: int
    size: int
    frame: int
    rw: int
    us: int

    @property
    def page_count(self):
        return 1 << (PAGE_SHIFT[self.size] - 12)

    @property
    def first_page(self):
        return self.page & ~(self.page_count - 1)

    def covers(self, pasid, page):
        return pasid == self.pasid and self.first_page <= page < self.first_page + self.page_count

    def overlaps(self, first_page, page_count):
        return self.first_page < first_page + page_count and first_page < self.first_page + self.page_count


@dataclass(frozen=True)
class WalkEntry:
    # level is that of the table the entry points to: 4 PML4 (PASID root), 3 PDPT, 2 PD, 1 PT
    pasid: int
    level: int
    va_bits: int
    table: int
    rw: int
    us: int

    @property
    def tag(self):
        return (self.pasid, self.level, self.va_bits)


@dataclass(frozen=True)
class Walk:
    status: int
    translation: Translation | None = None
    entries: tuple = ()
    reads: int = 0


@dataclass(frozen=True)
class Fill:
    status: int
    binding: Binding | None = None
    translation: Translation | None = None


@dataclass
class Miss:
    kind: str
    key_index: int = 0
    pasid: int = 0
    page: int = 0
    stale: bool = False

    # answer of the top, held by its walk slot until delivered
    fill: Fill | None = None


@dataclass(frozen=True)
class Descriptor:
    kind: int
    tag: int = 0
    pasid: int = 0
    page: int = 0
    order: int = 0
    key_index: int = 0

    @classmethod
    def decode(cls, value):
        kind = value & 0x3
        if kind == 3:
            kind = INV_PASID
        return cls(
            kind=kind,
            order=(value >> 2) & 0x3F,
            tag=(value >> 16) & 0xFFFF,
            pasid=(value >> 32) & 0xFFFFF,
            page=(value >> 52) & PAGE_NUMBER_MASK,
            key_index=(value >> 96) & 0xFFFFFF,
        )

    def encode(self):
        value = self.kind & 0x3
        value |= (self.order & 0x3F) << 2
        value |= (self.tag & 0xFFFF) << 16
        value |= (self.pasid & 0xFFFFF) << 32
        value |= (self.page & PAGE_NUMBER_MASK) << 52
        value |= (self.key_index & 0xFFFFFF) << 96
        return value

    @property
    def first_page(self):
        return self.page & ~((1 << self.order) - 1)

    @property
    def page_count(self):
        return 1 << self.order

    def clears(self, translation):
        if self.kind == INV_KEY or translation.pasid != self.pasid:
            return False
        return self.kind == INV_PASID or translation.overlaps(self.first_page, self.page_count)

    def restarts(self, miss):
        # Restart only walks that the descriptor can affect: a key fetch of that index, or any
        # translation of that PASID, whatever its range.
        if self.kind == INV_KEY:
            return miss.kind == "key" and miss.key_index == self.key_index
        return miss.kind == "translation" and miss.pasid == self.pasid


@dataclass
class Caches:
    key_cache: list = field(default_factory=lambda: [{} for _ in range(PORT_COUNT)])
    micro_tlb: list = field(default_factory=lambda: [[] for _ in range(PORT_COUNT)])
    bindings: dict = field(default_factory=dict)
    l2_tlb: dict = field(default_factory=dict)
    walk_cache: dict = field(default_factory=dict)

    def clear_port(self, port):
        self.key_cache[port] = {}
        self.micro_tlb[port] = []

    def purge(self, descriptor):
        if descriptor.kind == INV_KEY:
            for port_keys in self.key_cache:
                port_keys.pop(descriptor.key_index, None)
            self.bindings.pop(descriptor.key_index, None)
            return

        for port in range(PORT_COUNT):
            self.micro_tlb[port] = [entry for entry in self.micro_tlb[port] if not descriptor.clears(entry)]

        for tag in list(self.l2_tlb):
            kept = [entry for entry in self.l2_tlb[tag] if not descriptor.clears(entry)]
            if kept:
                self.l2_tlb[tag] = kept
            else:
                del self.l2_tlb[tag]

        # Both PASID and range descriptors drop every walk-cache entry of the PASID.
        for tag in list(self.walk_cache):
            if tag[0] == descriptor.pasid:
                del self.walk_cache[tag]


@dataclass
class Port:
    parked: Request | None = None
    miss: Miss | None = None


@dataclass(frozen=True)
class Result:
    # the model's own answer, the answer with every cache empty, and every answer allowed
    answer: Answer
    fresh: Answer
    permitted: frozenset
    stale_permitted: bool

    @property
    def status(self):
        return self.answer.status

    @property
    def pa(self):
        return self.answer.pa

    @property
    def page_size(self):
        return self.answer.page_size

    def permits(self, status, pa=0, page_size=0):
        return Answer(status, pa, page_size) in self.permitted


@dataclass
class Registers:
    enable: int = 0
    key_base: int = 0
    key_count: int = 0
    pasid_base: int = 0
    pasid_count: int = 0


def canonical(va):
    upper = va >> 47
    return upper == 0 or upper == (1 << 17) - 1


def check_binding(binding, request):
    if request.variant != binding.variant:
        return KEY_VARIANT
    if not (binding.rights >> request.op) & 1:
        return KEY_RIGHTS

    # Python integers do not wrap, so both sums are exact.
    if not (binding.base <= request.va and request.va + request.length <= binding.base + binding.length):
        return BOUNDS
    if not canonical(request.va):
        return PAGE_FAULT
    return OK


def form_answer(translation, request):
    if not translation.us:
        return Answer(PAGE_RIGHTS)
    if request.op in WRITE_OPERATIONS and not translation.rw:
        return Answer(PAGE_RIGHTS)
    offset = request.va & ((1 << PAGE_SHIFT[translation.size]) - 1)
    return Answer(OK, (translation.frame << 12) | offset, translation.size)


def append_new(entries, entry):
    if entry not in entries:
        entries.append(entry)


class AtuModel:
    # The model answers from caches that never evict. The permitted answers come from a
    # second set of caches that also holds every entry the design could have filled after
    # an eviction, so it holds every entry that the design may still hold.

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else HostMemory()
        self.registers = Registers()
        self.caches = Caches()
        self.possible = Caches()
        self.ports = [Port() for _ in range(PORT_COUNT)]
        self.pending = None
        self.snapshot = None
        self.miss_count = 0
        self.read_count = 0
        self.fault_count = 0
        self.inv_count = 0

    # AHB-Lite registers

    def ahb_write(self, address, value, size=2):
        if size != 2:
            return
        registers = self.registers
        offset = address & 0xFC
        value &= WORD_MASK
        if offset == CTRL:
            registers.enable = value & 1
        elif offset == KEY_BASE_LO:
            registers.key_base = (registers.key_base & ~WORD_MASK) | (value & 0xFFFF_FFE0)
        elif offset == KEY_BASE_HI:
            registers.key_base = (registers.key_base & WORD_MASK) | ((value & 0xFFFFF) << 32)
        elif offset == KEY_COUNT:
            registers.key_count = value & 0x1FF_FFFF
        elif offset == PASID_BASE_LO:
            registers.pasid_base = (registers.pasid_base & ~WORD_MASK) | (value & 0xFFFF_FFF8)
        elif offset == PASID_BASE_HI:
            registers.pasid_base = (registers.pasid_base & WORD_MASK) | ((value & 0xFFFFF) << 32)
        elif offset == PASID_COUNT:
            registers.pasid_count = value & 0x1F_FFFF

    def ahb_read(self, address):
        # The model clears its caches at once, so STATUS.sweeping always reads 0.
        registers = self.registers
        values = {
            CTRL: registers.enable,
            STATUS: (1 << 1) if self.pending else 0,
            KEY_BASE_LO: registers.key_base & WORD_MASK,
            KEY_BASE_HI: registers.key_base >> 32,
            KEY_COUNT: registers.key_count,
            PASID_BASE_LO: registers.pasid_base & WORD_MASK,
            PASID_BASE_HI: registers.pasid_base >> 32,
            PASID_COUNT: registers.pasid_count,
            MISS_COUNT: self.miss_count & WORD_MASK,
            READ_COUNT: self.read_count & WORD_MASK,
            FAULT_COUNT: self.fault_count & WORD_MASK,
            INV_COUNT: self.inv_count & WORD_MASK,
        }
        return values.get(address & 0xFC, 0)

    # Host-memory reads

    def read_key(self, index):
        registers = self.registers
        if index >= registers.key_count:
            return KEY_INVALID, None, 0
        address = registers.key_base + 32 * index
        if self.memory.line_error(address):
            return BUS_ERROR, None, 1
        base = self.memory.read(address, 8)
        length = self.memory.read(address + 8, 8)
        word = self.memory.read(address + 16, 4)
        if not self.memory.read(address + 20, 4) & 1:
            return KEY_INVALID, None, 1
        binding = Binding(
            index=index,
            variant=(word >> 20) & 0xFF,
            pasid=word & 0xFFFFF,
            rights=(word >> 28) & 0xF,
            base=base,
            length=length,
        )
        return OK, binding, 1

    def walk_from(self, pasid, page, level, table, rw, us, reads=0, entries=()):
        entries = list(entries)
        while True:
            index = (page >> (9 * (level - 1))) & 0x1FF
            address = table + 8 * index
            reads += 1
            if self.memory.line_error(address):
                return Walk(BUS_ERROR, reads=reads)
            entry = self.memory.read(address, 8)
            if not entry & ENTRY_PRESENT:
                return Walk(PAGE_FAULT, entries=tuple(entries), reads=reads)
            if level == 4 and entry & ENTRY_PS:
                return Walk(PAGE_FAULT, entries=tuple(entries), reads=reads)
            rw &= (entry >> 1) & 1
            us &= (entry >> 2) & 1

            # leaf at PT, or PS at PD (2 MiB) or PDPT (1 GiB)
            if level == 1 or entry & ENTRY_PS:
                size = {1: SIZE_4K, 2: SIZE_2M, 3: SIZE_1G}[level]
                frame_mask = ~((1 << PAGE_SHIFT[size]) - 1) & TABLE_MASK
                translation = Translation(pasid, page, size, (entry & frame_mask) >> 12, rw, us)
                return Walk(OK, translation, tuple(entries), reads)

            table = entry & TABLE_MASK
            level -= 1
            entries.append(WalkEntry(pasid, level, page >> (9 * level), table, rw, us))

    def walk_root(self, pasid, page):
        registers = self.registers
        if pasid >= registers.pasid_count:
            return Walk(PAGE_FAULT)
        address = registers.pasid_base + 8 * pasid
        if self.memory.line_error(address):
            return Walk(BUS_ERROR, reads=1)
        entry = self.memory.read(address, 8)
        if not entry & ENTRY_PRESENT:
            return Walk(PAGE_FAULT, reads=1)
        table = entry & TABLE_MASK
        root = WalkEntry(pasid, 4, 0, table, 1, 1)
        return self.walk_from(pasid, page, 4, table, 1, 1, reads=1, entries=(root,))

    def walk_starts(self, caches, pasid, page):
        # Probe the walk cache from the deepest level up; None stands for the PASID table.
        for level in (1, 2, 3, 4):
            for entry in caches.walk_cache.get((pasid, level, page >> (9 * level)), []):
                yield entry
        yield None

    def walk(self, start, pasid, page):
        # Every walk checks PASID_COUNT, even one that starts from the walk cache
        if pasid >= self.registers.pasid_count:
            return Walk(PAGE_FAULT)
        if start is None:
            return self.walk_root(pasid, page)
        return self.walk_from(pasid, page, start.level, start.table, start.rw, start.us)

    # Partition pipeline: S1 key cache, S2 checks and micro-TLB, S3 answer

    def lookup(self, port, request):
        bindings = self.caches.key_cache[port].get(request.index)
        if not bindings:
            return Miss("key", key_index=request.index)
        binding = bindings[0]

        status = check_binding(binding, request)
        if status != OK:
            return Answer(status)

        for translation in self.caches.micro_tlb[port]:
            if translation.covers(binding.pasid, request.page):
                return form_answer(translation, request)
        return Miss("translation", pasid=binding.pasid, page=request.page)

    # Top: lookup, key fetch and walk for one granted miss

    def serve_miss(self, miss, restart=False):
        caches = self.caches
        if not restart:
            self.miss_count += 1

        if not self.registers.enable:
            fill = Fill(DISABLED)
        elif miss.kind == "key":
            cached = caches.bindings.get(miss.key_index)
            if cached:
                fill = Fill(OK, binding=cached[0])
            else:
                status, binding, reads = self.read_key(miss.key_index)
                self.read_count += reads
                if status == OK:
                    self.store("bindings", miss.key_index, binding)
                fill = Fill(status, binding=binding)
        else:
            cached = caches.l2_tlb.get((miss.pasid, miss.page))
            if cached:
                fill = Fill(OK, translation=cached[0])
            else:
                start = next(self.walk_starts(caches, miss.pasid, miss.page))
                walk = self.walk(start, miss.pasid, miss.page)
                self.read_count += walk.reads
                for entry in walk.entries:
                    self.store("walk_cache", entry.tag, entry)
                if walk.status == OK:
                    self.store("l2_tlb", (miss.pasid, miss.page), walk.translation)
                fill = Fill(walk.status, translation=walk.translation)

        miss.fill = fill

    def take_fill(self, port, request):
        state = self.ports[port]
        miss = state.miss
        fill = miss.fill
        state.miss = None

        # A fault fill for a miss that an invalidation made stale is dropped, and the request
        # replays, so that a fault seen after a completion comes from a walk after the sweep.
        if fill.status != OK:
            self.fault_count += 1
            if miss.stale:
                return self.lookup(port, request)
            return Answer(fill.status)

        if fill.binding is not None:
            self.store("key_cache", fill.binding.index, fill.binding, port)
        else:
            self.store("micro_tlb", None, fill.translation, port)
        return self.lookup(port, request)

    def store(self, structure, tag, entry, port=None):
        # A micro-TLB fill clears the entries of its PASID that its page
        # overlaps. The permitted caches keep them, since they only widen what
        # may be answered.
        if structure == "micro_tlb":
            self.caches.micro_tlb[port] = [
                cached for cached in self.caches.micro_tlb[port]
                if cached.pasid != entry.pasid or not cached.overlaps(entry.first_page, entry.page_count)]
        for caches in (self.caches, self.possible):
            if structure == "micro_tlb":
                append_new(caches.micro_tlb[port], entry)
            elif structure == "key_cache":
                append_new(caches.key_cache[port].setdefault(tag, []), entry)
            else:
                append_new(getattr(caches, structure).setdefault(tag, []), entry)

    # Requests

    def request(self, port, key, va, length, op):
        if self.ports[port].parked is not None:
            raise ModelError(f"port {port} has a parked request")
        request = Request(key, va, length, op)
        outcome = self.lookup(port, request)
        return self.run_to_answer(port, request, outcome)

    def start(self, port, key, va, length, op):
        if self.ports[port].parked is not None:
            raise ModelError(f"port {port} has a parked request")
        request = Request(key, va, length, op)
        outcome = self.lookup(port, request)
        if isinstance(outcome, Answer):
            return self.finish(port, request, outcome, set())
        self.ports[port].parked = request
        self.ports[port].miss = outcome
        return outcome

    def answer_miss(self, port):
        miss = self.ports[port].miss
        if miss is None or miss.fill is not None:
            raise ModelError(f"port {port} has no miss waiting for the top")
        self.serve_miss(miss)

    def deliver_fill(self, port):
        state = self.ports[port]
        request = state.parked
        if request is None:
            raise ModelError(f"port {port} has no parked request")

        # A miss dropped by core_rst_n leaves the request to replay from S1.
        outcome = state.miss if state.miss is not None else self.lookup(port, request)
        return self.run_to_answer(port, request, outcome)

    def run_to_answer(self, port, request, outcome):
        state = self.ports[port]
        faults = set()
        while isinstance(outcome, Miss):
            state.parked = request
            state.miss = outcome
            if outcome.fill is None:
                self.serve_miss(outcome)
            if outcome.fill.status != OK and not outcome.stale:
                faults.add(Answer(outcome.fill.status))
            outcome = self.take_fill(port, request)
        state.parked = None
        return self.finish(port, request, outcome, faults)

    def finish(self, port, request, answer, faults):
        permitted, fills = self.explore(self.possible, port, request)
        if self.snapshot is not None:
            permitted |= self.explore(self.snapshot, port, request)[0]
        permitted |= faults
        self.remember(port, fills)

        enabled = bool(self.registers.enable)
        fresh = self.fresh_answer(request, enabled)
        current = self.fresh_answer(request, True)
        if answer not in permitted:
            raise ModelError(f"model answer {answer} is outside its permitted set {permitted}")
        stale = bool(permitted - {fresh, current, Answer(DISABLED)})
        return Result(answer, fresh, frozenset(permitted), stale)

    # Permitted answers

    def fresh_answer(self, request, enabled):
        if not enabled:
            return Answer(DISABLED)
        status, binding, _ = self.read_key(request.index)
        if status != OK:
            return Answer(status)
        status = check_binding(binding, request)
        if status != OK:
            return Answer(status)
        walk = self.walk_root(binding.pasid, request.page)
        if walk.status != OK:
            return Answer(walk.status)
        return form_answer(walk.translation, request)

    def explore(self, caches, port, request):
        # Any cached entry may have been evicted, so each level may answer from any of its
        # entries or miss to the next level. Collect every answer and every fill reached.
        enabled = bool(self.registers.enable)
        answers = set()
        fills = {"port_keys": [], "bindings": [], "micro_tlb": [], "l2_tlb": [], "walk_cache": []}

        # key options
        options = list(caches.key_cache[port].get(request.index, []))
        if enabled:
            for binding in caches.bindings.get(request.index, []):
                options.append(binding)
                fills["port_keys"].append(binding)
            status, binding, _ = self.read_key(request.index)
            if status == OK:
                options.append(binding)
                fills["port_keys"].append(binding)
                fills["bindings"].append(binding)
            else:
                answers.add(Answer(status))
        else:
            answers.add(Answer(DISABLED))

        # translation options for each binding that passes its checks
        for binding in options:
            status = check_binding(binding, request)
            if status != OK:
                answers.add(Answer(status))
                continue
            translations = [entry for entry in caches.micro_tlb[port] if entry.covers(binding.pasid, request.page)]
            if enabled:
                for entry in caches.l2_tlb.get((binding.pasid, request.page), []):
                    translations.append(entry)
                    fills["micro_tlb"].append(entry)
                for start in self.walk_starts(caches, binding.pasid, request.page):
                    walk = self.walk(start, binding.pasid, request.page)
                    fills["walk_cache"].extend(walk.entries)
                    if walk.status == OK:
                        translations.append(walk.translation)
                        fills["micro_tlb"].append(walk.translation)
                        fills["l2_tlb"].append(walk.translation)
                    else:
                        answers.add(Answer(walk.status))
            else:
                answers.add(Answer(DISABLED))
            for translation in translations:
                answers.add(form_answer(translation, request))

        return answers, fills

    def remember(self, port, fills):
        # Keep every entry that the design could have filled for this request, in case it
        # evicted and refilled, so that a later stale answer from it stays permitted.
        caches = self.possible
        for binding in fills["port_keys"]:
            append_new(caches.key_cache[port].setdefault(binding.index, []), binding)
        for binding in fills["bindings"]:
            append_new(caches.bindings.setdefault(binding.index, []), binding)
        for translation in fills["micro_tlb"]:
            append_new(caches.micro_tlb[port], translation)
        for translation in fills["l2_tlb"]:
            append_new(caches.l2_tlb.setdefault((translation.pasid, translation.page), []), translation)
        for entry in fills["walk_cache"]:
            append_new(caches.walk_cache.setdefault(entry.tag, []), entry)

    # Invalidation

    def begin_invalidation(self, descriptor):
        if isinstance(descriptor, int):
            descriptor = Descriptor.decode(descriptor)
        if self.pending is not None:
            raise ModelError("an invalidation is already in progress")
        self.pending = descriptor
        self.snapshot = copy.deepcopy(self.possible)

        # Mark every parked miss stale, because its request replays after the purge.
        for state in self.ports:
            if state.miss is not None:
                state.miss.stale = True

        # Purge the partitions and sweep the top
        self.caches.purge(descriptor)
        self.possible.purge(descriptor)

        # Restart the affected walks after the sweep
        for state in self.ports:
            miss = state.miss
            if miss is not None and miss.fill is not None and descriptor.restarts(miss):
                self.serve_miss(miss, restart=True)

    def complete_invalidation(self):
        if self.pending is None:
            raise ModelError("no invalidation in progress")
        tag = self.pending.tag
        self.pending = None
        self.snapshot = None
        self.inv_count += 1
        return tag

    def invalidate(self, descriptor):
        self.begin_invalidation(descriptor)
        return self.complete_invalidation()

    # Resets

    def port_reset(self, port):
        self.caches.clear_port(port)
        self.possible.clear_port(port)
        if self.snapshot is not None:
            self.snapshot.clear_port(port)
        self.ports[port] = Port()

    def core_reset(self):
        # Parked requests stay and replay, while their misses and every cache are lost.
        for state in self.ports:
            state.miss = None
        self.caches = Caches()
        self.possible = Caches()
        self.pending = None
        self.snapshot = None
        self.miss_count = 0
        self.read_count = 0
        self.fault_count = 0
        self.inv_count = 0

    def fabric_reset(self):
        # Keep the counters, which only core_rst_n clears.
        self.registers = Registers()
