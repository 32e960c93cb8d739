#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BIN = 2000


class Unread(Exception):
    pass


def lef_tokens(path):
    text = re.sub(r'"[^"]*"', " ", open(path).read())
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


def find_end(tokens, start, name):
    for position in range(start, len(tokens) - 1):
        if tokens[position] == "END" and tokens[position + 1] == name:
            return position
    raise Unread(f"no END {name}")


def read_lefs(paths):
    layers = []
    vias = {}
    macros = {}
    for path in paths:
        tokens = lef_tokens(path)
        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and i + 1 < len(tokens):
                name = tokens[i + 1]
                end = find_end(tokens, i + 2, name)
                body = tokens[i + 2:end]
                if word == "LAYER" and "TYPE" in body and name not in dict(layers):
                    layers.append((name, body[body.index("TYPE") + 1]))
                elif word == "VIA":
                    vias[name] = via_rects(body, 1000.0, path)
                elif word == "MACRO":
                    macros[name] = read_macro(name, body, path)
                i = end + 2
            elif word == "PROPERTYDEFINITIONS":
                i = find_end(tokens, i + 1, word) + 2
            else:
                i += 1
    return [name for name, kind in layers if kind in ("ROUTING", "CUT")], vias, macros


def via_rects(tokens, scale, path):
    rects = []
    layer = None
    i = 0
    while i < len(tokens):
        if tokens[i] == "LAYER":
            layer = tokens[i + 1]
            i += 2
        elif tokens[i] == "RECT":
            if layer is None:
                raise Unread(f"{path}: via rectangle before its layer")
            x0, y0, x1, y1 = (round(float(value) * scale) for value in tokens[i + 1:i + 5])
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            i += 5
        elif tokens[i] in ("POLYGON", "VIARULE"):
            raise Unread(f"{path}: via with {tokens[i]} is not read")
        else:
            i += 1
    return rects


def read_macro(name, tokens, path):
    macro = {"class": None, "size": None, "pins": {}, "uses": set()}
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "CLASS":
            macro["class"] = tokens[i + 1]
            i += 2
        elif word == "SIZE":
            macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
            i += 4
        elif word == "PIN":
            pin = tokens[i + 1]
            end = i + 2
            while not (tokens[end] == "END" and tokens[end + 1] == pin):
                end += 1
            body = tokens[i + 2:end]
            use = body[body.index("USE") + 1] if "USE" in body else "SIGNAL"
            if use in ("POWER", "GROUND"):
                macro["uses"].add(use)
                if "POLYGON" in body:
                    raise Unread(f"{path}: polygon in supply pin {name}/{pin} is not read")
                shapes = via_rects(body, 1.0e3, path)
                if not shapes:
                    raise Unread(f"{path}: supply pin {name}/{pin} has no shapes")
                macro["pins"][pin] = shapes
            i = end + 2
        elif word == "OBS":
            end = tokens.index("END", i)
            i = end + 1
        else:
            i += 1
    return macro


def orient_rect(rect, orient, width, height):
    layer, x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        moved.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    (ax, ay), (bx, by) = moved
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def def_sections(path):
    sections = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None:
                if word == "UNITS":
                    sections["UNITS"] = line
                elif word in ("COMPONENTS", "VIAS", "SPECIALNETS"):
                    current, lines = word, []
                elif word == "NETS":
                    current, lines = "NETS", None
            elif word == "END" and line.split()[1:2] == [current]:
                if lines is not None:
                    sections[current] = " ".join(lines)
                current = None
            elif lines is not None:
                lines.append(line.strip())
    return sections


def statements(section):
    return [text.strip() for text in section.split(";") if text.strip()]


def read_def_vias(section):
    vias = {}
    for text in re.split(r"\s;\s*(?=-|$)", " " + section):
        text = text.strip()
        if not text.startswith("-"):
            if text:
                raise Unread(f"unread VIAS text: {text[:60]}")
            continue
        name = text.split()[1]
        if "+ RECT" in text:
            rects = []
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            vias[name] = rects
        elif "+ VIARULE" in text:
            vias[name] = generated_via(name, text)
        else:
            raise Unread(f"unread via {name}")
    return vias


