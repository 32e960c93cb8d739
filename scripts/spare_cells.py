#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

TIE = re.compile(r"^TIE(HI|LO)")
# taps and fill carry no logic and need no spare nearby
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use)
            masters[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": kind.group(1) if kind else "", "pins": pins}
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1).split(";")


def read_def(path, prefix):
    # Every component is read for the coverage, but only the nets that touch a spare.
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for item in section(text, "COMPONENTS"):
        fields = item.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name = fields[1].replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        if place:
            components[name] = (fields[2], place.group(1), float(place.group(2)) / units,
                                float(place.group(3)) / units)
        else:
            components[name] = (fields[2], "UNPLACED", None, None)
    nets = {}
    marker = f"( {prefix}"
    for item in section(text, "NETS"):
        if marker not in item:
            continue
        fields = item.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        connections = item.split(" + ")[0]
        nets[fields[1].replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return components, nets


def parse_group(entries):
    required = Counter()
    masters = {}
    for entry in entries:
        kind, master = entry.split(":")
        required[kind] += 1
        masters[kind] = master
    return required, masters


def nearest(points, centres, reach):
    # Centres are binned at the reach, so a point only looks at the nine bins around it, and
    # a point with no centre there is measured against all of them. Distances are Manhattan.
    bins = defaultdict(list)
    for index, (x, y) in enumerate(centres):
        bins[(int(x // reach), int(y // reach))].append(index)
    for x, y in points:
        bin_x, bin_y = int(x // reach), int(y // reach)
        candidates = [index for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                      for index in bins.get((bin_x + dx, bin_y + dy), [])]
        if not candidates:
            candidates = range(len(centres))
        yield min((abs(x - centres[index][0]) + abs(y - centres[index][1]), index) for index in candidates)


def check(args):
    masters = read_lef(args.lef)
    components, nets = read_def(args.def_path, args.prefix)
    required, required_masters = parse_group(args.group)
    name_pattern = re.compile(rf"^{re.escape(args.prefix)}g(\d+)_([a-z]+\d*)(?:_(\d+))?$")
    failures = []

    def report(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    # spares by group
    groups = defaultdict(list)
    odd_names = []
    for name, (master, status, x, y) in components.items():
        if not name.startswith(args.prefix):
            continue
        match = name_pattern.match(name)
        if not match or master not in masters:
            odd_names.append(name)
            continue
        groups[int(match.group(1))].append((name, match.group(2), master))
    spares = {name for members in groups.values() for name, _, _ in members}
    if not spares:
        print(f"spare cells: FAIL, no {args.prefix}* cells in {args.def_path}")
        return 1

    # standard-cell area and the cells to cover
    cell_area = 0.0
    spare_area = 0.0
    points = []
    point_names = []
    for name, (master, status, x, y) in components.items():
        lef = masters.get(master)
        if lef is None:
            raise ValueError(f"{name}: no LEF view of {master}")
        if not lef["class"].startswith("CORE") or lef["class"] in PHYSICAL_CLASSES:
            continue
        area = lef["width"] * lef["height"]
        if name in spares:
            spare_area += area
            continue
        cell_area += area
        if x is None:
            raise ValueError(f"{name} is not placed")
        points.append((x + lef["width"] / 2, y + lef["height"] / 2))
        point_names.append(name)

    # listing
    kinds = Counter(kind for members in groups.values() for _, kind, _ in members)
    print(f"design       {args.def_path}")
    print(f"groups       {len(groups)}")
    print(f"cells        {len(spares)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"spare area   {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of the {cell_area:.1f} um2 "
          f"of other standard cells (taps and fill left out)")

    # make-up
    incomplete = []
    for group, members in sorted(groups.items()):
        found = Counter(kind for _, kind, _ in members)
        ties = [name for name, kind, master in members if TIE.match(master)]
        wrong = [name for name, kind, master in members
                 if kind in required_masters and master != required_masters[kind]]
        missing = required - found
        extra = {kind: count for kind, count in (found - required).items() if not kind.startswith("tie")}
        if missing or extra or wrong or len(ties) != 1:
            detail = []
            if missing:
                detail.append("no " + ", ".join(sorted(missing.elements())))
            if extra or wrong:
                detail.append("unexpected " + ", ".join(sorted(wrong + list(extra))))
            if len(ties) != 1:
                detail.append(f"{len(ties)} tie cells")
            incomplete.append(f"g{group} ({'; '.join(detail)})")
    if odd_names:
        incomplete.append(f"{len(odd_names)} cells named outside the pattern, {odd_names[0]} the first")
    report("groups complete", not incomplete,
           f"{len(groups) - len(incomplete)} of {len(groups)} groups hold "
           + ", ".join(f"{count} {kind}" for kind, count in sorted(required.items())) + " and a tie cell"
           + (f"; {', '.join(incomplete[:5])}" if incomplete else ""))

    # connections
    net_of = {}
    ties_on = defaultdict(list)
    connected_outputs = []
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in spares:
                net_of[(inst, pin)] = net
                if TIE.match(components[inst][0]):
                    ties_on[net].append(inst)
    tie_count = 0
    untied = []
    clock_pins = 0
    unclocked = []
    used = set(args.used or [])
    undeclared = sorted(used - spares)
    unused = []
    for name in sorted(used & spares):
        master = components[name][0]
        outputs = [pin for pin, (direction, use) in masters[master]["pins"].items() if direction == "OUTPUT"]
        if not any(net_of.get((name, pin)) for pin in outputs):
            unused.append(name)
    for name in sorted(spares - used):
        master = components[name][0]
        for pin, (direction, use) in masters[master]["pins"].items():
            net = net_of.get((name, pin))
            if TIE.match(master):
                continue
            if direction == "OUTPUT":
                if net is not None:
                    connected_outputs.append(f"{name}/{pin} on {net}")
            elif use == "CLOCK":
                clock_pins += 1
                if net is None or ties_on.get(net):
                    unclocked.append(f"{name}/{pin}")
            else:
                tie_count += 1
                if net is None or not ties_on.get(net):
                    untied.append(f"{name}/{pin}" + (f" on {net}" if net else " open"))
    report("outputs open", not connected_outputs,
           f"{len(connected_outputs)} spare outputs on a net" +
           (f", {', '.join(connected_outputs[:3])}" if connected_outputs else ""))
    report("inputs tied", not untied,
           f"{tie_count - len(untied)} of {tie_count} spare inputs on a tie net" +
           (f", not {', '.join(untied[:3])}" if untied else ""))
    if used:
        report("used as declared", not unused and not undeclared,
               f"{len(used) - len(unused) - len(undeclared)} of {len(used)} spares that a change uses drive a net"
               + (f", not {', '.join(unused[:3])}" if unused else "")
               + (f", no such spare {', '.join(undeclared[:3])}" if undeclared else ""))
    report("flop clocks", not unclocked,
           f"{clock_pins - len(unclocked)} of {clock_pins} spare clock pins on a clock net" +
           (f", not {', '.join(unclocked[:3])}" if unclocked else ""))

    unlocked = [name for name in sorted(spares) if components[name][1] != "FIXED"]
    report("placement locked", not unlocked,
           f"{len(spares) - len(unlocked)} of {len(spares)} spares fixed" +
           (f", not {', '.join(unlocked[:3])}" if unlocked else ""))

    # coverage
    centres = []
    labels = []
    for group, members in sorted(groups.items()):
        boxes = []
        for name, _, master in members:
            _, _, x, y = components[name]
            boxes.append((x + masters[master]["width"] / 2, y + masters[master]["height"] / 2))
        centres.append((sum(x for x, _ in boxes) / len(boxes), sum(y for _, y in boxes) / len(boxes)))
        labels.append(f"g{group}")
    distance, index, name = max((distance, index, point_names[number]) for number, (distance, index)
                                in enumerate(nearest(points, centres, args.max_distance)))
    report("coverage", distance <= args.max_distance,
           f"farthest standard cell {name} lies {distance:.1f} um (Manhattan) from group {labels[index]}, "
           f"limit {args.max_distance:g} um")

    # groups left to each region
    # A cell's region is its unit, and a group serves the regions of the cells within reach of it.
    if used:
        used_groups = sorted({int(name_pattern.match(name).group(1)) for name in used & spares})
        print("used groups  " + ", ".join(
            f"g{group} (" + ", ".join(name for name, _, _ in groups[group] if name in used) + ")"
            for group in used_groups))
        free_index = [index for index, label in enumerate(labels) if int(label[1:]) not in used_groups]
        reach = defaultdict(set)
        free_reach = defaultdict(set)
        for number, (x, y) in enumerate(points):
            region = region_of(point_names[number])
            for index, (centre_x, centre_y) in enumerate(centres):
                if abs(x - centre_x) + abs(y - centre_y) <= args.max_distance:
                    reach[region].add(index)
                    if index in free_index:
                        free_reach[region].add(index)
        for region in sorted(reach):
            print(f"region       {region:8s} {len(free_reach[region])} untouched groups in reach, "
                  f"{len(reach[region])} in all")

    print("spare cells: " + ("FAIL, " + ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


def region_of(name):
    match = re.match(r"^g_bank\[(\d+)\]", name)
    if match:
        return f"bank{match.group(1)}"
    if re.match(r"^u_(intake|grant_out|snoop_out|snoop_track)\.", name):
        return "spine"
    if name.startswith("u_csr."):
        return "csr"
    return "other"


# faults
def edit_def(text, fault):
    kind, *words = fault.split()
    if kind == "drop":
        inst = words[0]
        text, count = re.subn(rf"^[ \t]*- {re.escape(inst)} \S+ .*?;\n", "", text, count=1, flags=re.M | re.S)
        if count != 1:
            raise ValueError(f"no component {inst}")
        return re.sub(rf"\( {re.escape(inst)} \S+ \) ?", "", text)
    if kind in ("untie", "move"):
        inst, pin = words[:2]
        text, count = re.subn(rf"\( {re.escape(inst)} {re.escape(pin)} \) ?", "", text)
        if count != 1:
            raise ValueError(f"no connection {inst}/{pin}")
        if kind == "untie":
            return text
        words = [inst, pin, words[2]]
        kind = "connect"
    if kind == "connect":
        inst, pin, net = words
        start = re.search(r"^NETS \d+ ;", text, re.M).end()
        nets, count = re.subn(rf"^([ \t]*- {re.escape(net)} )", rf"\g<1>( {inst} {pin} ) ", text[start:],
                              count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no net {net}")
        return text[:start] + nets
    if kind == "unlock":
        inst = words[0]
        text, count = re.subn(rf"^([ \t]*- {re.escape(inst)} \S+ .*?\+ )FIXED", r"\g<1>PLACED", text,
                              count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no fixed component {inst}")
        return text
    raise ValueError(f"unknown fault {fault}")


def run_faults(args):
    os.makedirs(args.work, exist_ok=True)
    text = open(args.def_path).read()
    cases = [line.split("|") for line in open(args.faults) if line.strip() and not line.startswith("#")]
    missed = []
    for expected, fault in cases:
        expected, fault = expected.strip(), fault.strip()
        limit = args.max_distance
        with tempfile.TemporaryDirectory(dir=args.work) as folder:
            path = os.path.join(folder, "spare.def")
            declared = list(args.used or [])
            if fault.startswith("limit "):
                limit = float(fault.split()[1])
                edited = text
            elif fault.startswith("declare "):
                declared.append(fault.split()[1])
                edited = text
            else:
                edited = edit_def(text, fault)
            with open(path, "w") as handle:
                handle.write(edited)
            result = subprocess.run(
                [sys.executable, os.path.abspath(__file__), "--def", path, "--lef", *args.lef,
                 "--prefix", args.prefix, "--group", *args.group, "--max-distance", str(limit)]
                + (["--used", *declared] if declared else []),
                capture_output=True, text=True)
        failed = [line[5:].split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        caught = result.returncode == 1 and expected in failed
        print(f"{'caught' if caught else 'MISSED'} {fault}: failed {', '.join(failed) or 'nothing'}")
        if not caught:
            missed.append(fault)
    if missed:
        print(f"the spare cell check missed {len(missed)} of {len(cases)} faults")
        return 1
    print(f"the spare cell check caught all {len(cases)} faults")
    return 0


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a placed design")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--group", nargs="+", required=True, help="KIND:MASTER of each cell of a group")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="farthest a standard cell may lie from a group, in um")
    parser.add_argument("--used", nargs="+", help="spare cells that a change has put to use")
    parser.add_argument("--faults", help="cases to put into copies of the design, each of which must fail")
    parser.add_argument("--work", help="folder for the copies")
    args = parser.parse_args()

    try:
        if args.faults:
            if not args.work:
                parser.error("--faults needs --work")
            return run_faults(args)
        return check(args)
    except (OSError, ValueError) as error:
        print(f"spare cells: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
