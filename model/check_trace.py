#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from l1d_model import (  # noqa: E402
    CAUSE_CONFLICT, CAUSE_FAULT, CAUSE_LINE_MISS, CAUSE_TLB_MISS, PAGE_BITS, SIZE_BYTES, L1dModel,
    ModelError, Translation, extend,
)

NUMBER = r"(0x[0-9a-fA-F]+|[0-9]+)"
PATTERNS = {
    "ASID": re.compile(rf"ASID asid={NUMBER}$"),
    "TLBF": re.compile(
        rf"TLBF op={NUMBER} vpn={NUMBER} asid={NUMBER} global=([01]) ppn={NUMBER} attr={NUMBER}$"),
    "TLBDONE": re.compile(r"TLBDONE$"),
    "MEM": re.compile(rf"MEM pa={NUMBER} data={NUMBER}$"),
    "RESET": re.compile(r"RESET$"),
    "ST": re.compile(rf"ST va={NUMBER} be={NUMBER} data={NUMBER} -> (ok|replay cause={NUMBER})$"),
    "LD": re.compile(
        rf"LD([01]) va={NUMBER} size=([0-3]) signed=([01]) -> (hit data={NUMBER}|replay cause={NUMBER})$"),
}

# Order of events that share a cycle. A load does not see a store accepted in its own cycle but
# sees the whole result of a TLB operation that completes in it, and that operation ends before
# the next one, accepted back to back in the same cycle, begins.
RANK = {"RESET": 0, "TLBDONE": 1, "ASID": 2, "MEM": 3, "LD": 4, "ST": 5, "TLBF": 6}


def number(text):
    return int(text, 0)


