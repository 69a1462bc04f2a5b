import argparse
import re


def sections(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = text.index("END %s" % name, start.end())
    return start, end


def rewrite_section(text, name, keep):
    start, end = sections(text, name)
    entries = re.findall(r"^\s*- .*?;\s*$", text[start.end():end], re.M | re.S)
    kept = [entry for entry in entries if keep(entry)]
    body = "".join(entry.rstrip() + "\n" for entry in kept)
    return text[:start.start()] + "%s %d ;\n" % (name, len(kept)) + body + text[end:]


def net_at(nets, position):
    line = nets.rfind("\n", 0, position) + 1
    while not nets[line:line + 300].lstrip().startswith("- "):
        line = nets.rfind("\n", 0, line - 1) + 1
    return nets[line:line + 300].split()[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--remove-group", type=int)
    parser.add_argument("--rail", help="INSTANCE/PIN of a spare input, and the rail after a colon")
    parser.add_argument("--lift-unlisted", metavar="USED",
                        help="the table of used spares; an unlisted spare of the first used group is lifted")
    args = parser.parse_args()
    text = open(args.def_in).read()

    if args.remove_group is not None:
        prefix = "spare_g%d_" % args.remove_group
        before = text.count("- " + prefix)
        text = rewrite_section(text, "COMPONENTS", lambda entry: not entry.split()[1].startswith(prefix))
        text = rewrite_section(text, "NETS", lambda entry: not entry.split()[1].startswith(prefix))
        if before == 0:
            raise SystemExit("no component or net starts with %s" % prefix)

    if args.rail:
        pin, rail = args.rail.split(":")
        instance, name = pin.split("/")
        connection = "( %s %s )" % (instance, name)
        start, end = sections(text, "NETS")
        nets = text[start.end():end]
        if connection not in nets:
            raise SystemExit("%s is on no net" % connection)
        text = text[:start.end()] + nets.replace(connection, "", 1) + text[end:]
        special = re.compile(r"^\s*- %s( |\n)" % re.escape(rail), re.M).search(text, text.index("\nSPECIALNETS "))
        if special is None:
            raise SystemExit("no special net %s" % rail)
        text = text[:special.end()] + connection + " " + text[special.end():]

    # UNLISTED SPARE LIFTED
    # The first input on a tie of the first used group that belongs to no listed spare moves to a net of the
    # first listed spare, which the fix has taken off the ties.
    if args.lift_unlisted:
        with open(args.lift_unlisted) as table:
            rows = [line.rstrip("\n").split("\t") for line in table][1:]
        if not rows or len(rows[0]) != 4:
            raise SystemExit("%s lists no used spare" % args.lift_unlisted)
        group, used = rows[0][0], rows[0][1]
        listed = {row[1] for row in rows}
        start, end = sections(text, "NETS")
        nets = text[start.end():end]
        tie_net = re.compile(r"spare_g%s_tie\d+_net$" % group)

        connection = None
        for head in re.finditer(r"^\s*- (spare_g%s_tie\d+_net)\s" % group, nets, re.M):
            entry = nets[head.end():nets.index(";", head.end())]
            for instance, pin in re.findall(r"\( (spare_g%s_\S+) (\S+) \)" % group, entry):
                if instance not in listed and not re.match(r"spare_g%s_tie\d+$" % group, instance):
                    connection = "( %s %s )" % (instance, pin)
                    break
            if connection:
                break
        if connection is None:
            raise SystemExit("group %s has no unlisted spare on its ties" % group)

        target = None
        for found in re.finditer(re.escape("( %s " % used), nets):
            name = net_at(nets, found.start())
            if not tie_net.match(name):
                target = name
                break
        if target is None:
            raise SystemExit("%s is on no net but its ties" % used)

        nets = nets.replace(connection, "", 1)
        head = re.compile(r"^\s*- %s( |\n)" % re.escape(target), re.M).search(nets)
        nets = nets[:head.end()] + connection + " " + nets[head.end():]
        text = text[:start.end()] + nets + text[end:]
        print("%s moved off its tie to %s" % (connection, target))

    open(args.def_out, "w").write(text)


if __name__ == "__main__":
    main()
