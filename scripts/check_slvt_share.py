#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_masters(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = collections.Counter()
    problems = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue

        # endmodule closes without a semicolon, so it can lead the next statement
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            problems.append(statement[:80])
            continue
        masters[match.group(1)] += 1
    return masters, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--design", required=True, help="design.json, for the macro names")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        masters, problems = read_masters(args.netlist)
        with open(args.design) as design:
            macros = set(json.load(design)["macros"])
    except (OSError, KeyError, ValueError) as error:
        print(f"slvt-share: FAIL, cannot read the inputs: {error}")
        return 1
    for statement in problems:
        print(f"slvt-share: unparsed statement: {statement}")

    # SPLIT BY VT
    by_vt = collections.Counter()
    skipped = collections.Counter()
    unknown = []
    for master, count in masters.items():
        suffix = VT_SUFFIX.search(master)
        if master in macros:
            skipped["macros"] += count
        elif suffix and PHYSICAL.match(master):
            skipped["taps, fill and decaps"] += count
        elif suffix:
            by_vt[VT_NAMES[suffix.group(1)]] += count
        else:
            unknown.append(master)
    for master in sorted(unknown):
        print(f"slvt-share: cell {master} has no Vt suffix and is no macro")

    total = sum(by_vt.values())
    print(f"slvt-share: {args.netlist}")
    for vt in ("SLVT", "LVT", "RVT"):
        share = 100.0 * by_vt[vt] / total if total else 0.0
        print(f"  {vt:5s} {by_vt[vt]:7d}  {share:5.1f}%")
    print(f"  total {total:7d}")
    for kind, count in sorted(skipped.items()):
        print(f"  not counted: {count} {kind}")

    if problems or unknown or total == 0:
        print("slvt-share: FAIL, the netlist was not read in full")
        return 1
    share = 100.0 * by_vt["SLVT"] / total
    if share > args.limit_pct:
        print(f"slvt-share: FAIL, SLVT is {share:.1f}% of cells, over {args.limit_pct:g}%")
        return 1
    print(f"slvt-share: PASS, SLVT is {share:.1f}% of cells, at most {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
