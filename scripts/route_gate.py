#!/usr/bin/env python3
"""Fail on router violations or negative slack of a routed stage that the pending list does not name.

The stage is the routing stage or the ECO round after it; where a log reports slack twice, before
and after a repair, the last report counts.

A row keyed '*', which says that any item may be listed, names no item, so it is not taken as one."""
import argparse
import fnmatch
import re
import sys

SCENES = {"ss": ("func", "ss"), "ff": ("func", "ff"), "shift_ss": ("shift", "ss"), "shift_ff": ("shift", "ff")}
SLACK = re.compile(r"^slack (\S+)\s+setup\s+(\S+) tns\s+(\S+) hold\s+(\S+) tns\s+(\S+)$")
VIOLATIONS = re.compile(r"^(?:route|eco): (\d+) router violations$")


def pending_keys(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                key = line.split()[0]
                if key != "*":
                    keys.append(key)
    return keys


def listed(keys, item):
    return any(fnmatch.fnmatchcase(item, key) for key in keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the routing stage or its ECO round")
    parser.add_argument("--pending", required=True, nargs="+", help="the lists of open items")
    parser.add_argument("--name", default="sf_slice")
    args = parser.parse_args()

    keys = [key for path in args.pending for key in pending_keys(path)]
    violations = []
    slack = {}
    with open(args.log) as log:
        for line in log:
            line = line.strip()
            match = VIOLATIONS.match(line)
            if match:
                violations.append(int(match.group(1)))
            match = SLACK.match(line)
            if match and match.group(1) in SCENES:
                try:
                    slack[match.group(1)] = (float(match.group(2)), float(match.group(4)))
                except ValueError:
                    sys.exit(f"route gate: unreadable slack line: {line}")

    failed = []
    passed = 0
    if len(violations) != 1:
        sys.exit(f"route gate: expected one router violation count in {args.log}, found {len(violations)}")
    if violations[0] == 0:
        passed += 1
    elif listed(keys, f"{args.name}:routing") or listed(keys, f"{args.name}:routing:*"):
        print(f"route gate: {violations[0]} router violations, listed as pending")
        passed += 1
    else:
        failed.append(f"{violations[0]} router violations")

    for scene, (mode, corner) in SCENES.items():
        if scene not in slack:
            sys.exit(f"route gate: no slack line for scene {scene} in {args.log}")
        for check, value in zip(("setup", "hold"), slack[scene]):
            item = f"{args.name}:slack:{check}/{mode}/{corner.upper()}"
            if value >= 0:
                passed += 1
            elif listed(keys, item) or listed(keys, f"{args.name}:slack"):
                print(f"route gate: {check} {value} ps in {mode} at {corner}, listed as pending")
                passed += 1
            else:
                failed.append(f"{check} slack {value} ps in {mode} at {corner}")

    for reason in failed:
        print(f"route gate: {reason}")
    print(f"route gate: {passed} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