def generated_via(name, text):
    def numbers(key, count):
        match = re.search(rf"\+ {key}" + r" (-?\d+)" * count, text)
        if not match:
            raise Unread(f"via {name} has no {key}")
        return [int(value) for value in match.groups()]

    cut_x, cut_y = numbers("CUTSIZE", 2)
    spacing_x, spacing_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, cols = numbers("ROWCOL", 2) if "ROWCOL" in text else (1, 1)
    origin = numbers("ORIGIN", 2) if "+ ORIGIN" in text else (0, 0)
    offset = numbers("OFFSET", 4) if "+ OFFSET" in text else (0, 0, 0, 0)
    if "+ PATTERN" in text:
        raise Unread(f"via {name} has a cut pattern, which is not read")
    bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
    width = cols * cut_x + (cols - 1) * spacing_x
    height = rows * cut_y + (rows - 1) * spacing_y
    x0, y0 = origin[0] - width // 2, origin[1] - height // 2
    rects = [
        (bottom, x0 - bottom_x + offset[0], y0 - bottom_y + offset[1],
         x0 + width + bottom_x + offset[0], y0 + height + bottom_y + offset[1]),
        (top, x0 - top_x + offset[2], y0 - top_y + offset[3],
         x0 + width + top_x + offset[2], y0 + height + top_y + offset[3]),
        (cut, x0, y0, x0 + width, y0 + height),
    ]
    return rects


