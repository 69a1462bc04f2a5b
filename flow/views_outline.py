import argparse
import re
import sys

# The tech LEF has no OVERLAP layer, so the obstructions alone carry the outline. Every layer is closed over
# the L and open over the notch.
SENSOR_HALO_UM = 3.0
SENSOR_ROUTING_LAYERS = ["M1", "M2", "M3", "M4"]  # no signal routing below M5 over the sensor
SENSOR_CELL_LAYER = "M1"  # cells and their rails


def read_geometry(path):
    boxes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                raise ValueError("unparsed geometry line: %r" % line)
            if words[0] in boxes:
                raise ValueError("%s given twice in %s" % (words[0], path))
            boxes[words[0]] = tuple(float(word) for word in words[1:])
    for name in ("die", "notch", "sensor"):
        if name not in boxes:
            raise ValueError("%s has no %s line" % (path, name))
    return boxes


def intersection(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def inside_outline(box, parts):
    """The pieces of a box that lie on the L."""
    return [piece for piece in (intersection(box, part) for part in parts) if piece]


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def rect_line(box):
    return "     RECT  %s ;" % " ".join(number(value) for value in box)


def read_obstructions(body):
    layers = []
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layers.append((words[1], []))
        elif words[0] == "RECT" and len(words) == 5 and layers:
            layers[-1][1].append(tuple(float(word) for word in words[1:]))
        else:
            raise ValueError("unparsed obstruction statement: %r" % statement.strip())
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF as the router wrote it")
    parser.add_argument("--geometry", required=True, help="die, notch and sensor boxes in microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    boxes = read_geometry(args.geometry)
    die, notch, sensor = boxes["die"], boxes["notch"], boxes["sensor"]
    if not (die[0] < notch[0] < die[2] and die[1] < notch[1] < die[3] and notch[2:] == die[2:]):
        raise ValueError("the notch %s is not the north-east corner of the die %s" % (notch, die))
    parts = [(die[0], die[1], notch[0], die[3]), (notch[0], die[1], die[2], notch[1])]

    with open(args.abstract) as handle:
        text = handle.read()
    found = list(re.finditer(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S))
    if len(found) != 1:
        raise ValueError("%s has %d obstruction sections, not one" % (args.abstract, len(found)))
    layers = read_obstructions(found[0].group(1))
    if not layers:
        raise ValueError("%s has no obstruction layer" % args.abstract)

    # OUTLINE
    lines = ["  OBS"]
    names = []
    for name, rects in layers:
        pieces = []
        for rect in rects:
            pieces += [piece for piece in inside_outline(rect, parts) if piece not in pieces]
        lines.append("    LAYER %s ;" % name)
        lines += [rect_line(piece) for piece in pieces]
        names.append(name)

    # SENSOR KEEP-OUTS
    missing = [name for name in SENSOR_ROUTING_LAYERS if name not in names]
    if missing:
        raise ValueError("the abstract has no obstruction layer %s" % " ".join(missing))
    halo = (sensor[0] - SENSOR_HALO_UM, sensor[1] - SENSOR_HALO_UM,
            sensor[2] + SENSOR_HALO_UM, sensor[3] + SENSOR_HALO_UM)
    lines.append("    # sensor keep-outs: no cells within %s um, no routing below M5 over it" % number(SENSOR_HALO_UM))
    for name in SENSOR_ROUTING_LAYERS:
        lines.append("    LAYER %s ;" % name)
        if name == SENSOR_CELL_LAYER:
            lines += [rect_line(piece) for piece in inside_outline(halo, parts)]
        lines += [rect_line(piece) for piece in inside_outline(sensor, parts)]
    lines.append("  END")

    with open(args.out, "w") as handle:
        handle.write(text[:found[0].start()] + "\n".join(lines) + "\n" + text[found[0].end():])
    print("views_outline: %s, %d obstruction layers on the L, sensor keep-outs on %s"
          % (args.out, len(layers), " ".join(SENSOR_ROUTING_LAYERS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
