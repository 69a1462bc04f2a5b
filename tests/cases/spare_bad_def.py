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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--remove-group", type=int)
    parser.add_argument("--rail", help="INSTANCE/PIN of a spare input, and the rail after a colon")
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

    open(args.def_out, "w").write(text)


if __name__ == "__main__":
    main()
