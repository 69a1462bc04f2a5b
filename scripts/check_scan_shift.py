#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CORE_CLOCK_BITS = 7                      # scan_in[6:0] on core_clk, scan_in[7] on fabric_clk
VT_SUFFIXES = ("L", "SL")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# NETLIST
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    problems = []
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split(None, 1)[0] in KEYWORDS:
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            problems.append(statement[:80])
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, aliases, problems


# Back through buffers and inverters to a scan flop's QN or the scan input port
def trace_back(net, drivers, instances, port):
    inversions = 0
    for _ in range(64):
        if net == port:
            return ("port", port), inversions
        if net not in drivers:
            return ("undriven", net), inversions
        name, pin = drivers[net]
        master = instances[name][0]
        if master.startswith("SDF") and pin == "QN":
            return ("flop", name), inversions
        if master.startswith(("BUF", "HB")):
            net = instances[name][1].get("A")
        elif master.startswith("INV"):
            inversions += 1
            net = instances[name][1].get("A")
        else:
            return ("cell", f"{name} ({master})"), inversions
    return ("loop", net), inversions


def net_drivers(instances, aliases):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    for port, net in aliases.items():
        if net in drivers and port not in drivers:
            drivers[port] = drivers[net]
    return drivers


# Each scan flop inverts, as do the inverters on its links
def chain_structure(instances, drivers, chain, flops):
    findings = []
    inversions = 0
    port = f"scan_in[{chain}]"
    expected = ("port", port)
    for position, flop in enumerate(flops):
        if flop not in instances:
            findings.append(f"position {position}: {flop} is not in the netlist")
            expected = ("flop", flop)
            continue
        master, pins = instances[flop]
        if not master.startswith("SDF") or "QN" not in pins:
            findings.append(f"position {position}: {flop} is a {master}, not a scan flop with QN")
        source, link_inversions = trace_back(pins.get("SI", ""), drivers, instances, port)
        if source != expected:
            findings.append(f"position {position}: SI of {flop} comes from {source[0]} {source[1]}, "
                            f"not from {expected[1]}")
        inversions += link_inversions + 1
        expected = ("flop", flop)
    out_port = f"scan_out[{chain}]"
    source, link_inversions = trace_back(out_port, drivers, instances, None)
    if source != expected:
        findings.append(f"{out_port} comes from {source[0]} {source[1]}, not from {expected[1]}")
    inversions += link_inversions
    return inversions % 2, findings


# CELL MODELS
# The kit's RVT models, with LVT and SLVT copies renamed from them
def write_cell_models(kit_folder, path, clock_to_q_ns):
    sources = sorted(name for name in os.listdir(kit_folder)
                     if name.endswith(".v") and "_RVT_" in name) + ["empty.v"]
    module = re.compile(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
    with open(path, "w") as models:
        for source in sources:
            with open(os.path.join(kit_folder, source)) as kit_file:
                text = kit_file.read()

            # With zero-delay cells, a flop behind a longer clock path would take its neighbour's new
            # value in the same edge, so every flop's output is delayed a little.
            text = re.sub(r"^(\s*)buf \((QN?), int_fwire_(IQN?)\);",
                          rf"\1buf #({clock_to_q_ns}) (\2, int_fwire_\3);", text, flags=re.M)
            models.write(f"// {source}\n{text}\n")
            for suffix in VT_SUFFIXES:
                for body in module.findall(text):
                    models.write("`celldefine\n" + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", body)
                                 + "\n`endcelldefine\n")


# PREPARE
def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                raise ValueError(f"{path}:{number}: unparsed line")
            chain, position = int(fields[0]), int(fields[1])
            if position != len(chains[chain]):
                raise ValueError(f"{path}:{number}: position {position} out of order")
            chains[chain].append(fields[2])
    return chains


# Alternating bits through every flop, then a single one walking the whole chain
def pattern(length, margin):
    alternating = [index % 2 for index in range(length + 1)]
    walking_one = [1] + [0] * (length + margin)
    return alternating + walking_one


def prepare(args):
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(8)):
        raise ValueError(f"{args.chains}: chains {sorted(chains)}, expected 0 to 7")
    instances, aliases, problems = read_netlist(args.netlist)
    drivers = net_drivers(instances, aliases)

    expected = {"netlist": args.netlist, "chains": {}, "findings": [f"unparsed statement: {statement}"
                                                                    for statement in problems]}
    stimulus = {}
    for chain, flops in sorted(chains.items()):
        polarity, findings = chain_structure(instances, drivers, chain, flops)
        expected["findings"] += [f"chain {chain}: {finding}" for finding in findings]
        stimulus[chain] = pattern(len(flops), args.margin)
        expected["chains"][chain] = {"length": len(flops), "inverting": polarity,
                                     "pattern": "".join(map(str, stimulus[chain]))}

    cycles = max(len(flops) + len(stimulus[chain]) for chain, flops in chains.items())
    expected["cycles"] = cycles
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_in.mem"), "w") as memory:
        for cycle in range(cycles + 1):
            bits = [stimulus[chain][cycle] if cycle < len(stimulus[chain]) else 0 for chain in range(8)]
            memory.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(os.path.join(args.out, "expected.json"), "w") as output:
        json.dump(expected, output, indent=1)

    models = os.path.join(args.out, "cells.v")
    write_cell_models(args.kit_models, models, args.clock_to_q_ns)
    with open(os.path.join(args.out, "files.f"), "w") as files:
        for path in [models] + args.model + [args.netlist, args.bench]:
            files.write(os.path.abspath(path) + "\n")
        files.write(f"+cycles={cycles}\n+stimulus={os.path.abspath(os.path.join(args.out, 'scan_in.mem'))}\n")
    print(f"scan-shift: {len(chains)} chains of {', '.join(str(len(chains[c])) for c in sorted(chains))} "
          f"flops, {cycles} shift cycles")
    return 0