def parse(lines):
    events = []
    for line_number, line in enumerate(lines, 1):
        if not line.startswith("TRACE "):
            continue
        fields = line[len("TRACE "):].strip().split(" ", 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise ValueError(f"line {line_number}: cannot parse {line.strip()!r}")
        cycle, body = int(fields[0]), fields[1]
        kind = "LD" if body.startswith("LD") else body.split(" ", 1)[0]
        match = PATTERNS.get(kind) and PATTERNS[kind].match(body)
        if not match:
            raise ValueError(f"line {line_number}: cannot parse {line.strip()!r}")
        events.append((cycle, RANK[kind], line_number, kind, match.groups(), line.strip()))
    if not events:
        raise ValueError("no TRACE lines")
    events.sort()
    return events


class Checker:
    def __init__(self):
        self.model = L1dModel()
        self.previous_tlb = None      # TLB before an operation that has not finished
        self.removed = []             # entries of previous_tlb that the operation removes
        self.errors = []
        self.loads = 0
        self.hits = 0
        self.stores = 0

    def fail(self, text, line):
        self.errors.append(f"{text}: {line}")

    def translations(self, va):
        current = self.model.translate(va)
        if self.previous_tlb is None:
            return [current]
        previous = self.previous_tlb.lookup(va >> PAGE_BITS, self.model.asid)
        options = [current, previous]

        # A removed entry is cleared well before the new one is written, so an access in
        # between misses even when the operation leaves a matching entry (a duplicate fill).
        if any(entry is previous.entry for entry in self.removed):
            options.append(Translation())
        return options

    def end_operation(self):
        self.previous_tlb = None
        self.removed = []

    def begin_operation(self, op, vpn, asid, is_global, ppn, attr):
        self.previous_tlb = self.model.tlb.copy()
        self.model.tlb_operation(op, vpn, asid, is_global, ppn, attr)
        kept = self.model.tlb.entries
        self.removed = [entry for index, entry in enumerate(self.previous_tlb.entries)
                        if entry is not None and kept[index] is not entry]

    def capacity_unsure(self):
        tlbs = [self.model.tlb] + ([self.previous_tlb] if self.previous_tlb else [])
        return any(t.replaced_by_capacity for t in tlbs)

    # EVENTS
    def load(self, groups, line):
        _, va, size, signed, outcome, data, cause = groups
        va, size, signed = number(va), int(size), signed == "1"
        self.loads += 1
        options = self.translations(va)

        if outcome.startswith("hit"):
            self.hits += 1
            value = number(data)
            count = SIZE_BYTES[size]
            got = [(value >> (8 * k)) & 0xFF for k in range(count)]
            if extend(got, signed) != value:
                self.fail(f"load data {value:#x} is not extended from {count} bytes", line)
                return
            mismatch = None
            for translation in options:
                if self.model.load_outcome(va, size, translation) is not None:
                    continue
                pa = translation.physical(va)
                known = self.model.read_bytes(pa, count)
                if all(k is None or k == g for k, g in zip(known, got)):
                    self.model.learn(pa, size, value)
                    return
                expected = " ".join("--" if k is None else f"{k:02x}" for k in known)
                mismatch = mismatch or f"load data {value:#x}, model bytes {expected} at pa {pa:#x}"
            self.fail(mismatch or "load hit where the model has no readable translation", line)
            return

        cause = number(cause)
        expected = [self.model.load_outcome(va, size, t) for t in options]
        if cause in (CAUSE_LINE_MISS, CAUSE_CONFLICT):
            if not any(e is None for e in expected):
                self.fail(f"replay cause {cause} where the model expects {sorted(expected[0])}", line)
            return
        if any(e is not None and cause in e for e in expected):
            return
        if cause == CAUSE_TLB_MISS and self.capacity_unsure():
            return
        self.fail(f"replay cause {cause} where the model expects "
                  f"{'a hit' if expected[0] is None else sorted(expected[0])}", line)

    def store(self, groups, line):
        va, be, data, outcome, cause = groups
        va, be, data = number(va), number(be), number(data)
        self.stores += 1
        options = self.translations(va)

        if outcome == "ok":
            for translation in options:
                if self.model.store_outcome(va, be, translation) is None:
                    self.model.store(va, be, data, translation)
                    return
            self.fail("store taken where the model expects a replay", line)
            return

        cause = number(cause)
        if cause not in (CAUSE_TLB_MISS, CAUSE_FAULT):
            self.fail(f"store replay cause {cause} is never given", line)
            return
        expected = [self.model.store_outcome(va, be, t) for t in options]
        if any(e is not None and cause in e for e in expected):
            return
        if cause == CAUSE_TLB_MISS and self.capacity_unsure():
            return
        self.fail(f"store replay cause {cause} where the model takes the store", line)

    def run(self, events):
        for cycle, _, _, kind, groups, line in events:
            try:
                if kind == "LD":
                    self.load(groups, line)
                elif kind == "ST":
                    self.store(groups, line)
                elif kind == "ASID":
                    self.model.set_asid(number(groups[0]))
                elif kind == "MEM":
                    self.model.preload(number(groups[0]), number(groups[1]))
                elif kind == "RESET":
                    self.model.reset()
                    self.end_operation()
                elif kind == "TLBF":
                    op, vpn, asid, is_global, ppn, attr = groups
                    self.begin_operation(number(op), number(vpn), number(asid),
                                         is_global == "1", number(ppn), number(attr))
                elif kind == "TLBDONE":
                    self.end_operation()
            except ModelError as error:
                self.fail(str(error), line)
        return not self.errors


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a testbench trace against the reference model.")
    parser.add_argument("trace", help="simulation log holding TRACE lines")
    parser.add_argument("--max-errors", type=int, default=20)
    args = parser.parse_args(argv)

    try:
        events = parse(Path(args.trace).read_text().splitlines())
    except (OSError, ValueError) as error:
        print(f"check_trace: FAIL {error}")
        return 1

    checker = Checker()
    passed = checker.run(events)
    for text in checker.errors[:args.max_errors]:
        print(f"check_trace: {text}")
    print(f"check_trace: {'PASS' if passed else 'FAIL'} {checker.loads} loads "
          f"({checker.hits} hits), {checker.stores} stores, {len(checker.errors)} errors")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
