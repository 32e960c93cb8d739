#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(__file__))
import macro_straps  # noqa: E402


def placed_shapes(def_text, lefs, instance, pin):
    _, _, masters = macro_straps.read_lefs(lefs)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    match = re.search(rf"- {re.escape(instance)} (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", def_text)
    master, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    macro = masters[master]
    width, height = (round(value * units) for value in macro["size"])
    shapes = []
    for shape in macro["pins"][pin]:
        scaled = (shape[0], *(round(value * units / 1000) for value in shape[1:]))
        layer, x0, y0, x1, y1 = macro_straps.orient_rect(scaled, orient, width, height)
        shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
    bounds = (x, y, x + (height if orient in ("E", "W", "FE", "FW") else width),
              y + (width if orient in ("E", "W", "FE", "FW") else height))
    return sorted(shapes, key=lambda shape: (shape[2], shape[1])), bounds


def special_net_lines(lines, net):
    section = next(index for index, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    start = next(index for index in range(section, len(lines)) if re.match(rf"\s*- {net}\b", lines[index]))
    end = next(index for index in range(start + 1, len(lines)) if re.match(r"\s*(- |END SPECIALNETS)", lines[index]))
    return start, end


def drop_lines(lines, net, keep):
    start, end = special_net_lines(lines, net)
    dropped = [index for index in range(start + 1, end) if not keep(lines[index])]
    if not dropped:
        raise ValueError(f"the fault removes nothing from {net}")
    for index in dropped:
        if not lines[index].lstrip().startswith("NEW "):
            raise ValueError(f"the fault would remove the first path of {net}")
    dropped = set(dropped)
    return [line for index, line in enumerate(lines) if index not in dropped]


def point_in(line, layer, rect):
    match = re.match(rf"\s*NEW {layer} 0 \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \S+", line)
    if not match:
        return False
    x, y = int(match.group(1)), int(match.group(2))
    return rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]


def strap_over(line, bounds):
    match = re.match(r"\s*NEW M5 \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
    if not match:
        return False
    x, y0 = int(match.group(1)), int(match.group(2))
    y1 = y0 if match.group(4) == "*" else int(match.group(4))
    return bounds[0] <= x <= bounds[2] and min(y0, y1) < bounds[3] and max(y0, y1) > bounds[1]


def make_fault(fault, def_text, lefs, folder):
    kind, *words = fault.split()
    lines = def_text.splitlines(keepends=True)
    if kind == "vias":
        instance, net, which = words
        shapes, _ = placed_shapes(def_text, lefs, instance, net)
        shape = shapes[int(which)]
        lines = drop_lines(lines, net, lambda line: not point_in(line, shape[0], shape))
    elif kind == "strap":
        instance, net = words
        _, bounds = placed_shapes(def_text, lefs, instance, net)
        lines = drop_lines(lines, net, lambda line: not strap_over(line, bounds))
    elif kind == "section":
        name = words[0]
        start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
        end = next(index for index, line in enumerate(lines) if line.startswith(f"END {name}"))
        lines = lines[:start] + lines[end + 1:]
    elif kind == "lef":
        master, pin = words
        for index, path in enumerate(lefs):
            text = open(path).read()
            if re.search(rf"^MACRO {master}$", text, re.M):
                edited, count = re.subn(rf"^  PIN {pin}\n.*?^  END {pin}\n", "", text, flags=re.S | re.M)
                if count != 1:
                    raise ValueError(f"no pin {pin} in {path}")
                lefs = list(lefs)
                lefs[index] = os.path.join(folder, os.path.basename(path))
                open(lefs[index], "w").write(edited)
                break
        else:
            raise ValueError(f"no macro {master}")
    else:
        raise ValueError(f"unknown fault {kind}")
    return "".join(lines), lefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    text = open(args.def_file).read()
    cases = [line.split("|") for line in open(args.cases) if line.strip() and not line.startswith("#")]
    missed = []
    for expected, fault in cases:
        expected, fault = expected.strip(), fault.strip()
        folder = tempfile.mkdtemp(dir=args.work)
        try:
            edited, lefs = make_fault(fault, text, args.lef, folder)
            def_path = os.path.join(folder, "faulty.def")
            open(def_path, "w").write(edited)
            result = subprocess.run(
                [sys.executable, os.path.join(os.path.dirname(__file__), "macro_straps.py"),
                 "--def", def_path, "--lef", *lefs], capture_output=True, text=True)
        finally:
            shutil.rmtree(folder)
        flagged = {fields[0] for fields in (line.split() for line in result.stdout.splitlines())
                   if len(fields) == 6 and fields[5].isdigit() and int(fields[5]) > 0}
        unread = "cannot read" in result.stdout
        caught = result.returncode == 1 and (unread if expected == "unread" else expected in flagged)
        outcome = "unread" if unread else ", ".join(sorted(flagged)) or "nothing"
        print(f"{'caught' if caught else 'MISSED'} {fault}: flagged {outcome}")
        if not caught:
            missed.append(fault)
    if missed:
        print(f"the macro strap check missed {len(missed)} of {len(cases)} faults")
        return 1
    print(f"the macro strap check caught all {len(cases)} faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
