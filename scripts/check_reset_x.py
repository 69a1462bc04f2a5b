#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def prepare(args):
    with open(os.path.join(args.project, args.design)) as design_file:
        design = json.load(design_file)
    replaced = dict(item.split("=", 1) for item in args.replace)
    for path in replaced:
        if path not in design["files"]:
            raise ValueError(f"{path} is not a design file")
    files = args.model + [replaced.get(path, path) for path in design["files"]] + [args.bench]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        for path in files:
            full = os.path.join(args.project, path)
            if not os.path.exists(full):
                raise ValueError(f"{full} does not exist")
            listing.write(os.path.abspath(full) + "\n")
    for path, copy in replaced.items():
        print(f"reset-x: {path} taken from {copy}")
    return 0


def judge(args):
    status = open(args.status).read().strip() if os.path.exists(args.status) else "missing"
    failures = [] if status == "0" else [f"the simulator exited with status {status}"]
    done = None
    with open(args.log, errors="replace") as log:
        for line in log:
            if line.startswith("UNKNOWN "):
                failures.append(line[len("UNKNOWN "):].strip())
            match = re.match(r"RESET X DONE samples (\d+) unknown (\d+)", line)
            if match:
                done = (int(match.group(1)), int(match.group(2)))
    if done is None:
        failures.append("the bench did not reach its end")
    elif done[0] == 0:
        failures.append("no output was sampled")

    for failure in failures:
        print(f"reset-x: {failure}")
    if failures:
        print("reset-x: FAIL")
        return 1
    print(f"reset-x: PASS, {done[0]} samples of the control outputs after both resets, none unknown")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--project", required=True)
    first.add_argument("--design", default="design.json", help="design file of the level, in the project")
    first.add_argument("--model", action="append", default=[], help="cell or macro model, in compile order")
    first.add_argument("--bench", required=True)
    first.add_argument("--replace", action="append", default=[], help="DESIGN_FILE=COPY, to run a changed copy")
    first.add_argument("--out", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--log", required=True)
    second.add_argument("--status", required=True)
    args = parser.parse_args()

    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"reset-x: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
