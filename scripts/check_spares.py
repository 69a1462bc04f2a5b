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
notes = []


def check(name, passed, detail):
    results.append((name, passed, detail))


def examples(wrong):
    return "%d wrong%s" % (len(wrong), ", such as " + "; ".join(wrong[:3]) if wrong else "")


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


# The spares that a fix in metal took, with what each now does
def read_used(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "instance", "master", "use"]:
            raise RuntimeError("%s has no table of used spares" % path)
        rows = []
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not all(field.strip() for field in fields):
                raise RuntimeError("%s line %d is not a group, instance, master and use" % (path, number))
            rows.append(fields)
    if not rows:
        raise RuntimeError("%s lists no used spare" % path)
    return rows


def farthest(registers, centers, micron, reach):
    worst = (0.0, None)
    far = 0
    for inst in registers:
        x, y = center(inst.getBBox())
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centers), default=math.inf) / micron
        if distance > worst[0]:
            worst = (distance, inst.getName())
        if distance > reach:
            far += 1
    return far, worst


def net_ends(net):
    if net is None:
        return [], []
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + [
        pin for pin in net.getBTerms() if pin.getIoType() == "INPUT"]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + [
        pin for pin in net.getBTerms() if pin.getIoType() == "OUTPUT"]
    return drivers, loads


def is_spare_tie(inst, prefix):
    return inst.getName().startswith(prefix) and cell_type(inst.getMaster().getName()).startswith(TIE_MASTERS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="the spare-cell table that the placement stage wrote")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="the table of spares that a fix in metal used")
    args = parser.parse_args()

    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    prefix = settings["SPARE_PREFIX"]
    mix = collections.Counter(settings["SPARE_MIX"].split())
    tie_type = cell_type(settings["SPARE_TIE"])
    tie_count = int(settings["SPARE_TIES"])
    reach = float(settings["SPARE_REACH"])
    plan = read_plan(args.plan)
    used = read_used(args.used) if args.used else []
    used_names = {row[1] for row in used}
    plan_groups = {row[1]: int(row[0]) for row in plan}
    used_groups = sorted({plan_groups.get(name, int(group)) for group, name, _, _ in used})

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
    centers = {}
    for group, members in full.items():
        xs = [center(inst.getBBox()) for inst in members]
        centers[group] = (sum(x for x, _ in xs) / len(xs), sum(y for _, y in xs) / len(xs))
    registers = [inst for name, inst in instances.items()
                 if inst.getMaster().getName().startswith("SDF") and not name.startswith(prefix)]
    far, worst = farthest(registers, centers.values(), micron, reach)
    check("reach: every register within %.0f um of a full group" % reach, far == 0 and registers,
          "%d registers, %d beyond; farthest %s at %.1f um" % (len(registers), far, worst[1], worst[0]))

    # Reach without the used groups is reported only. A fix takes the group nearest its logic, so the
    # registers round it lose their nearest whole group by design.
    if used:
        whole = [point for group, point in centers.items() if group not in used_groups]
        far, worst = farthest(registers, whole, micron, reach)
        notes.append("reach over the %d groups with no used cell: %d registers, %d beyond %.0f um; farthest %s "
                     "at %.1f um" % (len(whole), len(registers), far, reach, worst[1], worst[0]))
        notes.append("that figure is not judged, because a fix in metal uses up the group nearest its logic "
                     "by design")

    # TIES AND OPEN OUTPUTS
    bad_inputs = []
    bad_outputs = []
    for members in groups.values():
        for inst in members:
            is_tie = cell_type(inst.getMaster().getName()).startswith(TIE_MASTERS)
            if inst.getName() in used_names and not is_tie:
                continue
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

    # USED SPARES
    if used:
        planned = {row[1]: row for row in plan}
        listed = collections.Counter(row[1] for row in used)
        wrong = ["%s listed %d times" % (name, count) for name, count in listed.items() if count > 1]
        for group, name, master, _ in used:
            row = planned.get(name)
            if row is None:
                wrong.append(name + " not in the plan")
            elif cell_type(row[2]).startswith(TIE_MASTERS):
                wrong.append(name + " is a tie")
            elif int(group) != int(row[0]) or master != row[2]:
                wrong.append("%s listed as %s in group %s, planned as %s in group %s"
                             % (name, master, group, row[2], row[0]))
            elif name not in instances:
                wrong.append(name + " missing")
            elif instances[name].getMaster().getName() != master:
                wrong.append("%s is %s" % (name, instances[name].getMaster().getName()))
        check("used: every listed spare planned in its group with its master", not wrong,
              "%d listed in group%s %s; %s" % (len(listed), "s" if len(used_groups) > 1 else "",
                                                ", ".join(map(str, used_groups)), examples(wrong)))

        # A lifted input must be driven by exactly one design driver. A rail is wrong too, since the kit's
        # gates take constants through tie cells only.
        tied = []
        bad_inputs = []
        bad_outputs = []
        for name in sorted(listed):
            inst = instances.get(name)
            if inst is None or is_spare_tie(inst, prefix):
                continue
            lifted = 0
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                label = "%s/%s" % (name, mterm.getName())
                drivers, loads = net_ends(net)
                if iterm.isInputSignal():
                    if net is None:
                        bad_inputs.append(label + " open")
                    elif net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
                        bad_inputs.append("%s on the rail %s" % (label, net.getName()))
                    elif len(drivers) != 1:
                        bad_inputs.append("%s on %s with %d drivers" % (label, net.getName(), len(drivers)))
                    elif not isinstance(drivers[0], odb.dbITerm) or not is_spare_tie(drivers[0].getInst(), prefix):
                        lifted += 1
                elif iterm.isOutputSignal():
                    if not loads:
                        bad_outputs.append(label + " drives no load")
                    elif len(drivers) != 1:
                        bad_outputs.append("%s shares %s with %d other drivers"
                                           % (label, net.getName(), len(drivers) - 1))
            if not lifted:
                tied.append(name)
        check("used: every listed spare has an input off the ties", not tied and not bad_inputs,
              "%d still wholly on ties%s; %s" % (len(tied), " (" + ", ".join(tied[:3]) + ")" if tied else "",
                                                 examples(bad_inputs)))
        check("used: every listed spare output drives a load", not bad_outputs, examples(bad_outputs))

        # What is left for the next fix
        order = list(dict.fromkeys(settings["SPARE_MIX"].split()))
        for group in used_groups:
            taken = [name for group_text, name, _, _ in used if plan_groups.get(name, int(group_text)) == group]
            left = mix - collections.Counter(cell_type(planned[name][2]) for name in set(taken) if name in planned)
            notes.append("group %d used: %s; left %s" % (
                group, ", ".join(sorted(set(taken))), ", ".join("%s %d" % (kind, left[kind]) for kind in order)))
    db.destroy(db)

    for name, passed, detail in results:
        print("%s  %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    for note in notes:
        print("INFO  " + note)
    failed = [name for name, passed, _ in results if not passed]
    print("spare cells: %d of %d checks passed" % (len(results) - len(failed), len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
