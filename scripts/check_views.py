import argparse
import os
import re
import sys

SIGNAL_LAYERS = ["M%d" % n for n in range(1, 8)]  # the block's own routing
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
CLOCK_PORT = ("minimum_period", "min_clock_tree_path", "max_clock_tree_path")
REFERENCE_SLEW_PS = 0.0
REFERENCE_LOAD_FF = 5.0  # the constraints' output load
TOLERANCE_UM = 0.0005
SHOWN_PINS = ["ld0_resp_data[0]", "ld0_req_va[0]", "core_clk"]

results = []


def check(name, passed, detail):
    results.append((name, bool(passed), detail))


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# GEOMETRY
def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    """Open overlap: boxes that only touch do not overlap."""
    return a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM and \
        a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM


def union_area(boxes):
    edges = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def covers_exactly(boxes, parts):
    """The boxes lie on the parts and fill them."""
    inside = all(any(box[0] >= part[0] - TOLERANCE_UM and box[1] >= part[1] - TOLERANCE_UM and
                     box[2] <= part[2] + TOLERANCE_UM and box[3] <= part[3] + TOLERANCE_UM for part in parts)
                 or area(box) == 0 for box in boxes)
    return inside and abs(union_area(boxes) - sum(area(part) for part in parts)) < TOLERANCE_UM


# LEF
def read_lef(path, cell):
    with open(path) as handle:
        words = re.sub(r"#[^\n]*", " ", handle.read()).replace(";", " ; ").split()
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    starts = [index for index, word in enumerate(words[:-1]) if word == "MACRO" and words[index + 1] == cell]
    if len(starts) != 1:
        raise ValueError("%s has %d macros %s, not one" % (path, len(starts), cell))
    position = starts[0] + 2
    section = pin_name = layer = None
    while position < len(words):
        word = words[position]
        following = words[position + 1] if position + 1 < len(words) else None
        if word == "PIN" and section is None:
            pin_name = following
            macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
            position += 2
        elif word == "OBS" and section is None:
            section = "obs"
            position += 1
        elif word == "PORT":
            position += 1
        elif word == "END" and section == "pin" and following == pin_name:
            section = None
            position += 2
        elif word == "END" and section is None and following == cell:
            return macro
        elif word == "END":
            # end of a port or of the obstructions
            section = None if section == "obs" else section
            position += 1
        else:
            end = words.index(";", position)
            statement = words[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword == "SIZE" and section is None:
                macro["size"] = (float(statement[1]), float(statement[3]))
            elif keyword == "ORIGIN" and section is None:
                macro["origin"] = (float(statement[1]), float(statement[2]))
            elif keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in statement[-4:])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if section == "pin":
                    macro["pins"][pin_name]["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif keyword in ("POLYGON", "PATH"):
                raise ValueError("%s: %s shapes are not read by this check" % (path, keyword))
            elif keyword == "DIRECTION" and section == "pin":
                macro["pins"][pin_name]["direction"] = statement[1].lower()
            elif keyword == "USE" and section == "pin":
                macro["pins"][pin_name]["use"] = statement[1]
    raise ValueError("%s: macro %s has no end" % (path, cell))


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_groups(path):
    """Nested groups as [type, arguments, attributes, subgroups]."""
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read())
                  if not token.startswith("/*") and token != "\\\n"]
    root = ["root", [], {}, []]
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            stack[-1][2][name] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = [name, arguments, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2][name] = arguments
                position = end + 1
        else:
            raise ValueError("%s: unparsed Liberty token %r" % (path, token))
    if len(stack) != 1:
        raise ValueError("%s: unbalanced braces" % path)
    return root


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Model:
    def __init__(self, path, cell):
        root = liberty_groups(path)
        if len(root[3]) != 1 or root[3][0][0] != "library":
            raise ValueError("%s holds no single library" % path)
        library = root[3][0]
        self.time_scale = {"1ps": 1.0, "1ns": 1000.0}[library[2].get("time_unit", "")]
        capacitance = [word.lower() for word in library[2].get("capacitive_load_unit", [])]
        self.load_scale = {("1", "ff"): 1.0, ("1", "pf"): 1000.0}[tuple(capacitance)]
        self.templates = {group[1][0]: group for group in library[3] if group[0].endswith("_template")}
        cells = [group for group in library[3] if group[0] == "cell" and group[1] == [cell]]
        if len(cells) != 1:
            raise ValueError("%s has no cell %s" % (path, cell))
        self.pins = {}
        self.power_pins = set()
        for group in cells[0][3]:
            if group[0] == "pg_pin":
                self.power_pins.add(group[1][0])
            members = group[3] if group[0] == "bus" else [group]
            for member in members:
                if member[0] == "pin":
                    self.pins[member[1][0]] = member

    def value(self, table):
        """The table's value at the reference slew and load, in ps."""
        settings = dict(self.templates[table[1][0]][2]) if table[1] and table[1][0] in self.templates else {}
        settings.update(table[2])
        rows = [numbers(row) for row in settings["values"]]
        axes = []
        for number in ("1", "2"):
            if "variable_" + number in settings:
                variable = settings["variable_" + number]
                point = REFERENCE_LOAD_FF / self.load_scale if "capacitance" in variable \
                    else REFERENCE_SLEW_PS / self.time_scale
                axes.append((numbers(settings["index_" + number][0]), point))
        if not axes:
            return rows[0][0] * self.time_scale
        if len(axes) == 1:
            return interpolate(axes[0][0], rows[0], axes[0][1]) * self.time_scale
        line = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], line, axes[0][1]) * self.time_scale

    def arcs(self, pin_name, kinds):
        """{(related pin, timing type, early or late, table): ps} of the pin's arcs of the given kinds."""
        found = {}
        for timing in self.pins[pin_name][3]:
            if timing[0] != "timing" or timing[2].get("timing_type") not in kinds:
                continue
            # The models keep their early arcs in the groups that carry an sdf_cond.
            side = "early" if "sdf_cond" in timing[2] else "late"
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    key = (timing[2].get("related_pin", "-"), timing[2]["timing_type"], side, table[0])
                    found[key] = self.value(table)
        return found


