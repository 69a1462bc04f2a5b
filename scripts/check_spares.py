import argparse
import collections
import math
import re
import sys

import odb

TIE_MASTERS = ("TIELO", "TIEHI")
NOT_COUNTED = ("TAPCELL", "TIELO", "TIEHI", "FILLER", "DECAP")
SHARE_PCT = (1.0, 2.0)

results = []


def check(name, passed, detail):
    results.append((name, passed, detail))


# Settings of the flow, with make's line continuations joined
def read_config(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = " ".join(found.group(2).split())
    return settings


def load(lefs, def_path):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise RuntimeError("cannot read %s" % def_path)
    return db, chip.getBlock()


def cell_type(master_name):
    return re.sub(r"_ASAP7_75t_\w+$", "", master_name)


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def read_plan(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "instance", "master", "x_um", "y_um", "orient"]:
            raise RuntimeError("%s has no spare-cell table" % path)
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows:
        raise RuntimeError("%s lists no spare cell" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="the spare-cell table that the placement stage wrote")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    prefix = settings["SPARE_PREFIX"]
    mix = collections.Counter(settings["SPARE_MIX"].split())
    tie_type = cell_type(settings["SPARE_TIE"])
    tie_count = int(settings["SPARE_TIES"])
    reach = float(settings["SPARE_REACH"])
    plan = read_plan(args.plan)

    db, block = load(args.lef, args.def_path)
    micron = block.getDbUnitsPerMicron()
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

    # MIX AND COUNT
    groups = collections.defaultdict(list)
    for name, inst in instances.items():
        found = re.match(re.escape(prefix) + r"g(\d+)_", name)
        if found:
            groups[int(found.group(1))].append(inst)
        elif name.startswith(prefix):
            check("mix: spare names", False, "%s carries the prefix but names no group" % name)
    full = {}
    wrong = []
    for group, members in sorted(groups.items()):
        kinds = collections.Counter(cell_type(inst.getMaster().getName()) for inst in members)
        ties = kinds.pop(tie_type, 0)
        if kinds == mix and ties == tie_count:
            full[group] = members
        else:
            missing = mix - kinds
            extra = kinds - mix
            wrong.append("group %d: %s missing, %s extra, %d ties" % (group, dict(missing), dict(extra), ties))
    planned_groups = {int(row[0]) for row in plan}
    check("mix: every planned group full", not wrong and set(full) == planned_groups,
          "%d full of %d planned; %s" % (len(full), len(planned_groups), "; ".join(wrong[:4]) or "none other"))

    spares = sum(len(members) for members in groups.values())
    spare_logic = sum(1 for members in groups.values() for inst in members
                      if not cell_type(inst.getMaster().getName()).startswith(TIE_MASTERS))
    standard = sum(1 for inst in instances.values()
                   if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(NOT_COUNTED))
    share = 100.0 * spare_logic / standard if standard else 0.0
    check("count: spare share of the standard cells", SHARE_PCT[0] <= share <= SHARE_PCT[1],
          "%d spare cells and %d ties in %d groups; %d of %d standard cells, %.2f%%, plan %.0f to %.0f%%"
          % (spare_logic, spares - spare_logic, len(groups), spare_logic, standard, share, *SHARE_PCT))

    # REACH
    centers = []
    for members in full.values():
        xs = [center(inst.getBBox()) for inst in members]
        centers.append((sum(x for x, _ in xs) / len(xs), sum(y for _, y in xs) / len(xs)))
    registers = [inst for name, inst in instances.items()
                 if inst.getMaster().getName().startswith("SDF") and not name.startswith(prefix)]
    worst = (0.0, None)
    far = 0
    for inst in registers:
        x, y = center(inst.getBBox())
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centers), default=math.inf) / micron
        if distance > worst[0]:
            worst = (distance, inst.getName())
        if distance > reach:
            far += 1
    check("reach: every register within %.0f um of a full group" % reach, far == 0 and registers,
          "%d registers, %d beyond; farthest %s at %.1f um" % (len(registers), far, worst[1], worst[0]))

    # TIES AND OPEN OUTPUTS
    bad_inputs = []
    bad_outputs = []
    for members in groups.values():
        for inst in members:
            is_tie = cell_type(inst.getMaster().getName()).startswith(TIE_MASTERS)
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                label = "%s/%s" % (inst.getName(), mterm.getName())
                if iterm.isInputSignal():
                    drivers = [] if net is None else [
                        other for other in net.getITerms() if other.isOutputSignal()]
                    if net is None:
                        bad_inputs.append(label + " open")
                    elif net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
                        bad_inputs.append("%s on the rail %s" % (label, net.getName()))
                    elif len(drivers) != 1 or not cell_type(
                            drivers[0].getInst().getMaster().getName()).startswith(TIE_MASTERS) \
                            or not drivers[0].getInst().getName().startswith(prefix):
                        bad_inputs.append("%s on %s, not on its group's tie" % (label, net.getName()))
                elif iterm.isOutputSignal() and not is_tie and net is not None and len(net.getITerms()) > 1:
                    bad_outputs.append("%s drives %s" % (label, net.getName()))
    check("ties: every spare input on a tie cell", not bad_inputs,
          "%d wrong%s" % (len(bad_inputs), ", such as " + "; ".join(bad_inputs[:3]) if bad_inputs else ""))
    check("ties: every spare output open", not bad_outputs,
          "%d wrong%s" % (len(bad_outputs), ", such as " + "; ".join(bad_outputs[:3]) if bad_outputs else ""))

    # PLACES
    moved = []
    for group, name, master, x_um, y_um, orient in plan:
        inst = instances.get(name)
        if inst is None:
            moved.append(name + " missing")
            continue
        x, y = inst.getLocation()
        if inst.getMaster().getName() != master:
            moved.append("%s is %s, planned %s" % (name, inst.getMaster().getName(), master))
        elif abs(x / micron - float(x_um)) > 0.0005 or abs(y / micron - float(y_um)) > 0.0005 \
                or inst.getOrient() != orient:
            moved.append("%s at (%.3f, %.3f) %s, planned (%s, %s) %s"
                         % (name, x / micron, y / micron, inst.getOrient(), x_um, y_um, orient))
        elif inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            moved.append("%s is %s" % (name, inst.getPlacementStatus()))
    unplanned = sorted(set(name for name in instances if name.startswith(prefix)) - {row[1] for row in plan})
    check("place: every planned spare present, fixed and in its place", not moved and not unplanned,
          "%d of %d planned cells wrong, %d unplanned%s" % (
              len(moved), len(plan), len(unplanned),
              ", such as " + "; ".join((moved + unplanned)[:3]) if moved or unplanned else ""))
    db.destroy(db)

    for name, passed, detail in results:
        print("%s  %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    failed = [name for name, passed, _ in results if not passed]
    print("spare cells: %d of %d checks passed" % (len(results) - len(failed), len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