def read_special_nets(section, all_vias):
    nets = {}
    for text in statements(section):
        if not text.startswith("-"):
            raise Unread(f"unread SPECIALNETS text: {text[:60]}")
        tokens = text.split()
        name = tokens[1]
        net = {"connections": [], "wires": [], "vias": []}
        nets[name] = net
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            net["connections"].append((tokens[i + 1], tokens[i + 2]))
            i += 4
        while i < len(tokens):
            if tokens[i] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                if tokens[i] == "SHIELD":
                    i += 1
                i = read_path(tokens, i + 1, net, all_vias, name)
            elif tokens[i] == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                i += 1
            elif tokens[i] == "+" and tokens[i + 1] == "RECT":
                layer = tokens[i + 2]
                x0, y0, x1, y1 = (int(tokens[i + index]) for index in (4, 5, 8, 9))
                net["wires"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                i += 11
            elif tokens[i] == "+" and tokens[i + 1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                                                       "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
                i += 3
            elif tokens[i] == "+" and tokens[i + 1] in ("POLYGON", "VIA", "PROPERTY"):
                raise Unread(f"net {name}: + {tokens[i + 1]} is not read")
            else:
                raise Unread(f"net {name}: unread token {tokens[i]}")
    return nets


def read_path(tokens, i, net, all_vias, name):
    layer = tokens[i]
    width = int(tokens[i + 1])
    i += 2
    while i < len(tokens) and tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
        i += 3
    points = []
    while i < len(tokens) and tokens[i] not in ("NEW", "+"):
        if tokens[i] == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            i = close + 1
        elif tokens[i] == "MASK":
            i += 2
        else:
            via = tokens[i]
            if via not in all_vias:
                raise Unread(f"net {name}: via {via} is not defined")
            if not points:
                raise Unread(f"net {name}: via {via} without a point")
            x, y = points[-1]
            net["vias"].append((via, x, y))
            i += 1
    half = width // 2
    for (ax, ay), (bx, by) in zip(points, points[1:]):
        if ax != bx and ay != by:
            raise Unread(f"net {name}: diagonal wire on {layer}")
        net["wires"].append((layer, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
    return i


def bins(x0, y0, x1, y1):
    for bx in range(x0 // BIN, x1 // BIN + 1):
        for by in range(y0 // BIN, y1 // BIN + 1):
            yield bx, by


def overlaps(a, b):
    return a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def main():
    parser = argparse.ArgumentParser(description="supply pin shapes of every macro that no strapped via reaches")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    problems = []
    try:
        layers, lef_vias, masters = read_lefs(args.lef)
        sections = def_sections(args.def_file)
        for name in ("UNITS", "COMPONENTS", "SPECIALNETS"):
            if name not in sections:
                raise Unread(f"{args.def_file} has no {name} section")
        units = int(re.search(r"MICRONS (\d+)", sections["UNITS"]).group(1))
        scale = units / 1000.0
        all_vias = {name: [(layer, round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))
                           for layer, x0, y0, x1, y1 in rects] for name, rects in lef_vias.items()}
        all_vias.update(read_def_vias(sections.get("VIAS", "")))
        nets = read_special_nets(sections["SPECIALNETS"], all_vias)

        instances = []
        for text in statements(sections["COMPONENTS"]):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                if text.startswith("-") and "UNPLACED" in text:
                    master = text.split()[2]
                    if master in masters and masters[master]["class"] == "BLOCK":
                        raise Unread(f"macro {text.split()[1]} is not placed")
                    continue
                raise Unread(f"unread component: {text[:60]}")
            name, master, x, y, orient = match.groups()
            if master in masters and masters[master]["class"] == "BLOCK":
                instances.append((name, master, int(x), int(y), orient))
        if not instances:
            raise Unread("no macro instances in the design")

        pin_layers = set()
        for name, master, *_ in instances:
            macro = masters[master]
            if macro["uses"] != {"POWER", "GROUND"}:
                raise Unread(f"macro {master} lacks a power or a ground pin")
            if macro["size"] is None:
                raise Unread(f"macro {master} has no size")
            for shapes in macro["pins"].values():
                pin_layers.update(shape[0] for shape in shapes)

        # cuts next to a pin layer, and the metal they join on the far side
        index = {layer: position for position, layer in enumerate(layers)}
        landing = defaultdict(lambda: defaultdict(list))
        wires = defaultdict(lambda: defaultdict(list))
        for net_name, net in nets.items():
            for wire in net["wires"]:
                for cell in bins(*wire[1:]):
                    wires[(net_name, wire[0])][cell].append(wire)
        for net_name, net in nets.items():
            for via, x, y in net["vias"]:
                rects = all_vias[via]
                for pin_layer in {rect[0] for rect in rects} & pin_layers:
                    position = index[pin_layer]
                    near = {layers[p] for p in (position - 1, position + 1) if 0 <= p < len(layers)}
                    cut_rects = [(layer, x + x0, y + y0, x + x1, y + y1)
                                 for layer, x0, y0, x1, y1 in rects if layer in near]
                    far = [(layer, x + x0, y + y0, x + x1, y + y1)
                           for layer, x0, y0, x1, y1 in rects if layer not in near and layer != pin_layer]
                    if not cut_rects:
                        continue
                    record = (cut_rects, far)
                    for cut in cut_rects:
                        for cell in bins(*cut[1:]):
                            landing[(net_name, pin_layer)][cell].append(record)

        def joined(net_name, far):
            for rect in far:
                for cell in bins(*rect[1:]):
                    for wire in wires[(net_name, rect[0])].get(cell, ()):
                        if overlaps(rect, wire):
                            return True
            return False

        def supply_net(instance, pin):
            found = [name for name, net in nets.items()
                     if (instance, pin) in net["connections"] or ("*", pin) in net["connections"]]
            return found[0] if len(found) == 1 else None

        lines.append("instance  master  pin  net  shapes  without_via")
        total = 0
        for name, master, x, y, orient in sorted(instances):
            macro = masters[master]
            width, height = (round(value * units) for value in macro["size"])
            for pin, shapes in sorted(macro["pins"].items()):
                net_name = supply_net(name, pin)
                if net_name is None:
                    problems.append(f"{name}/{pin} is on no single supply net")
                    missing = len(shapes)
                else:
                    missing = 0
                    unreached = []
                    for shape in shapes:
                        layer, x0, y0, x1, y1 = orient_rect(
                            (shape[0], round(shape[1] * scale), round(shape[2] * scale),
                             round(shape[3] * scale), round(shape[4] * scale)), orient, width, height)
                        placed = (layer, x + x0, y + y0, x + x1, y + y1)
                        reached = False
                        seen = set()
                        for cell in bins(*placed[1:]):
                            for record in landing[(net_name, layer)].get(cell, ()):
                                if id(record) in seen:
                                    continue
                                seen.add(id(record))
                                cut_rects, far = record
                                if any(overlaps(cut, placed) for cut in cut_rects) and joined(net_name, far):
                                    reached = True
                                    break
                            if reached:
                                break
                        if not reached:
                            missing += 1
                            unreached.append(placed)
                total += missing
                lines.append(f"{name}  {master}  {pin}  {net_name}  {len(shapes)}  {missing}")
                for layer, x0, y0, x1, y1 in unreached if net_name else ():
                    lines.append(f"    no via: {layer} ({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f})")
        lines.append(f"macros {len(instances)}, supply pin shapes without a strapped via {total}")
        if total:
            problems.append(f"{total} supply pin shapes without a strapped via")
    except (Unread, OSError, KeyError, IndexError, ValueError) as error:
        problems.append(f"cannot read the layout: {error!r}")

    lines.append("result  " + ("FAIL: " + "; ".join(problems) if problems else "PASS"))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
