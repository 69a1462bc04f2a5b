#!/usr/bin/env python3
import argparse
import csv
import gzip
import math
import os
import re
import sys

COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")


def nominal_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path} states no nom_voltage")


# The die's bounding box and the placement of the one instance of master, in microns
def read_layout(path, master):
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    placed = re.findall(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\b.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                        text, flags=re.M)
    if len(placed) != 1:
        raise ValueError(f"{path} places {len(placed)} instances of {master}, not one")
    name, x, y, orientation = placed[0]
    return box, (name.replace("\\", ""), int(x) / scale, int(y) / scale, orientation)


def read_voltages(path):
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} lacks the columns {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["Instance"].replace("\\", ""), row["Terminal"], float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line")
    if not rows:
        raise ValueError(f"{path} holds no node")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="folder with NET.voltage.csv of each supply net")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the drop was computed on")
    parser.add_argument("--liberty", required=True, help="a cell library of the corner that the drop was computed at")
    parser.add_argument("--sensor-master", default="tsens_14x10")
    parser.add_argument("--power-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--nearest", type=int, default=4, help="nodes taken round the inner corner")
    args = parser.parse_args()

    try:
        supply = nominal_voltage(args.liberty)
        box, (sensor, sensor_x, sensor_y, orientation) = read_layout(args.layout, args.sensor_master)
        nodes = {net: read_voltages(os.path.join(args.ir_dir, f"{net}.voltage.csv"))
                 for net in (args.power_net, args.ground_net)}
    except (OSError, ValueError) as error:
        print(f"sensor-ir: FAIL, {error}")
        return 1

    # INNER CORNER
    # The notch takes the north-east third of the width and half of the height.
    width, height = box[2] - box[0], box[3] - box[1]
    corner = (box[0] + 2 * width / 3, box[1] + height / 2)
    print(f"sensor-ir: supply {supply:g} V from {os.path.basename(args.liberty)}, limit {args.limit_pct:g}% "
          f"({10 * supply * args.limit_pct:.2f} mV) at the sensor's pins")
    print(f"sensor-ir: {sensor} at ({sensor_x:g}, {sensor_y:g}) {orientation}, inner corner C at "
          f"({corner[0]:g}, {corner[1]:g})")

    failures = []
    for net, rows in nodes.items():
        is_power = net == args.power_net
        lowest, highest = min(row[4] for row in rows), max(row[4] for row in rows)
        if not (0 <= lowest and highest <= supply):
            failures.append(f"{net} runs from {lowest:g} to {highest:g} V, outside 0 to {supply:g} V, "
                            "so it was not computed at this supply")
            continue

        def drop(row):
            return supply - row[4] if is_power else row[4]

        # SENSOR PINS
        pins = [row for row in rows if row[0] == sensor]
        if not pins:
            failures.append(f"{net} has no node on {sensor}")
        for row in pins:
            share = 100 * drop(row) / supply
            verdict = "over the limit" if share > args.limit_pct else "within the limit"
            print(f"  {net:4s} {sensor}/{row[1]} at ({row[2]:g}, {row[3]:g}): {1000 * drop(row):.3f} mV, "
                  f"{share:.3f}%, {verdict}")
            if share > args.limit_pct:
                failures.append(f"{net} drops by {share:.3f}% at {sensor}/{row[1]}, over {args.limit_pct:g}%")

        # NODES ROUND C
        others = sorted((math.dist(corner, row[2:4]), row) for row in rows if row[0] != sensor)[:args.nearest]
        if not others:
            failures.append(f"{net} has no node near C")
            continue
        worst = max(others, key=lambda entry: drop(entry[1]))
        print(f"  {net:4s} C: worst of the {len(others)} nearest nodes ({others[0][0]:.2f} to {others[-1][0]:.2f} um "
              f"away) is {1000 * drop(worst[1]):.3f} mV, {100 * drop(worst[1]) / supply:.3f}%, at "
              f"{worst[1][0]}/{worst[1][1]}")

    for failure in failures:
        print(f"sensor-ir: {failure}")
    if failures:
        print(f"sensor-ir: FAIL on {args.ir_dir}")
        return 1
    print(f"sensor-ir: PASS on {args.ir_dir}, the drop at the sensor's pins is within {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