# NETLIST
def netlist_ports(path, cell):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(cell), text, re.S)
    if not found:
        raise ValueError("%s has no module %s" % (path, cell))
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 found.group(1), re.M):
        for name in names.replace(",", " ").split():
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    return ports


# CONSTRAINTS
PORT_DELAYS = ("set_input_delay", "set_output_delay")
DELAY_OPTIONS = ("-clock", "-reference_pin")  # the options that take a value
READING_COMMANDS = {"source", "open", "exec", "load", "package", "file", "glob", "cd", "socket"}
ARRIVAL_TOLERANCE_PS = 0.011  # two decimals on each resolved delay


def statements(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.strip().startswith("#")]


def is_number(token):
    return re.match(r"^-?\d+(?:\.\d*)?$", token) is not None


def tcl_words(line):
    found, current, depth = [], "", 0
    for character in line:
        if character.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
            continue
        depth += (character in "{[") - (character in "}]")
        current += character
    if current:
        found.append(current)
    return found


def delay_value(words):
    """The value of a port delay: its first word that is neither an option, an option's value nor a flag."""
    position = 1
    while position < len(words):
        word = words[position]
        if word in DELAY_OPTIONS:
            position += 2
        elif word.startswith("-") and not is_number(word):
            position += 1
        else:
            return position
    return None


def expected_views_sdc(functional, core_period):
    """The functional statements as the views' SDC must hold them: a string where a statement stays, and
    (command, clock, words) where a port delay counted from the mean arrival must be resolved."""
    expected, arrival_clocks, inside_tree, inside_period = [], {}, False, False
    for line in functional:
        if inside_period:
            inside_period = line != "}"
            continue
        if line == "if {[info exists ::env(CORE_PERIOD)]} {":
            inside_period = True
            continue
        if re.match(r"^set core_period \S+$", line):
            expected.append("set core_period %s" % core_period)
            continue
        if inside_tree:
            if line == "}":
                inside_tree = False
            else:
                expected.append(line)
            continue
        if re.match(r"^if \{.*::clock_tree_built.*\} \{$", line):
            inside_tree = True
            continue
        if line.startswith("set_driving_cell") or line.startswith("source "):
            continue
        found = re.match(r"^set (\w+) \[at_mean_arrival (\w+)\]$", line)
        if found:
            arrival_clocks[found.group(1)] = found.group(2)
            continue
        found = re.match(r"^(%s) \{\*\}\$(\w+) (.*)$" % "|".join(PORT_DELAYS), line)
        if found and found.group(2) in arrival_clocks:
            expected.append((found.group(1), arrival_clocks[found.group(2)], found.group(3).split()))
            continue
        expected.append(line)
    return expected


