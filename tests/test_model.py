# Directed tests of the reference model

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from atu_model import (  # noqa: E402
    BOUNDS,
    BUS_ERROR,
    CTRL,
    DISABLED,
    FAULT_COUNT,
    INV_COUNT,
    INV_KEY,
    INV_PASID,
    INV_RANGE,
    KEY_BASE_HI,
    KEY_BASE_LO,
    KEY_COUNT,
    KEY_INVALID,
    KEY_RIGHTS,
    KEY_VARIANT,
    LOCAL_READ,
    LOCAL_WRITE,
    MISS_COUNT,
    OK,
    PAGE_FAULT,
    PAGE_RIGHTS,
    PASID_BASE_HI,
    PASID_BASE_LO,
    PASID_COUNT,
    READ_COUNT,
    REMOTE_READ,
    REMOTE_WRITE,
    SIZE_1G,
    SIZE_2M,
    SIZE_4K,
    STATUS,
    Answer,
    AtuModel,
    Descriptor,
    HostMemory,
    Miss,
    ModelError,
)

KEY_TABLE = 0x10_0000
PASID_TABLE = 0x20_0000
KEY_SLOTS = 16
PASID_SLOTS = 8
ALL_RIGHTS = 0xF

# mappings of PASID 1
VA_4K = 0x0000_1234_5678_9000
PA_4K = 0xA_BCDE_F000
VA_2M = 0x0000_4000_0020_0000
PA_2M = 0x8_0060_0000
VA_1G = 0x0000_7F00_4000_0000
PA_1G = 0x3_C000_0000

# key 3: PASID 1, lower half of the address space, every right
WIDE_INDEX = 3
WIDE_VARIANT = 0x5A
WIDE_KEY = (WIDE_INDEX << 8) | WIDE_VARIANT


class Host:
    def __init__(self):
        self.memory = HostMemory()
        self.next_table = 0x40_0000
        self.roots = {}

    def new_table(self):
        address = self.next_table
        self.next_table += 0x1000
        return address

    def set_key(self, index, base, length, pasid, variant, rights, valid=1):
        address = KEY_TABLE + 32 * index
        self.memory.write(address, base, 8)
        self.memory.write(address + 8, length, 8)
        self.memory.write(address + 16, pasid | (variant << 20) | (rights << 28), 4)
        self.memory.write(address + 20, valid, 4)

    def set_pasid(self, pasid, present=1):
        root = self.roots.setdefault(pasid, self.new_table())
        self.memory.write(PASID_TABLE + 8 * pasid, root | present, 8)
        return root

    def entry_address(self, pasid, va, level):
        # Return the address of the entry at level 4 (PML4E) down to 1 (PTE), making tables on the way.
        table = self.roots[pasid]
        for current in (4, 3, 2, 1):
            address = table + 8 * ((va >> (12 + 9 * (current - 1))) & 0x1FF)
            if current == level:
                return address
            entry = self.memory.read(address)
            if not entry & 1:
                entry = self.new_table() | 0x7
                self.memory.write(address, entry)
            table = entry & 0x000F_FFFF_FFFF_F000

    def map(self, pasid, va, pa, size=SIZE_4K, rw=1, us=1):
        level = {SIZE_4K: 1, SIZE_2M: 2, SIZE_1G: 3}[size]
        flags = 0x1 | (rw << 1) | (us << 2) | (0x80 if size != SIZE_4K else 0)
        self.memory.write(self.entry_address(pasid, va, level), pa | flags)


def build():
    host = Host()
    model = AtuModel(host.memory)
    model.ahb_write(KEY_BASE_LO, KEY_TABLE)
    model.ahb_write(KEY_BASE_HI, 0)
    model.ahb_write(KEY_COUNT, KEY_SLOTS)
    model.ahb_write(PASID_BASE_LO, PASID_TABLE)
    model.ahb_write(PASID_BASE_HI, 0)
    model.ahb_write(PASID_COUNT, PASID_SLOTS)
    model.ahb_write(CTRL, 1)

    host.set_pasid(1)
    host.map(1, VA_4K, PA_4K)
    host.map(1, VA_2M, PA_2M, SIZE_2M)
    host.map(1, VA_1G, PA_1G, SIZE_1G)
    host.set_key(WIDE_INDEX, 0, 1 << 47, 1, WIDE_VARIANT, ALL_RIGHTS)
    return host, model


def counters(model):
    return tuple(model.ahb_read(offset) for offset in (MISS_COUNT, READ_COUNT, FAULT_COUNT, INV_COUNT))


def delta(before, after):
    return tuple(later - earlier for earlier, later in zip(before, after))