# JUDGE
def read_samples(path):
    samples = {"CORE": {}, "FABRIC": {}}
    done = False
    with open(path, errors="replace") as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] in samples and fields[1].isdigit():
                samples[fields[0]][int(fields[1])] = fields[2]
            elif line.startswith("SHIFT DONE"):
                done = True
    return samples, done


def judge(args):
    with open(args.expected) as expected_file:
        expected = json.load(expected_file)
    failures = list(expected["findings"])
    status = open(args.status).read().strip() if os.path.exists(args.status) else "missing"
    if status != "0":
        failures.append(f"the simulator exited with status {status}")
    samples, done = read_samples(args.log)
    if not done:
        failures.append("the bench did not reach its end")

    cycles = expected["cycles"]
    for chain_key, chain in sorted(expected["chains"].items(), key=lambda item: int(item[0])):
        chain_number = int(chain_key)
        side, bit = ("CORE", CORE_CLOCK_BITS - 1 - chain_number) if chain_number < CORE_CLOCK_BITS else ("FABRIC", 0)
        stream = []
        for cycle in range(cycles + 1):
            word = samples[side].get(cycle)
            stream.append(word[bit] if word is not None and len(word) > bit else "?")
        length = chain["length"]
        sent = chain["pattern"]
        flip = {"0": "1", "1": "0"}

        def arrivals(latency):
            return [stream[latency + index] if latency + index <= cycles else "?" for index in range(len(sent))]

        wanted = [flip[bit_sent] if chain["inverting"] else bit_sent for bit_sent in sent]
        seen = arrivals(length)
        wrong = [index for index in range(len(sent)) if seen[index] != wanted[index]]
        polarity = "inverted" if chain["inverting"] else "true"
        if not wrong:
            print(f"scan-shift: chain {chain_number}: {len(sent)} bits out after {length} cycles, {polarity}")
            continue
        other = [latency for latency in range(max(0, length - 64), length + 65)
                 if latency != length and arrivals(latency) == wanted]
        note = f"; the pattern arrives after {other[0]} cycles instead" if other else ""
        first = wrong[0]
        failures.append(f"chain {chain_number}: {len(wrong)} of {len(sent)} bits wrong after {length} cycles "
                        f"({polarity}); first at bit {first}, expected {wanted[first]}, seen {seen[first]}{note}")

    for failure in failures:
        print(f"scan-shift: {failure}")
    if failures:
        print(f"scan-shift: FAIL on {expected['netlist']}")
        return 1
    print(f"scan-shift: PASS on {expected['netlist']}, every chain shifts at its length")
    return 0


# BAD INPUT
def cut(args):
    flops = read_chains(args.chains)[args.chain]
    flop = flops[args.position]
    with open(args.netlist) as netlist:
        text = netlist.read()
    start = max(text.find(f"\\{flop} "), text.find(f" {flop} ("))
    link = re.compile(r"\.SI\(([^()]*)\)").search(text, start, text.find(";", start)) if start >= 0 else None
    if not link:
        raise ValueError(f"{flop} has no SI in {args.netlist}")
    with open(args.out, "w") as output:
        output.write(text[:link.start()] + ".SI(1'b0)" + text[link.end():])
    print(f"scan-shift: SI of {flop}, position {args.position} of chain {args.chain}, tied low in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--kit-models", required=True)
    first.add_argument("--model", action="append", default=[], help="macro model, in compile order")
    first.add_argument("--bench", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--margin", type=int, default=16)
    first.add_argument("--clock-to-q-ns", type=float, default=0.02)
    second = steps.add_parser("judge")
    second.add_argument("--expected", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", required=True)
    third = steps.add_parser("cut")
    third.add_argument("--netlist", required=True)
    third.add_argument("--chains", required=True)
    third.add_argument("--chain", type=int, required=True)
    third.add_argument("--position", type=int, required=True)
    third.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        return {"prepare": prepare, "judge": judge, "cut": cut}[args.step](args)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan-shift: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
