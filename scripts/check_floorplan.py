import argparse
import math
import re
import sys

import odb

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 2.0
SENSOR_HALO_UM = 3.0
LOAD_PIN_START_UM = 3.0
LOAD_PIN_REACH_UM = 40.0
CHAIN_COUNT = 8
FABRIC_CHAIN = 7
CHAIN_SPREAD = 0.03
TOP_SIGNAL_LAYER = "M7"
NOTCH_LAYERS = ["M%d" % n for n in range(1, 10)]
NOTCH_PIN_CLEARANCE_PITCHES = 2
SENSOR_LAYERS = ["M1", "M2", "M3", "M4"]

NOTCH_EAST_PREFIXES = ("ld0_", "st_", "ctx_")
NOTCH_NORTH_PREFIXES = ("ld1_", "tlbf_")
SOUTH_PREFIXES = ("l2_",)

results = []


def check(name, passed, detail):
    results.append((name, bool(passed), detail))


def overlaps(a, b):
    """Open overlap of two (x0, y0, x1, y1) boxes: touching edges do not count."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def load(lefs, def_path):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise RuntimeError("cannot read %s" % def_path)
    return db, chip.getBlock()


class Outline:
    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()
        self.die = box_of(block.getDieArea())
        self.core = box_of(block.getCoreArea())
        width = self.die[2] - self.die[0]
        height = self.die[3] - self.die[1]
        self.corner = (self.die[0] + 2 * width // 3, self.die[1] + height // 2)
        self.notch = (self.corner[0], self.corner[1], self.die[2], self.die[3])
        self.l_area = (width * height - (self.die[2] - self.corner[0]) * (self.die[3] - self.corner[1])) / self.dbu ** 2

    def um(self, value):
        return value / self.dbu


def is_physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or \
        re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) is not None


# CONFIGURATION

def check_config(settings, outline):
    check("config: MAX_ROUTING_LAYER", settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          "MAX_ROUTING_LAYER = %s" % settings.get("MAX_ROUTING_LAYER"))
    die = [float(v) for v in settings["DIE_AREA"].split()]
    width, height = die[2] - die[0], die[3] - die[1]
    check("config: W = 2H", abs(width - 2 * height) < 1e-6, "DIE_AREA %.3f x %.3f um" % (width, height))
    layout_die = tuple(outline.um(v) for v in outline.die)
    check("config: DIE_AREA is the layout's die", all(abs(a - b) < 1e-6 for a, b in zip(die, layout_die)),
          "config %s, layout %s" % (die, layout_die))


# UTILIZATION

def check_utilization(block, outline, stage):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / outline.dbu ** 2
        if master.isBlock():
            macros += area
        elif not is_physical_only(master):
            cells += area
    percent = 100.0 * (cells + macros) / outline.l_area
    detail = "%s: cells %.1f um2 + macros %.1f um2 over the L's %.1f um2 = %.2f%%" % (
        stage, cells, macros, outline.l_area, percent)
    if stage == "floorplan":
        check("utilization of the L at floorplan", abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
              detail)
    else:
        check("utilization of the L, %s (reported)" % stage, True, detail)


# NOTCH

def check_notch(block, outline, stage):
    notch = outline.notch
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), notch)]
    check("%s: no rows in the notch" % stage, not rows, "%d rows, such as %s" % (len(rows), rows[:3]))

    cells = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()), notch)]
    check("%s: no cells in the notch" % stage, not cells, "%d instances, such as %s" % (len(cells), cells[:3]))

    wires = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box_of(shape), notch):
                    wires.append(net.getName())
                    break
        wire = net.getWire()
        if wire is not None:
            for shape in wire_shapes(wire):
                if overlaps(box_of(shape), notch):
                    wires.append(net.getName())
                    break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if overlaps(box_of(shape), notch):
                    wires.append(bterm.getName())
    check("%s: no wires or pins in the notch" % stage, not wires,
          "%d nets or pins, such as %s" % (len(wires), sorted(set(wires))[:3]))

    hard = [b for b in block.getBlockages() if not b.isSoft() and covers(box_of(b.getBBox()), notch)]
    check("%s: hard placement blockage over the notch" % stage, hard, "%d such blockages" % len(hard))

    tech = block.getTech()
    missing = []
    for name in NOTCH_LAYERS:
        clearance = NOTCH_PIN_CLEARANCE_PITCHES * tech.findLayer(name).getPitch()
        inner = (notch[0] + clearance, notch[1] + clearance, notch[2], notch[3])
        if not any(covers(box_of(o.getBBox()), inner) for o in block.getObstructions()
                   if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == name):
            missing.append(name)
    check("%s: routing obstruction over the notch on M1 to M9" % stage, not missing, "missing on %s" % missing)


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def wire_shapes(wire):
    shapes = []
    iterator = odb.dbWireShapeItr()
    iterator.begin(wire)
    shape = odb.dbShape()
    while iterator.next(shape):
        shapes.append(shape.getBox())
    return shapes


# SENSOR

def check_sensor(block, outline, stage):
    sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == "tsens_14x10"]
    check("%s: one sensor" % stage, len(sensors) == 1, "%d instances of tsens_14x10" % len(sensors))
    if len(sensors) != 1:
        return
    sensor = sensors[0]
    box = box_of(sensor.getBBox())
    check("%s: sensor's north-east corner on the inner corner" % stage, (box[2], box[3]) == outline.corner,
          "corner at (%.3f, %.3f), sensor reaches (%.3f, %.3f)" % (
              outline.um(outline.corner[0]), outline.um(outline.corner[1]), outline.um(box[2]), outline.um(box[3])))
    check("%s: sensor fixed" % stage, sensor.getPlacementStatus() in ("FIRM", "FIXED", "LOCKED", "COVER"),
          sensor.getPlacementStatus())

    halo = int(round(SENSOR_HALO_UM * outline.dbu))
    halo_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    hard = [b for b in block.getBlockages() if not b.isSoft() and covers(box_of(b.getBBox()), halo_box)]
    check("%s: hard blockage over the sensor and its 3 um halo" % stage, hard, "%d such blockages" % len(hard))
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), halo_box)]
    check("%s: no rows in the sensor halo" % stage, not rows, "%d rows, such as %s" % (len(rows), rows[:3]))
    cells = [inst.getName() for inst in block.getInsts()
             if inst != sensor and overlaps(box_of(inst.getBBox()), halo_box)]
    check("%s: no cells in the sensor halo" % stage, not cells, "%d instances, such as %s" % (len(cells), cells[:3]))

    missing = []
    for name in SENSOR_LAYERS:
        pin_strip = block.getTech().findLayer(name).getPitch() * 4 if name == "M4" else 0
        inner = (box[0] + pin_strip, box[1], box[2], box[3])
        if not any(covers(box_of(o.getBBox()), inner) for o in block.getObstructions()
                   if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == name):
            missing.append(name)
    check("%s: routing obstruction over the sensor on M1 to M4" % stage, not missing, "missing on %s" % missing)


# PINS

def pin_side(box, outline):
    die, corner = outline.die, outline.corner
    if box[2] == corner[0] and box[1] >= corner[1]:
        return "notch east-facing"
    if box[3] == corner[1] and box[0] >= corner[0]:
        return "notch north-facing"
    if box[1] == die[1]:
        return "south"
    if box[0] == die[0]:
        return "west"
    return "elsewhere"


def expected_side(name):
    if name.startswith(NOTCH_EAST_PREFIXES):
        return "notch east-facing"
    if name.startswith(NOTCH_NORTH_PREFIXES):
        return "notch north-facing"
    if name.startswith(SOUTH_PREFIXES):
        return "south"
    return "west"


def check_pins(block, outline, stage):
    wrong_side, wrong_layer, distance = [], [], {}
    layer_for = {"notch east-facing": "M4", "west": "M4", "notch north-facing": "M5", "south": "M5"}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not boxes:
            # The south and west pins are placed after a first placement, the notch pins with the floorplan.
            if stage != "floorplan" or expected_side(name).startswith("notch"):
                wrong_side.append("%s unplaced" % name)
            continue
        shape = boxes[0]
        box = box_of(shape)
        side = pin_side(box, outline)
        if side != expected_side(name):
            wrong_side.append("%s on %s" % (name, side))
        if shape.getTechLayer().getName() != layer_for.get(side):
            wrong_layer.append("%s on %s" % (name, shape.getTechLayer().getName()))
        if side == "notch east-facing":
            distance[name] = outline.um((box[1] + box[3]) / 2 - outline.corner[1])
        elif side == "notch north-facing":
            distance[name] = outline.um((box[0] + box[2]) / 2 - outline.corner[0])
    check("%s: pin sides by prefix" % stage, not wrong_side, "%d misplaced, such as %s" % (
        len(wrong_side), wrong_side[:4]))
    check("%s: pin layers M4 on vertical edges, M5 on horizontal ones" % stage, not wrong_layer,
          "%d on other layers, such as %s" % (len(wrong_layer), wrong_layer[:4]))

    for load, others in (("ld0_", ("st_", "ctx_")), ("ld1_", ("tlbf_",))):
        near = [d for n, d in distance.items() if n.startswith(load)]
        far = [d for n, d in distance.items() if n.startswith(others)]
        if not near:
            check("%s: %s pins near the inner corner" % (stage, load), False, "no %s pins on their edge" % load)
            continue
        start_ok = LOAD_PIN_START_UM <= min(near) <= LOAD_PIN_START_UM + 0.5
        check("%s: %s pins from 3 um to 40 um of the inner corner" % (stage, load),
              start_ok and max(near) <= LOAD_PIN_REACH_UM,
              "%.2f um to %.2f um" % (min(near), max(near)))
        check("%s: %s pins further out than %s" % (stage, "/".join(others), load),
              far and min(far) > max(near), "from %.2f um" % min(far) if far else "none")


# MACROS

def pin_edge(inst):
    """The memories carry their signal pins on the master's left edge."""
    return "right" if inst.getOrient() in ("MY", "R180") else "left"


