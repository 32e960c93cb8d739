#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile


def edit_def(text, fault):
    kind, *words = fault.split()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if kind == "outline":
        x1, y1 = (round(float(word) * units) for word in words)
        return re.sub(r"^DIEAREA .*$", f"DIEAREA ( {die[0]} {die[1]} ) ( {x1} {y1} ) ;", text, count=1, flags=re.M)
    if kind in ("move", "swap", "drop", "layer"):
        return edit_port(text, kind, words, units)
    if kind == "pin":
        name, edge = words
        pattern = re.compile(rf"(- {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )\S+", re.S)
        match = pattern.search(text)
        x, y = int(match.group(2)), int(match.group(3))
        x, y, orient = {"north": (x, die[3] - 100, "S"), "south": (die[2] // 2, die[1] + 100, "N"),
                        "west": (die[0] + 100, die[3] // 2, "E")}[edge]
        return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}{orient}" + text[match.end():]
    bank, master = words[0], words[1]
    pattern = re.compile(rf"(- (\S*?bank[^0-9\s]*{bank}[^0-9\s]\S*) {master} .*?\+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)", re.S)
    match = pattern.search(text)
    x, y, orient = int(match.group(3)), int(match.group(4)), match.group(6)
    if kind == "orient":
        orient = words[2]
    elif kind == "shift":
        x += round(float(words[2]) * units)
        y += round(float(words[3]) * units)
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(5)}{orient}" + text[match.end():]


def port_item(text, name):
    match = re.search(rf"^ *- {re.escape(name)} \+ NET [^;]*;\n", text, re.M)
    if not match:
        raise ValueError(f"no port {name}")
    return match


def edit_port(text, kind, words, units):
    match = port_item(text, words[0])
    item = match.group(0)
    if kind == "drop":
        text = text[:match.start()] + text[match.end():]
        return re.sub(r"^PINS (\d+) ;", lambda count: f"PINS {int(count.group(1)) - 1} ;", text, count=1, flags=re.M)
    if kind == "move":
        dx, dy = (round(float(word) * units) for word in words[1:])
        place = lambda found: f"{found.group(1)}{int(found.group(2)) + dx} {int(found.group(3)) + dy}"
        item = re.sub(r"(\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", place, item)
    elif kind == "layer":
        item = re.sub(r"\+ LAYER \S+", f"+ LAYER {words[1]}", item)
    else:
        # the two ports trade their shapes and locations
        other = port_item(text, words[1])
        first_head, first_body = re.match(r"(.*?)(\+ PORT.*)", item, re.S).groups()
        second_head, second_body = re.match(r"(.*?)(\+ PORT.*)", other.group(0), re.S).groups()
        edits = sorted([(match, first_head + second_body), (other, second_head + first_body)],
                       key=lambda edit: edit[0].start(), reverse=True)
        for found, replacement in edits:
            text = text[:found.start()] + replacement + text[found.end():]
        return text
    return text[:match.start()] + item + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-table", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    placed = open(args.placed_def).read()
    settings = open(args.settings).read()
    missed = []
    cases = [line.split("|") for line in open(args.cases) if line.strip() and not line.startswith("#")]
    for expected, fault in cases:
        expected, fault = expected.strip(), fault.strip()
        with tempfile.TemporaryDirectory(dir=args.work) as folder:
            def_path = os.path.join(folder, "placed.def")
            settings_path = os.path.join(folder, "flow.mk")
            if fault.startswith("setting "):
                name, value = fault.split()[1:]
                edited, count = re.subn(rf"^(export {name} :?= ).*$", rf"\g<1>{value}", settings, flags=re.M)
                if count != 1:
                    raise ValueError(f"no setting {name}")
                open(settings_path, "w").write(edited)
                open(def_path, "w").write(placed)
            else:
                open(settings_path, "w").write(settings)
                open(def_path, "w").write(edit_def(placed, fault))
            result = subprocess.run(
                [sys.executable, os.path.join(os.path.dirname(__file__), "check_floorplan.py"),
                 "--settings", settings_path, "--floorplan-def", args.floorplan_def,
                 "--def", def_path, "--lef", *args.lef, "--pin-table", args.pin_table],
                capture_output=True, text=True)
        failed = [line[5:].split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        caught = result.returncode == 1 and all(name.strip() in failed for name in expected.split(","))
        print(f"{'caught' if caught else 'MISSED'} {fault}: failed {', '.join(failed) or 'nothing'}")
        if not caught:
            missed.append(fault)
    if missed:
        print(f"the floorplan check missed {len(missed)} of {len(cases)} faults")
        return 1
    print(f"the floorplan check caught all {len(cases)} faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