def range_descriptor(pasid, va, order=0, tag=0):
    return Descriptor(INV_RANGE, tag=tag, pasid=pasid, page=(va >> 12) & ((1 << 36) - 1), order=order)


# Page sizes


def test_4k_page():
    host, model = build()
    result = model.request(0, WIDE_KEY, VA_4K + 0x123, 8, LOCAL_READ)
    assert result.answer == Answer(OK, PA_4K + 0x123, SIZE_4K)
    assert result.fresh == result.answer
    assert result.permitted == {result.answer}
    assert not result.stale_permitted
    # key read, PASID entry and four levels
    assert counters(model) == (2, 6, 0, 0)


def test_2m_page():
    host, model = build()
    result = model.request(0, WIDE_KEY, VA_2M + 0x1_2345, 4, LOCAL_READ)
    assert result.answer == Answer(OK, PA_2M + 0x1_2345, SIZE_2M)
    assert counters(model) == (2, 5, 0, 0)


def test_1g_page():
    host, model = build()
    result = model.request(0, WIDE_KEY, VA_1G + 0x2345_6789, 4, REMOTE_READ)
    assert result.answer == Answer(OK, PA_1G + 0x2345_6789, SIZE_1G)
    assert counters(model) == (2, 4, 0, 0)


def test_hit_after_fill_makes_no_miss():
    host, model = build()
    model.request(0, WIDE_KEY, VA_2M, 4, LOCAL_READ)
    before = counters(model)
    result = model.request(0, WIDE_KEY, VA_2M + 0x1F_F000, 4, LOCAL_READ)
    assert result.answer == Answer(OK, PA_2M + 0x1F_F000, SIZE_2M)
    assert delta(before, counters(model)) == (0, 0, 0, 0)


def test_l2_holds_large_page_under_missed_4k_tag():
    host, model = build()
    model.request(0, WIDE_KEY, VA_2M + 0x5000, 4, LOCAL_READ)
    before = counters(model)

    # Port 1 misses twice; the L2 entry is tagged with another 4 KiB page, so the walk
    # resumes from the cached PDPTE and reads only the PDE.
    result = model.request(1, WIDE_KEY, VA_2M, 4, LOCAL_READ)
    assert result.answer == Answer(OK, PA_2M, SIZE_2M)
    assert delta(before, counters(model)) == (2, 1, 0, 0)


# Status codes


