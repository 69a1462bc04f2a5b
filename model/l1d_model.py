from dataclasses import dataclass, field

TLB_ENTRIES = 32
PAGE_BITS = 12

CAUSE_TLB_MISS = 0
CAUSE_LINE_MISS = 1
CAUSE_CONFLICT = 2
CAUSE_FAULT = 3

OP_FILL = 0
OP_INVALIDATE_VPN = 1
OP_INVALIDATE_ASID = 2
OP_INVALIDATE_ALL = 3

ATTR_READ = 1
ATTR_WRITE = 2


@dataclass
class TlbEntry:
    vpn: int
    asid: int
    is_global: bool
    ppn: int
    attr: int

    def matches(self, vpn, asid):
        return self.vpn == vpn and (self.is_global or self.asid == asid)


@dataclass
class Translation:
    """Outcome of a lookup: entry is None on a TLB miss."""

    entry: TlbEntry = None

    @property
    def hit(self):
        return self.entry is not None

    def physical(self, va):
        return (self.entry.ppn << PAGE_BITS) | (va & ((1 << PAGE_BITS) - 1))


class Tlb:
    """The 32-entry TLB as software sees it: fill into the first free entry, else round robin."""

    def __init__(self):
        self.entries = [None] * TLB_ENTRIES
        self.pointer = 0
        self.replaced_by_capacity = False

    def copy(self):
        other = Tlb()
        other.entries = list(self.entries)
        other.pointer = self.pointer
        other.replaced_by_capacity = self.replaced_by_capacity
        return other

    def lookup(self, vpn, asid):
        found = [e for e in self.entries if e is not None and e.matches(vpn, asid)]
        if len(found) > 1:
            raise ModelError(f"two TLB entries match vpn {vpn:#x} asid {asid:#x}")
        return Translation(found[0] if found else None)

    def operate(self, op, vpn, asid, is_global, ppn, attr):
        if op not in (OP_FILL, OP_INVALIDATE_VPN, OP_INVALIDATE_ASID, OP_INVALIDATE_ALL):
            raise ModelError(f"unknown TLB operation {op}")
        for index, entry in enumerate(self.entries):
            if entry is None:
                continue
            if op == OP_FILL:
                # a global fill meets every entry of its VPN, whatever the ASID
                same_vpn = entry.vpn == vpn and (entry.is_global or is_global or entry.asid == asid)
                clear = same_vpn or entry.ppn == ppn
            elif op == OP_INVALIDATE_VPN:
                clear = entry.vpn == vpn and (entry.is_global or entry.asid == asid)
            elif op == OP_INVALIDATE_ASID:
                clear = not entry.is_global and entry.asid == asid
            else:
                clear = True
            if clear:
                self.entries[index] = None

        if op != OP_FILL:
            return
        new = TlbEntry(vpn, asid, bool(is_global), ppn, attr)
        if None in self.entries:
            self.entries[self.entries.index(None)] = new
            return
        self.entries[self.pointer] = new
        self.pointer = (self.pointer + 1) % TLB_ENTRIES
        self.replaced_by_capacity = True


class ModelError(Exception):
    pass


SIZE_BYTES = {0: 1, 1: 2, 2: 4, 3: 8}


@dataclass
class L1dModel:
    """Loads, stores, translation and TLB maintenance in the order the trace gives them.

    Bytes that no store wrote and no MEM line gave are unknown until the first hitting load
    reads them, which fixes their value.
    """

    asid: int = 0
    tlb: Tlb = field(default_factory=Tlb)
    memory: dict = field(default_factory=dict)

    # TRANSLATION
    def translate(self, va):
        return self.tlb.lookup(va >> PAGE_BITS, self.asid)

    def set_asid(self, asid):
        self.asid = asid

    def tlb_operation(self, op, vpn, asid, is_global, ppn, attr):
        self.tlb.operate(op, vpn, asid, is_global, ppn, attr)

    def reset(self):
        self.tlb = Tlb()
        self.memory = {}

    # MEMORY
    def preload(self, pa, data):
        for k in range(8):
            self.memory[(pa & ~7) + k] = (data >> (8 * k)) & 0xFF

    def read_bytes(self, pa, count):
        return [self.memory.get(pa + k) for k in range(count)]

    # LOAD
    def load_outcome(self, va, size, translation=None):
        """Cause the model expects (TLB miss or fault), or None when the load can hit."""
        translation = translation or self.translate(va)
        count = SIZE_BYTES[size]
        misaligned = va % count != 0
        if not translation.hit:
            return {CAUSE_TLB_MISS, CAUSE_FAULT} if misaligned else {CAUSE_TLB_MISS}
        if misaligned or not translation.entry.attr & ATTR_READ:
            return {CAUSE_FAULT}
        return None

    def load_value(self, va, size, signed, translation=None):
        """Physical address and expected data, or None for data while a byte is unknown."""
        translation = translation or self.translate(va)
        pa = translation.physical(va)
        raw = self.read_bytes(pa, SIZE_BYTES[size])
        return pa, None if None in raw else extend(raw, signed)

    def learn(self, pa, size, value):
        for k in range(SIZE_BYTES[size]):
            self.memory.setdefault(pa + k, (value >> (8 * k)) & 0xFF)


    # STORE
    def store_outcome(self, va, be, translation=None):
        translation = translation or self.translate(va)
        causes = set()
        if be == 0:
            causes.add(CAUSE_FAULT)
        if not translation.hit:
            causes.add(CAUSE_TLB_MISS)
        elif not translation.entry.attr & ATTR_WRITE:
            causes.add(CAUSE_FAULT)
        return causes or None

    def store(self, va, be, data, translation=None):
        translation = translation or self.translate(va)
        word = translation.physical(va) & ~7
        for k in range(8):
            if be >> k & 1:
                self.memory[word + k] = (data >> (8 * k)) & 0xFF


def extend(raw, signed):
    """Little-endian bytes to a 64-bit result, zero- or sign-extended."""
    value = sum(b << (8 * k) for k, b in enumerate(raw))
    if signed and value >> (8 * len(raw) - 1):
        value -= 1 << (8 * len(raw))
    return value & ((1 << 64) - 1)