def resolved_arrival(entry, line):
    """(clock, -max or -min, mean arrival) implied by a resolved port delay, or None if it does not match."""
    command, clock, rest = entry
    words = line.split()
    if words[:3] != [command, "-clock", clock] or len(words) != len(rest) + 3:
        return None
    budget = next((index for index, word in enumerate(rest) if is_number(word)), None)
    sides = [word for word in rest if word in ("-max", "-min")]
    if budget is None or len(sides) != 1 or not is_number(words[budget + 3]):
        return None
    if any(word != rest[index] for index, word in enumerate(words[3:]) if index != budget):
        return None
    resolved = float(words[budget + 3])
    arrival = resolved - float(rest[budget]) if command == "set_input_delay" else float(rest[budget]) - resolved
    return clock, sides[0], arrival


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings, for the die area; a later file overrides an earlier one")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist, for the block's ports")
    parser.add_argument("--liberty", action="append", required=True,
                        help="CORNER=FILE, from the slowest corner to the fastest")
    parser.add_argument("--functional-sdc", required=True)
    parser.add_argument("--core-period", required=True, help="core_clk period of the views' speed grade, in ps")
    parser.add_argument("--views-sdc", required=True)
    parser.add_argument("--cell", default="toliara_l1d")
    parser.add_argument("--show", action="append", help="pin whose arcs are printed for each corner")
    args = parser.parse_args()

    # OUTLINE
    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    die = tuple(float(value) for value in settings["DIE_AREA"].split())
    width, height = die[2] - die[0], die[3] - die[1]
    notch = (die[0] + 2 * width / 3, die[1] + height / 2, die[2], die[3])
    outline = [(die[0], die[1], notch[0], die[3]), (notch[0], die[1], die[2], notch[1])]
    macro = read_lef(args.lef, args.cell)
    size_ok = macro["size"] is not None and abs(macro["size"][0] - width) < TOLERANCE_UM and \
        abs(macro["size"][1] - height) < TOLERANCE_UM and macro["origin"] == (die[0], die[1])
    check("size", size_ok, "SIZE %s and ORIGIN %s for a die of %g x %g um" % (macro["size"], macro["origin"],
                                                                              width, height))

    obstructions = macro["obstructions"]
    if "OVERLAP" in obstructions:
        outline_layers = ["OVERLAP"]
    else:
        outline_layers = SIGNAL_LAYERS
    wrong = [layer for layer in outline_layers if not covers_exactly(obstructions.get(layer, []), outline)]
    check("outline", not wrong, "obstructions on %s cover the L of %g um2 exactly%s"
          % (" ".join(outline_layers), sum(area(part) for part in outline),
             "" if not wrong else ", except on " + " ".join(wrong)))

    in_notch = ["%s %s" % (layer, box) for layer, boxes in sorted(obstructions.items()) for box in boxes
                if overlap(box, notch)]
    check("notch_obstructions", not in_notch, "%d obstruction rectangles on %d layers, %d in the notch %s%s"
          % (sum(len(boxes) for boxes in obstructions.values()), len(obstructions), len(in_notch), notch,
             "".join("\n      " + line for line in in_notch[:10])))
    pins_in_notch = ["%s on %s %s" % (name, layer, box) for name, pin in sorted(macro["pins"].items())
                     for layer, box in pin["shapes"] if overlap(box, notch)]
    check("notch_pins", not pins_in_notch, "%d pins, %d shapes in the notch%s"
          % (len(macro["pins"]), len(pins_in_notch), "".join("\n      " + line for line in pins_in_notch[:10])))

    # PINS
    ports = netlist_ports(args.netlist, args.cell)
    check("netlist_ports", len(ports) > 0, "%d port bits in %s" % (len(ports), args.netlist))
    lef_signals = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(lef_signals) if ports[name] != lef_signals[name])
    power = [name for name, use in POWER_PINS.items() if macro["pins"].get(name, {}).get("use") != use]
    check("lef_pins", not (missing or extra or turned or power),
          "%d signal pins; missing %s, not in the netlist %s, direction differs %s, power pins missing %s"
          % (len(lef_signals), missing[:5], extra[:5], turned[:5], power))

    models = []
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        model = Model(path, args.cell)
        models.append((corner, model))
        missing = sorted(set(ports) - set(model.pins))
        extra = sorted(set(model.pins) - set(ports))
        turned = sorted(name for name in set(ports) & set(model.pins)
                        if model.pins[name][2].get("direction") != ports[name])
        power = sorted(set(POWER_PINS) - model.power_pins)
        check("liberty_pins/%s" % corner, not (missing or extra or turned or power),
              "%d pins in %s; missing %s, not in the netlist %s, direction differs %s, power pins missing %s"
              % (len(model.pins), path, missing[:5], extra[:5], turned[:5], power))

    # CORNERS
    # Every corner's clock-to-output must lie below each slower corner's, arc by arc, and so must the clock
    # ports' insertion delays and least periods, or corners were mixed. With both corners loaded, the router's
    # fast model kept the slow least period.
    pairs = [(models[slower], models[faster]) for faster in range(len(models)) for slower in range(faster)]
    for item, kinds in (("clock_to_output", CLOCK_TO_OUTPUT), ("clock_ports", CLOCK_PORT)):
        for (slow_corner, slow), (fast_corner, fast) in pairs:
            compared = 0
            wrong = []
            for name in sorted(ports):
                if name not in slow.pins or name not in fast.pins:
                    continue
                slow_arcs = slow.arcs(name, kinds)
                fast_arcs = fast.arcs(name, kinds)
                for key, slow_value in sorted(slow_arcs.items(), key=str):
                    compared += 1
                    if key not in fast_arcs or fast_arcs[key] >= slow_value:
                        fast_value = "none" if key not in fast_arcs else "%.2f" % fast_arcs[key]
                        wrong.append("%s %s: %s ps at %s, %.2f ps at %s" % (
                            name, " ".join(str(word) for word in key), fast_value, fast_corner, slow_value,
                            slow_corner))
            check("%s/%s_below_%s" % (item, fast_corner, slow_corner), compared and not wrong,
                  "%d arcs at %g ps input slew and %g fF, %d not faster%s"
                  % (compared, REFERENCE_SLEW_PS, REFERENCE_LOAD_FF, len(wrong),
                     "".join("\n      " + line for line in wrong[:10])))

    # CONSTRAINTS
    # Every statement of the functional SDC stays, except its drivers, the sourced helper, the condition on
    # the built tree and the session's choice of the period, which becomes the grade's number. A port delay counted from the mean arrival must name its clock and a number, and every
    # such delay of a clock and side must imply the same positive arrival.
    expected = expected_views_sdc(statements(args.functional_sdc), args.core_period)
    views = statements(args.views_sdc)
    drivers = [line for line in views if line.startswith("set_driving_cell")]
    differ = []
    arrivals = {}
    for entry, line in zip(expected, views):
        if isinstance(entry, str):
            if entry != line:
                differ.append((entry, line))
            continue
        found = resolved_arrival(entry, line)
        if found is None:
            differ.append(("%s -clock %s %s" % (entry[0], entry[1], " ".join(entry[2])), line))
        else:
            arrivals.setdefault(found[:2], []).append(found[2])
    spread = {key: max(values) - min(values) for key, values in arrivals.items()}
    uneven = sorted("%s %s %.2f to %.2f ps" % (key + (min(values), max(values))) for key, values in arrivals.items()
                    if spread[key] > ARRIVAL_TOLERANCE_PS or min(values) <= 0)
    resolved = sum(len(values) for values in arrivals.values())
    check("views_sdc", not drivers and not differ and not uneven and len(views) == len(expected) and resolved,
          "%d statements; set_driving_cell %d times, %d port delays resolved, %d more or fewer than the functional "
          "SDC as resolved, first difference %s; mean arrivals %s%s"
          % (len(views), len(drivers), resolved, len(views) - len(expected), differ[:1],
             ", ".join("%s %s %.2f ps" % (key + (sum(values) / len(values),))
                       for key, values in sorted(arrivals.items())) or "none",
             "; uneven or not positive: " + "; ".join(uneven) if uneven else ""))

    # The views' SDC must read in a session of its own: no file read or named, no helper called, and every
    # port delay a plain number.
    with open(args.views_sdc) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    reading = []
    paths = []
    helpers = []
    unresolved = []
    for line in lines:
        tokens = [token for token in re.split(r"[\s\[\]{}\"();]+", line) if token]
        paths += [line for token in tokens if re.match(r"^(/.|\./|\.\./|~|\$(::)?env\b)", token)][:1]
        if line.startswith("#"):
            continue
        commands = [name.lstrip(":") for name in re.findall(r"(?:^|[\[;{])\s*([\w:]+)", line)]
        reading += [line for name in commands if name in READING_COMMANDS or name.startswith("read_")][:1]
        helpers += [line] if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line) else []
        words = tcl_words(line)
        if words and words[0] in PORT_DELAYS:
            value = delay_value(words)
            if value is None or not is_number(words[value]):
                unresolved.append(line)
    check("views_sdc_standalone", not (reading or paths or helpers or unresolved),
          "%d lines; %d read a file, %d paths named, %d call the mean arrival helper, %d port delays not a number%s"
          % (len(lines), len(reading), len(paths), len(helpers), len(unresolved),
             "".join("\n      " + line for line in (reading + paths + helpers + unresolved)[:10])))

    # FIGURES
    print("abstract %s: %d bytes, %d pins" % (args.lef, os.path.getsize(args.lef), len(macro["pins"])))
    for name in args.show or SHOWN_PINS:
        for corner, model in models:
            if name not in model.pins:
                print("  %s %s: no such pin" % (corner, name))
                continue
            kinds = CLOCK_TO_OUTPUT + CLOCK_PORT + ("setup_rising", "hold_rising")
            for key, value in sorted(model.arcs(name, kinds).items(), key=str):
                print("  %s %s %s: %.1f ps" % (corner, name, " ".join(str(word) for word in key), value))

    for name, passed, detail in results:
        print("%s  %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    failed = sum(1 for _, passed, _ in results if not passed)
    print("%d checks, %d failed" % (len(results), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a check that cannot run fails
        print("FAIL  check_views could not run: %r" % error)
        status = 2
    sys.exit(status)