def find(block, pattern):
    return [inst for inst in block.getInsts() if re.fullmatch(pattern, inst.getName())]


def distance_to(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def check_pair(insts, label, stage):
    """Two macros side by side with their pins facing the channel between them."""
    if len(insts) != 2:
        check("%s: %s is a pair" % (stage, label), False, "%d macros" % len(insts))
        return
    west, east = sorted(insts, key=lambda inst: inst.getBBox().xMin())
    channel = east.getBBox().xMin() - west.getBBox().xMax()
    check("%s: %s pins face its channel" % (stage, label),
          pin_edge(west) == "right" and pin_edge(east) == "left" and channel > 0,
          "%s %s, %s %s, channel %d dbu" % (west.getName(), west.getOrient(), east.getName(), east.getOrient(), channel))


def check_macros(block, outline, stage, cluster_reach, leg_ways):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    core = outline.core
    grid = max(block.getTech().getManufacturingGrid(), 1)
    problems = []
    for inst in macros:
        box = box_of(inst.getBBox())
        if not covers(core, box):
            problems.append("%s outside the core" % inst.getName())
        if box[0] % grid or box[1] % grid:
            problems.append("%s off the manufacturing grid" % inst.getName())
        if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED", "COVER"):
            problems.append("%s not fixed" % inst.getName())
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            if overlaps(box_of(first.getBBox()), box_of(second.getBBox())):
                problems.append("%s overlaps %s" % (first.getName(), second.getName()))
    check("%s: macros legal, fixed and inside the core" % stage, not problems, "; ".join(problems[:4]) or
          "%d macros" % len(macros))

    corner = outline.corner
    for way in range(4):
        banks = find(block, r"u_data[./]way%d_bank[0-3][./]u_macro" % way)
        if len(banks) != 4:
            check("%s: way %d cluster" % (stage, way), False, "%d data macros" % len(banks))
            continue
        # A stacked cluster pairs its lower and upper banks, a row cluster its west and east ones.
        ordered = sorted(banks, key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
        check_pair(ordered[:2], "way %d first pair" % way, stage)
        check_pair(ordered[2:], "way %d second pair" % way, stage)
        box = (min(i.getBBox().xMin() for i in banks), min(i.getBBox().yMin() for i in banks),
               max(i.getBBox().xMax() for i in banks), max(i.getBBox().yMax() for i in banks))
        if way in leg_ways:
            placed = box[0] >= corner[0] and box[3] <= corner[1]
            where = "in the leg south-east of the corner"
        else:
            placed = box[2] <= corner[0]
            where = "west of the corner"
        reach = outline.um(distance_to(box, corner))
        check("%s: way %d cluster %s, within %.0f um" % (stage, way, where, cluster_reach),
              placed and reach <= cluster_reach, "nearest point %.1f um from the corner" % reach)

    for copy, (label, test) in enumerate((
            ("north-west", lambda b: b[2] <= corner[0] and b[1] >= corner[1]),
            ("south-east", lambda b: b[0] >= corner[0] and b[3] <= corner[1]))):
        tags = find(block, r"u_tag[./]copy%d_ways(01|23)[./]u_macro" % copy)
        check_pair(tags, "tag copy %d" % copy, stage)
        inside = tags and all(test(box_of(t.getBBox())) for t in tags)
        check("%s: tag copy %d %s of the corner" % (stage, copy, label), inside,
              ", ".join("%s at (%.2f, %.2f)" % (t.getName(), outline.um(t.getBBox().xMin()),
                                                 outline.um(t.getBBox().yMin())) for t in tags))

    ppn = find(block, r"u_tlb[./]u_ppn[./]u_macro")
    check("%s: PPN macro on the south edge" % stage, len(ppn) == 1 and ppn[0].getBBox().yMin() <= core[1] + outline.dbu,
          ", ".join("%s at y %.3f" % (p.getName(), outline.um(p.getBBox().yMin())) for p in ppn) or "missing")


# SCAN

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def repeater(inst):
    """Buffers and inverters, clock inverters among them, that repair puts on a net; an inverter flips
    the polarity."""
    name = inst.getMaster().getName()
    if re.match(r"(BUF|HB)", name):
        return 0
    if re.match(r"(CK)?INV", name):
        return 1
    return None


def trace_back(net, polarity=0, depth=0):
    """(net name, polarity) of every net that feeds this one through repeaters, this one included."""
    found = [(net.getName(), polarity)]
    for bterm in net.getBTerms():
        found.append((bterm.getName(), polarity))
    source = driver(net)
    if source is None or depth > 40:
        return found
    flip = repeater(source.getInst())
    inputs = [i for i in source.getInst().getITerms() if i.isInputSignal() and i.getNet() is not None]
    if flip is not None and len(inputs) == 1:
        found += trace_back(inputs[0].getNet(), polarity ^ flip, depth + 1)
    return found


def reaches_output(net, port, polarity=0, depth=0):
    if any(b.getName() == port for b in net.getBTerms()):
        return polarity == 0
    if depth > 40:
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        flip = repeater(inst)
        if iterm.isInputSignal() and flip is not None:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None and \
                        reaches_output(output.getNet(), port, polarity ^ flip, depth + 1):
                    return True
    return False


def fed_by(net, source_name):
    return (source_name, 0) in trace_back(net)


def clock_roots(net, seen, depth=0):
    if net is None or depth > 12:
        return set()
    if net.getName() in seen:
        return seen[net.getName()]
    roots = {b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"}
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master == "tsens_14x10":
            roots.add("sensor")
        elif master.startswith(("ICG", "SDF")):
            roots |= clock_roots(inst.findITerm("CLK").getNet(), seen, depth + 1)
        else:
            for pin in inst.getITerms():
                if pin.isInputSignal():
                    roots |= clock_roots(pin.getNet(), seen, depth + 1)
    seen[net.getName()] = roots
    return roots


def check_scan(block, chains_path, spare_prefix):
    chains = {}
    with open(chains_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            raise RuntimeError("%s has no chain table" % chains_path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    check("scan: eight chains", sorted(chains) == list(range(CHAIN_COUNT)), "chains %s" % sorted(chains))

    # Spare flops stay out of the chains by plan.
    flops = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF") and not inst.getName().startswith(spare_prefix)}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
    check("scan: every flop is a scan flop", not plain, "%d plain flops, such as %s" % (len(plain), plain[:3]))
    listed = [name for chain in chains.values() for _, name in chain]
    unlisted = sorted(set(flops) - set(listed))
    doubled = len(listed) - len(set(listed))
    check("scan: each scan flop in exactly one chain", not unlisted and doubled == 0 and set(listed) <= set(flops),
          "%d left out, %d listed twice, %d unknown" % (len(unlisted), doubled, len(set(listed) - set(flops))))

    core_lengths = [len(chains.get(c, [])) for c in range(CHAIN_COUNT) if c != FABRIC_CHAIN]
    spread = (max(core_lengths) - min(core_lengths)) / max(min(core_lengths), 1) if core_lengths else 1
    check("scan: core_clk chains within %.0f%% of each other" % (100 * CHAIN_SPREAD), spread <= CHAIN_SPREAD,
          "lengths %s, chain %d has %d" % (core_lengths, FABRIC_CHAIN, len(chains.get(FABRIC_CHAIN, []))))

    seen = {}
    broken, wrong_clock, bad_end = [], [], []
    for chain, members in sorted(chains.items()):
        order = [name for _, name in sorted(members)]
        previous = None
        for position, name in enumerate(order):
            inst = flops.get(name)
            if inst is None:
                broken.append("%s missing" % name)
                break
            scan_in = inst.findITerm("SI").getNet()
            if scan_in is None:
                broken.append("%s SI open" % name)
            elif previous is None:
                if not fed_by(scan_in, "scan_in[%d]" % chain):
                    broken.append("chain %d does not start at scan_in[%d]" % (chain, chain))
            elif not fed_by(scan_in, previous.getName()):
                broken.append("%s SI is not fed by %s" % (name, order[position - 1]))
            previous = inst.findITerm("QN").getNet()
            roots = clock_roots(inst.findITerm("CLK").getNet(), seen)
            fabric = "fabric_clk" in roots or "sensor" in roots
            if (chain == FABRIC_CHAIN) != fabric or (not fabric and "core_clk" not in roots):
                wrong_clock.append("%s in chain %d clocked from %s" % (name, chain, sorted(roots)))
        if previous is None or not reaches_output(previous, "scan_out[%d]" % chain):
            broken.append("chain %d does not end at scan_out[%d]" % (chain, chain))
        if order and re.search(r"(^|[./])meta(\[|\$|$)", order[-1]):
            bad_end.append("chain %d ends on %s" % (chain, order[-1]))
    check("scan: chains stitched from scan_in to scan_out", not broken, "; ".join(broken[:4]) or "all linked")
    check("scan: chains 0 to 6 on core_clk, chain 7 on fabric_clk and the sensor domain", not wrong_clock,
          "; ".join(wrong_clock[:3]) or "all on their clock")
    check("scan: no chain ends on a synchronizer's first stage", not bad_end, "; ".join(bad_end) or "none")

    scan_enable = [name for name, inst in flops.items()
                   if inst.findITerm("SE").getNet() is None or
                   not fed_by(inst.findITerm("SE").getNet(), "scan_en")]
    check("scan: every SE on scan_en", not scan_enable, "%d not, such as %s" % (len(scan_enable), scan_enable[:3]))


def check_signal_layers(block, stage):
    high = set()
    top = block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
    check("%s: no signal wire above %s" % (stage, TOP_SIGNAL_LAYER), not high, "%d nets" % len(high))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True, help="scan chain order written by the stitch")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args(sys.argv[1:])

    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    for stage, path in (("floorplan", args.floorplan), ("placed", args.placed)):
        db, block = load(args.lef, path)
        outline = Outline(block)
        if stage == "floorplan":
            check_config(settings, outline)
        check_utilization(block, outline, stage)
        check_notch(block, outline, stage)
        check_sensor(block, outline, stage)
        check_pins(block, outline, stage)
        check_macros(block, outline, stage, float(settings["CLUSTER_REACH_UM"]),
                     [int(way) for way in settings.get("LEG_DATA_WAYS", "3").split()])
        check_signal_layers(block, stage)
        if stage == "placed":
            check_scan(block, args.chains, settings["SPARE_PREFIX"])
        db.destroy(db)

    for name, passed, detail in results:
        print("%s  %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    failed = sum(1 for _, passed, _ in results if not passed)
    print("%d checks, %d failed" % (len(results), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a check that cannot run fails
        print("FAIL  check_floorplan could not run: %r" % error)
        status = 2
    sys.exit(status)