def test_key_invalid_beyond_key_count():
    host, model = build()
    host.set_key(KEY_SLOTS, 0, 1 << 47, 1, 0x11, ALL_RIGHTS)
    result = model.request(0, (KEY_SLOTS << 8) | 0x11, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(KEY_INVALID)
    assert counters(model) == (1, 0, 1, 0)


def test_key_invalid_entry_not_valid():
    host, model = build()
    host.set_key(7, 0, 1 << 47, 1, 0x11, ALL_RIGHTS, valid=0)
    result = model.request(0, (7 << 8) | 0x11, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(KEY_INVALID)
    assert counters(model) == (1, 1, 1, 0)

    # Faults are not cached, so the same key misses again.
    model.request(0, (7 << 8) | 0x11, VA_4K, 8, LOCAL_READ)
    assert counters(model) == (2, 2, 2, 0)


def test_key_variant():
    host, model = build()
    result = model.request(0, (WIDE_INDEX << 8) | 0x5B, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(KEY_VARIANT)


@pytest.mark.parametrize(
    "rights, operation, status",
    [
        (0x1, LOCAL_READ, OK),
        (0x1, LOCAL_WRITE, KEY_RIGHTS),
        (0x1, REMOTE_READ, KEY_RIGHTS),
        (0x1, REMOTE_WRITE, KEY_RIGHTS),
        (0x2, LOCAL_WRITE, OK),
        (0x2, LOCAL_READ, KEY_RIGHTS),
        (0x4, REMOTE_READ, OK),
        (0x4, REMOTE_WRITE, KEY_RIGHTS),
        (0x8, REMOTE_WRITE, OK),
        (0x8, LOCAL_WRITE, KEY_RIGHTS),
    ],
)
def test_key_rights(rights, operation, status):
    host, model = build()
    host.set_key(5, 0, 1 << 47, 1, 0x22, rights)
    result = model.request(0, (5 << 8) | 0x22, VA_4K, 8, operation)
    assert result.status == status
    assert result.pa == (PA_4K if status == OK else 0)


def test_bounds():
    host, model = build()
    host.set_key(4, VA_4K + 0x100, 0x800, 1, 0x33, ALL_RIGHTS)
    key = (4 << 8) | 0x33
    assert model.request(0, key, VA_4K + 0x100, 0x800, LOCAL_READ).answer == Answer(OK, PA_4K + 0x100, SIZE_4K)
    assert model.request(0, key, VA_4K + 0xFF, 1, LOCAL_READ).answer == Answer(BOUNDS)
    assert model.request(0, key, VA_4K + 0x100, 0x801, LOCAL_READ).answer == Answer(BOUNDS)
    assert model.request(0, key, VA_4K + 0x8FF, 1, LOCAL_READ).answer == Answer(OK, PA_4K + 0x8FF, SIZE_4K)
    assert model.request(0, key, VA_4K + 0x900, 1, LOCAL_READ).answer == Answer(BOUNDS)


def test_bounds_length_zero():
    host, model = build()
    host.set_key(4, VA_4K + 0x100, 0x800, 1, 0x33, ALL_RIGHTS)
    key = (4 << 8) | 0x33
    assert model.request(0, key, VA_4K + 0x100, 0, LOCAL_READ).answer == Answer(OK, PA_4K + 0x100, SIZE_4K)
    assert model.request(0, key, VA_4K + 0x900, 0, LOCAL_READ).answer == Answer(OK, PA_4K + 0x900, SIZE_4K)
    assert model.request(0, key, VA_4K + 0x901, 0, LOCAL_READ).answer == Answer(BOUNDS)
    assert model.request(0, key, VA_4K + 0xFF, 0, LOCAL_READ).answer == Answer(BOUNDS)


def test_bounds_top_of_address_space():
    host, model = build()
    top_page = (1 << 64) - 0x1000
    host.map(1, top_page, 0x5_5555_5000)

    # A 64-bit adder would wrap va + len to 1 and pass this request.
    host.set_key(8, top_page, 0x1000, 1, 0x44, ALL_RIGHTS)
    key = (8 << 8) | 0x44
    assert model.request(0, key, top_page, 0x1000, LOCAL_READ).answer == Answer(OK, 0x5_5555_5000, SIZE_4K)
    assert model.request(0, key, (1 << 64) - 1, 1, LOCAL_READ).answer == Answer(OK, 0x5_5555_5FFF, SIZE_4K)
    assert model.request(0, key, (1 << 64) - 1, 2, LOCAL_READ).answer == Answer(BOUNDS)
    assert model.request(0, key, (1 << 64) - 1, 0xFFFF_FFFF, LOCAL_READ).answer == Answer(BOUNDS)

    # A binding whose end lies past 2^64 passes a request that ends past 2^64.
    host.set_key(9, top_page, (1 << 64) - 1, 1, 0x45, ALL_RIGHTS)
    key = (9 << 8) | 0x45
    assert model.request(0, key, (1 << 64) - 0x10, 0x20, LOCAL_READ).answer == Answer(OK, 0x5_5555_5FF0, SIZE_4K)
    assert model.request(0, key, top_page - 1, 1, LOCAL_READ).answer == Answer(BOUNDS)


def test_page_fault_non_canonical():
    host, model = build()
    host.set_key(6, 0, (1 << 64) - 1, 1, 0x66, ALL_RIGHTS)
    before = counters(model)
    result = model.request(0, (6 << 8) | 0x66, 0x0000_8000_0000_0000, 8, LOCAL_READ)
    assert result.answer == Answer(PAGE_FAULT)
    # only the key fetch, because the partition faults the address itself
    assert delta(before, counters(model)) == (1, 1, 0, 0)


def test_page_fault_pasid_beyond_count():
    host, model = build()
    host.set_key(6, 0, 1 << 47, PASID_SLOTS, 0x66, ALL_RIGHTS)
    result = model.request(0, (6 << 8) | 0x66, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(PAGE_FAULT)
    assert counters(model) == (2, 1, 1, 0)


def test_page_fault_pasid_not_present():
    host, model = build()
    host.set_pasid(2, present=0)
    host.set_key(6, 0, 1 << 47, 2, 0x66, ALL_RIGHTS)
    result = model.request(0, (6 << 8) | 0x66, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(PAGE_FAULT)
    assert counters(model) == (2, 2, 1, 0)


def test_page_fault_pte_not_present_is_not_cached():
    host, model = build()
    result = model.request(0, WIDE_KEY, VA_4K + 0x1000, 8, LOCAL_READ)
    assert result.answer == Answer(PAGE_FAULT)
    assert counters(model) == (2, 6, 1, 0)

    # The port misses again and a second fault fill is sent.
    result = model.request(0, WIDE_KEY, VA_4K + 0x1000, 8, LOCAL_READ)
    assert result.answer == Answer(PAGE_FAULT)
    assert model.ahb_read(MISS_COUNT) == 3
    assert model.ahb_read(FAULT_COUNT) == 2


def test_page_fault_pml4e_with_ps():
    host, model = build()
    va = 0x0000_0100_0000_0000
    address = host.entry_address(1, va, 4)
    host.memory.write(address, 0x9_0000_0000 | 0x87)
    result = model.request(0, WIDE_KEY, va, 8, LOCAL_READ)
    assert result.answer == Answer(PAGE_FAULT)


def test_page_rights_user_clear():
    host, model = build()
    host.map(1, VA_4K + 0x2000, 0x7000, us=0)
    assert model.request(0, WIDE_KEY, VA_4K + 0x2000, 8, LOCAL_READ).answer == Answer(PAGE_RIGHTS)


def test_page_rights_read_only():
    host, model = build()
    host.map(1, VA_4K + 0x3000, 0x8000, rw=0)
    assert model.request(0, WIDE_KEY, VA_4K + 0x3000, 8, LOCAL_READ).answer == Answer(OK, 0x8000, SIZE_4K)
    assert model.request(0, WIDE_KEY, VA_4K + 0x3000, 8, REMOTE_READ).answer == Answer(OK, 0x8000, SIZE_4K)
    before = counters(model)
    assert model.request(0, WIDE_KEY, VA_4K + 0x3000, 8, LOCAL_WRITE).answer == Answer(PAGE_RIGHTS)
    assert model.request(0, WIDE_KEY, VA_4K + 0x3000, 8, REMOTE_WRITE).answer == Answer(PAGE_RIGHTS)
    # rights come with the fill, so the micro-TLB answers both writes
    assert delta(before, counters(model)) == (0, 0, 0, 0)


def test_bus_error_on_walk_is_not_cached():
    host, model = build()
    host.memory.set_error(host.entry_address(1, VA_4K, 1))
    result = model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(BUS_ERROR)
    assert counters(model) == (2, 6, 1, 0)

    # Nothing of the failed walk is cached, so the next one starts at the PASID table.
    host.memory.set_error(host.entry_address(1, VA_4K, 1), False)
    result = model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(OK, PA_4K, SIZE_4K)
    assert counters(model) == (3, 11, 1, 0)


def test_bus_error_on_key_fetch():
    host, model = build()
    host.memory.set_error(KEY_TABLE + 32 * WIDE_INDEX)
    result = model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(BUS_ERROR)
    assert counters(model) == (1, 1, 1, 0)


def test_disabled_on_miss_only():
    host, model = build()
    model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    model.ahb_write(CTRL, 0)
    before = counters(model)

    # a hit on port 0 is served
    result = model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(OK, PA_4K, SIZE_4K)

    # a key miss on port 1 and a translation miss on port 0 are not
    assert model.request(1, WIDE_KEY, VA_4K, 8, LOCAL_READ).answer == Answer(DISABLED)
    result = model.request(0, WIDE_KEY, VA_2M, 8, LOCAL_READ)
    assert result.answer == Answer(DISABLED)
    assert result.fresh == Answer(DISABLED)
    assert delta(before, counters(model)) == (2, 0, 2, 0)


# Check order


def test_order_key_invalid_first():
    host, model = build()
    result = model.request(0, (KEY_SLOTS << 8) | 0x5A, 0x0000_8000_0000_0000, 8, REMOTE_WRITE)
    assert result.answer == Answer(KEY_INVALID)


def test_order_variant_before_rights():
    host, model = build()
    host.set_key(5, 0, 0x1000, 1, 0x22, 0x1)
    assert model.request(0, (5 << 8) | 0x23, VA_4K, 8, REMOTE_WRITE).answer == Answer(KEY_VARIANT)


def test_order_rights_before_bounds():
    host, model = build()
    host.set_key(5, 0, 0x1000, 1, 0x22, 0x1)
    assert model.request(0, (5 << 8) | 0x22, VA_4K, 8, REMOTE_WRITE).answer == Answer(KEY_RIGHTS)


def test_order_bounds_before_canonical_and_translation():
    host, model = build()
    host.set_key(5, 0, 0x1000, 1, 0x22, ALL_RIGHTS)
    before = counters(model)
    assert model.request(0, (5 << 8) | 0x22, 0x0000_8000_0000_0000, 8, LOCAL_READ).answer == Answer(BOUNDS)
    assert model.request(0, (5 << 8) | 0x22, 0x2000, 8, LOCAL_READ).answer == Answer(BOUNDS)
    # only the one key fetch, and no walk
    assert delta(before, counters(model)) == (1, 1, 0, 0)


def test_order_fault_before_page_rights():
    host, model = build()
    host.map(1, VA_4K + 0x2000, 0x7000, rw=0, us=0)
    pte = host.entry_address(1, VA_4K + 0x2000, 1)
    host.memory.write(pte, 0x7000 | 0x0)
    assert model.request(0, WIDE_KEY, VA_4K + 0x2000, 8, LOCAL_WRITE).answer == Answer(PAGE_FAULT)
    host.memory.write(pte, 0x7000 | 0x1)
    assert model.request(0, WIDE_KEY, VA_4K + 0x2000, 8, LOCAL_WRITE).answer == Answer(PAGE_RIGHTS)


def test_order_disabled_key_fetch_first():
    host, model = build()
    model.ahb_write(CTRL, 0)
    result = model.request(0, (WIDE_INDEX << 8) | 0x00, 0x0000_8000_0000_0000, 8, LOCAL_READ)
    assert result.answer == Answer(DISABLED)
    assert counters(model) == (1, 0, 1, 0)


# Walk cache rights


def test_read_only_pdpte_with_cached_pde():
    host, model = build()
    first = 0x0000_2000_0000_0000
    second = first + 0x1000
    host.map(1, first, 0x1_0000_0000)
    host.map(1, second, 0x1_0000_1000)
    pdpte = host.entry_address(1, first, 3)
    host.memory.write(pdpte, host.memory.read(pdpte) & ~0x2)

    assert model.request(0, WIDE_KEY, first, 8, LOCAL_READ).answer == Answer(OK, 0x1_0000_0000, SIZE_4K)
    assert counters(model) == (2, 6, 0, 0)

    # The second page's walk starts from the cached PDE and must keep the PDPTE's R/W 0.
    result = model.request(0, WIDE_KEY, second, 8, LOCAL_WRITE)
    assert result.answer == Answer(PAGE_RIGHTS)
    assert result.fresh == Answer(PAGE_RIGHTS)
    assert counters(model) == (3, 7, 0, 0)
    assert model.request(0, WIDE_KEY, second, 8, LOCAL_READ).answer == Answer(OK, 0x1_0000_1000, SIZE_4K)


def test_walk_from_walk_cache_checks_pasid_count():
    host, model = build()
    first = 0x0000_2000_0000_0000
    second = first + 0x1000
    host.map(1, first, 0x1_0000_0000)
    host.map(1, second, 0x1_0000_1000)
    assert model.request(0, WIDE_KEY, first, 8, LOCAL_READ).answer == Answer(OK, 0x1_0000_0000, SIZE_4K)

    # The cached L2 entry is still used, but a walk from the cached PDE is not.
    model.ahb_write(PASID_COUNT, 1)
    assert model.request(1, WIDE_KEY, first, 8, LOCAL_READ).answer == Answer(OK, 0x1_0000_0000, SIZE_4K)
    assert model.request(0, WIDE_KEY, second, 8, LOCAL_READ).answer == Answer(PAGE_FAULT)


# Invalidation and stale answers


def test_stale_answer_until_completion():
    host, model = build()
    model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    host.map(1, VA_4K, 0xD_0000_0000)
    old = Answer(OK, PA_4K, SIZE_4K)
    new = Answer(OK, 0xD_0000_0000, SIZE_4K)

    result = model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert result.answer == old
    assert result.fresh == new
    assert result.permitted == {old, new}
    assert result.stale_permitted

    # Between acceptance and completion either answer may still come back.
    model.begin_invalidation(range_descriptor(1, VA_4K, tag=0x1234))
    assert model.ahb_read(STATUS) == 0x2
    result = model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert result.answer == new
    assert result.permitted == {old, new}

    assert model.complete_invalidation() == 0x1234
    assert model.ahb_read(STATUS) == 0x0
    result = model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert result.answer == new
    assert result.permitted == {new}
    assert not result.stale_permitted
    assert model.ahb_read(INV_COUNT) == 1


def test_split_page_range_invalidation():
    host, model = build()
    page_p = VA_2M
    page_y = VA_2M + 0x10_0000
    model.request(0, WIDE_KEY, page_y, 8, LOCAL_READ)
    model.request(1, WIDE_KEY, page_y, 8, LOCAL_READ)
    assert (1, (page_y >> 12)) in model.caches.l2_tlb

    host.map(1, VA_2M, 0x9_0000_0000, SIZE_2M)
    old = Answer(OK, PA_2M + 0x10_0000, SIZE_2M)
    new = Answer(OK, 0x9_0010_0000, SIZE_2M)

    # A range elsewhere in PASID 1 leaves the entry of Y.
    model.invalidate(range_descriptor(1, VA_2M + 0x20_0000))
    assert model.request(0, WIDE_KEY, page_y, 8, LOCAL_READ).answer == old

    # A 4 KiB range on P clears Y, whose entry carries the whole 2 MiB page.
    model.invalidate(range_descriptor(1, page_p))
    assert (1, (page_y >> 12)) not in model.caches.l2_tlb
    for port in (0, 1):
        result = model.request(port, WIDE_KEY, page_y, 8, LOCAL_READ)
        assert result.answer == new
        assert result.permitted == {new}


def test_page_size_change_fill_clears_overlapped_entries():
    host, model = build()
    region = VA_4K & ~0x1F_FFFF
    page_q = region + 0x8_0000
    host.map(1, page_q, 0xB_0000_0000)
    old = Answer(OK, PA_4K, SIZE_4K)
    assert model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ).answer == old

    # The PDE becomes a 2 MiB page with no descriptor for it. A range elsewhere
    # empties the walk cache, so the walk of Q reads the new PDE.
    host.map(1, region, 0xC_0000_0000, SIZE_2M)
    model.invalidate(range_descriptor(1, VA_2M))
    fresh_q = Answer(OK, 0xC_0008_0000, SIZE_2M)
    assert model.request(0, WIDE_KEY, page_q, 8, LOCAL_READ).answer == fresh_q

    # The 2 MiB fill has cleared the old 4 KiB entry, so the old page answers
    # from the new page; the old answer stays permitted until a descriptor.
    new = Answer(OK, 0xC_0000_0000 + (VA_4K - region), SIZE_2M)
    result = model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert result.answer == new
    assert result.permitted == {old, new}


def test_range_order_covers_aligned_block():
    host, model = build()
    model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    host.map(1, VA_4K, 0xD_0000_0000)

    # order 9 is 512 pages from the aligned start below VA_4K
    model.invalidate(range_descriptor(1, VA_4K & ~0x1F_FFFF, order=9))
    assert model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ).answer == Answer(OK, 0xD_0000_0000, SIZE_4K)


def test_range_keeps_other_pages_and_clears_walk_cache():
    host, model = build()
    host.map(1, VA_4K + 0x1000, 0xE_0000_1000)
    host.map(1, VA_4K + 0x2000, 0xE_0000_2000)
    model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    model.request(0, WIDE_KEY, VA_4K + 0x1000, 8, LOCAL_READ)
    model.request(1, WIDE_KEY, VA_4K + 0x1000, 8, LOCAL_READ)
    model.invalidate(range_descriptor(1, VA_4K))
    before = counters(model)

    # micro-TLB hit on port 0, L2 hit on port 2 after its key fetch hits the binding cache
    model.request(0, WIDE_KEY, VA_4K + 0x1000, 8, LOCAL_READ)
    assert delta(before, counters(model)) == (0, 0, 0, 0)
    model.request(2, WIDE_KEY, VA_4K + 0x1000, 8, LOCAL_READ)
    assert delta(before, counters(model)) == (2, 0, 0, 0)

    # The walk cache of PASID 1 is empty, so a new page walks from the PASID table.
    result = model.request(0, WIDE_KEY, VA_4K + 0x2000, 8, LOCAL_READ)
    assert result.answer == Answer(OK, 0xE_0000_2000, SIZE_4K)
    assert delta(before, counters(model)) == (3, 5, 0, 0)


def test_pasid_invalidation_leaves_other_pasid_and_keys():
    host, model = build()
    host.set_pasid(2)
    host.map(2, VA_4K, 0xF_0000_0000)
    host.set_key(10, 0, 1 << 47, 2, 0x10, ALL_RIGHTS)
    model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    model.request(0, (10 << 8) | 0x10, VA_4K, 8, LOCAL_READ)

    # Reserved kind 3 is taken as kind 1.
    descriptor = Descriptor(INV_PASID, tag=0x55, pasid=1).encode() | 0x3
    assert Descriptor.decode(descriptor).kind == INV_PASID
    before = counters(model)
    assert model.invalidate(descriptor) == 0x55

    model.request(0, (10 << 8) | 0x10, VA_4K, 8, LOCAL_READ)
    assert delta(before, counters(model)) == (0, 0, 0, 1)
    result = model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(OK, PA_4K, SIZE_4K)
    assert delta(before, counters(model)) == (1, 5, 0, 1)


def test_key_invalidation_leaves_translations():
    host, model = build()
    model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    host.set_key(WIDE_INDEX, 0, 1 << 47, 1, 0x5B, ALL_RIGHTS)
    assert model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ).permitted == {Answer(OK, PA_4K, SIZE_4K), Answer(KEY_VARIANT)}

    before = counters(model)
    model.invalidate(Descriptor(INV_KEY, tag=1, key_index=WIDE_INDEX))
    assert model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ).answer == Answer(KEY_VARIANT)
    result = model.request(0, (WIDE_INDEX << 8) | 0x5B, VA_4K, 8, LOCAL_READ)
    assert result.answer == Answer(OK, PA_4K, SIZE_4K)
    # one key fetch, and the micro-TLB still holds the page
    assert delta(before, counters(model)) == (1, 1, 0, 1)


def test_descriptor_fields():
    value = 2 | (3 << 2) | (0xBEEF << 16) | (0x12345 << 32) | (0xABCDE << 52) | (0x654321 << 96)
    descriptor = Descriptor.decode(value)
    assert descriptor == Descriptor(INV_RANGE, tag=0xBEEF, pasid=0x12345, page=0xABCDE, order=3, key_index=0x654321)
    assert descriptor.first_page == 0xABCD8
    assert descriptor.page_count == 8
    assert descriptor.encode() == value


def test_one_descriptor_at_a_time():
    host, model = build()
    model.begin_invalidation(Descriptor(INV_PASID, pasid=1))
    with pytest.raises(ModelError):
        model.begin_invalidation(Descriptor(INV_PASID, pasid=2))


# Key rebinding and parked misses


def test_key_rebinding_restarts_key_fetch():
    host, model = build()
    host.set_key(5, 0, 1 << 47, 1, 0x01, ALL_RIGHTS)
    miss = model.start(2, (5 << 8) | 0x01, VA_4K, 8, LOCAL_READ)
    assert isinstance(miss, Miss) and miss.kind == "key"
    model.answer_miss(2)
    assert miss.fill.binding.variant == 0x01

    # The host rebinds key 5 while the fetch of the old entry is in flight.
    host.set_key(5, 0, 1 << 47, 1, 0x02, ALL_RIGHTS)
    model.begin_invalidation(Descriptor(INV_KEY, tag=0x77, key_index=5))
    assert miss.stale
    assert miss.fill.binding.variant == 0x02
    assert model.complete_invalidation() == 0x77

    result = model.deliver_fill(2)
    assert result.answer == Answer(KEY_VARIANT)
    assert result.permitted == {Answer(KEY_VARIANT)}
    assert model.request(2, (5 << 8) | 0x02, VA_4K, 8, LOCAL_READ).answer == Answer(OK, PA_4K, SIZE_4K)


def test_key_rebinding_without_invalidation_may_answer_old_binding():
    host, model = build()
    host.set_key(5, 0, 1 << 47, 1, 0x01, ALL_RIGHTS)
    model.start(2, (5 << 8) | 0x01, VA_4K, 8, LOCAL_READ)
    model.answer_miss(2)
    host.set_key(5, 0, 1 << 47, 1, 0x02, ALL_RIGHTS)

    result = model.deliver_fill(2)
    assert result.answer == Answer(OK, PA_4K, SIZE_4K)
    assert result.fresh == Answer(KEY_VARIANT)
    assert result.permitted == {Answer(OK, PA_4K, SIZE_4K), Answer(KEY_VARIANT)}
    assert result.stale_permitted


def test_fault_fill_completes_without_invalidation():
    host, model = build()
    host.set_key(6, 0, 1 << 47, 1, 0x06, ALL_RIGHTS, valid=0)
    model.start(1, (6 << 8) | 0x06, VA_4K, 8, LOCAL_READ)
    model.answer_miss(1)
    host.set_key(6, 0, 1 << 47, 1, 0x06, ALL_RIGHTS, valid=1)

    result = model.deliver_fill(1)
    assert result.answer == Answer(KEY_INVALID)
    assert result.fresh == Answer(OK, PA_4K, SIZE_4K)
    assert counters(model) == (1, 1, 1, 0)


def test_fault_fill_after_invalidation_is_discarded():
    host, model = build()
    host.set_key(6, 0, 1 << 47, 1, 0x06, ALL_RIGHTS, valid=0)
    miss = model.start(1, (6 << 8) | 0x06, VA_4K, 8, LOCAL_READ)
    model.answer_miss(1)
    host.set_key(6, 0, 1 << 47, 1, 0x06, ALL_RIGHTS, valid=1)

    # A PASID descriptor does not restart the key fetch, but the parked miss turns stale.
    model.invalidate(Descriptor(INV_PASID, pasid=2))
    assert miss.stale
    assert miss.fill.status == KEY_INVALID

    result = model.deliver_fill(1)
    assert result.answer == Answer(OK, PA_4K, SIZE_4K)
    assert result.permitted == {Answer(OK, PA_4K, SIZE_4K)}
    # the discarded fault fill still counts, as it was sent
    assert counters(model) == (3, 7, 1, 1)


def test_translation_miss_restarted_by_range():
    host, model = build()
    model.request(3, WIDE_KEY, VA_2M, 8, LOCAL_READ)
    miss = model.start(3, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert miss.kind == "translation"
    model.answer_miss(3)
    host.map(1, VA_4K, 0xC_0000_0000)
    model.invalidate(range_descriptor(1, VA_4K, tag=9))
    result = model.deliver_fill(3)
    assert result.answer == Answer(OK, 0xC_0000_0000, SIZE_4K)
    assert result.permitted == {Answer(OK, 0xC_0000_0000, SIZE_4K)}


# Resets


def test_port_reset_clears_only_its_port():
    host, model = build()
    model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    model.request(1, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    model.port_reset(0)
    before = counters(model)

    # Port 0 misses twice and hits in the top; port 1 still hits.
    assert model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ).answer == Answer(OK, PA_4K, SIZE_4K)
    assert delta(before, counters(model)) == (2, 0, 0, 0)
    model.request(1, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert delta(before, counters(model)) == (2, 0, 0, 0)


def test_port_reset_drops_parked_request():
    host, model = build()
    model.start(3, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    model.answer_miss(3)
    model.port_reset(3)
    with pytest.raises(ModelError):
        model.deliver_fill(3)
    assert model.request(3, WIDE_KEY, VA_4K, 8, LOCAL_READ).answer == Answer(OK, PA_4K, SIZE_4K)


def test_core_reset_clears_every_cache_and_counter():
    host, model = build()
    model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    model.request(5, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    model.request(0, 0xFFFF_FF00, VA_4K, 8, LOCAL_READ)
    model.invalidate(Descriptor(INV_KEY, key_index=1))
    assert counters(model) == (5, 6, 1, 1)

    model.core_reset()
    assert counters(model) == (0, 0, 0, 0)
    assert model.ahb_read(CTRL) == 1
    assert model.ahb_read(KEY_COUNT) == KEY_SLOTS

    for port in (0, 5):
        model.request(port, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    assert counters(model) == (4, 6, 0, 0)


def test_core_reset_loses_invalidation_and_replays_parked_request():
    host, model = build()
    model.start(4, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    model.answer_miss(4)
    model.begin_invalidation(Descriptor(INV_PASID, tag=3, pasid=1))

    model.core_reset()
    assert model.ahb_read(STATUS) == 0
    with pytest.raises(ModelError):
        model.complete_invalidation()

    result = model.deliver_fill(4)
    assert result.answer == Answer(OK, PA_4K, SIZE_4K)
    assert counters(model) == (2, 6, 0, 0)


def test_fabric_reset_keeps_caches():
    host, model = build()
    model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ)
    before = counters(model)

    model.fabric_reset()
    for offset in (CTRL, KEY_BASE_LO, KEY_BASE_HI, KEY_COUNT, PASID_BASE_LO, PASID_BASE_HI, PASID_COUNT):
        assert model.ahb_read(offset) == 0
    assert counters(model) == before

    assert model.request(0, WIDE_KEY, VA_4K, 8, LOCAL_READ).answer == Answer(OK, PA_4K, SIZE_4K)
    assert model.request(1, WIDE_KEY, VA_4K, 8, LOCAL_READ).answer == Answer(DISABLED)

    # With only CTRL.enable set again, port 2 is served from the top caches.
    model.ahb_write(CTRL, 1)
    assert model.request(2, WIDE_KEY, VA_4K, 8, LOCAL_READ).answer == Answer(OK, PA_4K, SIZE_4K)
    assert delta(before, counters(model)) == (3, 0, 1, 0)


# AHB registers


def test_register_fields():
    model = AtuModel()
    for offset in range(0, 0x100, 4):
        assert model.ahb_read(offset) == 0

    writes = {
        KEY_BASE_LO: 0xFFFF_FFE0,
        KEY_BASE_HI: 0x000F_FFFF,
        KEY_COUNT: 0x01FF_FFFF,
        PASID_BASE_LO: 0xFFFF_FFF8,
        PASID_BASE_HI: 0x000F_FFFF,
        PASID_COUNT: 0x001F_FFFF,
        CTRL: 0x1,
    }
    for offset in writes:
        model.ahb_write(offset, 0xFFFF_FFFF)
    for offset, value in writes.items():
        assert model.ahb_read(offset) == value
    assert model.registers.key_base == 0xF_FFFF_FFFF_FFE0

    # read-only, unmapped and byte writes change nothing
    model.ahb_write(MISS_COUNT, 0x1234)
    model.ahb_write(0x40, 0x1234)
    model.ahb_write(KEY_COUNT, 0x5, size=0)
    assert model.ahb_read(MISS_COUNT) == 0
    assert model.ahb_read(0x40) == 0
    assert model.ahb_read(KEY_COUNT) == 0x01FF_FFFF
