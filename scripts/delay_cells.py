#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# classes in the order of the table, which is also the order in which a cell whose nearest ends
# are of several classes is given to one of them
CLASSES = [
    ("data", "SRAM data (wd_in)"),
    ("address", "SRAM address (addr_in)"),
    ("enables", "SRAM enables (ce_in, we_in)"),
    ("mask", "SRAM write mask"),
    ("scan", "scan shift"),
    ("register", "register to register"),
    ("port", "register to output port"),
]
SRAM_PINS = [
    (re.compile(r"^wd_in(\[\d+\])?$"), "data"),
    (re.compile(r"^addr_in(\[\d+\])?$"), "address"),
    (re.compile(r"^(ce|we)_in$"), "enables"),
    (re.compile(r"mask|^w?ben?(_in)?(\[\d+\])?$"), "mask"),
]
SRAM_CLASSES = ("data", "address", "enables", "mask")
SCAN_PINS = ("SI", "SE")


class Unread(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for match in re.finditer(r"^MACRO (\S+)\s(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if not direction:
                    raise Unread(f"{path}: pin {pin.group(1)} of {match.group(1)} has no direction")
                pins[pin.group(1)] = (direction.group(1), use.group(1) if use else "SIGNAL")
            if not kind:
                raise Unread(f"{path}: macro {match.group(1)} has no class")
            masters[match.group(1)] = {"class": kind.group(1), "pins": pins}
    if not masters:
        raise Unread("no macro read from the LEF files")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise Unread(f"{path}: no {name} section")
    items = [item for item in match.group(2).split(";") if item.strip()]
    if len(items) != int(match.group(1)):
        raise Unread(f"{path}: {name} declares {match.group(1)} items and holds {len(items)}")
    return items


def read_def(path):
    text = open(path).read()
    components = {}
    for item in section(text, "COMPONENTS", path):
        fields = item.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Unread(f"{path}: component not read: {' '.join(fields[:6])}")
        components[fields[1].replace("\\", "")] = fields[2]
    ports = {}
    for item in section(text, "PINS", path):
        fields = item.split()
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        if len(fields) < 2 or fields[0] != "-" or not direction:
            raise Unread(f"{path}: pin not read: {' '.join(fields[:6])}")
        ports[fields[1].replace("\\", "")] = direction.group(1)
    nets = {}
    for item in section(text, "NETS", path):
        fields = item.split()
        if len(fields) < 2 or fields[0] != "-":
            raise Unread(f"{path}: net not read: {' '.join(fields[:6])}")
        connections = re.split(r"\s\+\s", item, maxsplit=1)[0]
        nets[fields[1].replace("\\", "")] = [
            (inst.replace("\\", ""), pin.replace("\\", ""))
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return components, ports, nets


def build(masters, components, ports, nets, lockup):
    missing = sorted({master for master in components.values() if master not in masters})
    if missing:
        raise Unread(f"no LEF view of {', '.join(missing[:5])}")

    def is_sequential(master):
        view = masters[master]
        return view["class"] == "BLOCK" or any(use == "CLOCK" for _, use in view["pins"].values())

    # each connection is a driver or a load
    outputs = defaultdict(list)
    loads = {}
    for net, connections in nets.items():
        loads[net] = []
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in ports:
                    raise Unread(f"net {net} names a port {pin} that the PINS section lacks")
                if ports[pin] == "OUTPUT":
                    loads[net].append((inst, pin))
                continue
            if inst not in components:
                raise Unread(f"net {net} names an instance {inst} that the COMPONENTS section lacks")
            view = masters[components[inst]]["pins"]
            if pin not in view:
                raise Unread(f"net {net}: {components[inst]} has no pin {pin}")
            direction, use = view[pin]
            if use in ("POWER", "GROUND"):
                continue
            if direction == "OUTPUT":
                outputs[inst].append(net)
            elif direction == "INPUT":
                loads[net].append((inst, pin))
            else:
                raise Unread(f"net {net}: {inst}/{pin} is {direction}")

    def endpoint(inst, pin):
        # the class of a load that ends a path, "" where the path goes on, or an unknown end
        if inst == "PIN":
            return "scan" if pin.startswith("scan_out") else "port"
        master = components[inst]
        view = masters[master]
        if view["class"] == "BLOCK":
            for pattern, kind in SRAM_PINS:
                if pattern.search(pin):
                    return kind
            return f"unknown:{master}/{pin}"
        if not is_sequential(master):
            return ""
        if view["pins"][pin][1] == "CLOCK":
            return f"unknown:clock pin {master}/{pin}"
        if pin in SCAN_PINS or master == lockup:
            return "scan"
        return "register"

    return outputs, loads, endpoint


def nearest_ends(start_nets, outputs, loads, endpoint):
    # The ends that a cell serves are those fewest cells down its fanout, so that a cell ahead of
    # an SRAM input counts there and not at a register that the same bit reaches deeper in.
    seen = set(start_nets)
    level = list(start_nets)
    while level:
        found = []
        following = []
        for net in level:
            for inst, pin in loads.get(net, []):
                kind = endpoint(inst, pin)
                if kind:
                    found.append((kind, inst))
                    continue
                for other in outputs.get(inst, []):
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
        if found:
            return found
        level = following
    return []


def count(args):
    masters = read_lef(args.lef)
    components, ports, nets = read_def(args.def_path)
    outputs, loads, endpoint = build(masters, components, ports, nets, args.lockup_cell)
    delay_master = re.compile(args.delay_masters)
    repair_name = re.compile(r"^(" + "|".join(re.escape(prefix) for prefix in args.prefix) + r")\d+$")

    # the SRAM pins of each class, for the cells per pin
    pins = Counter()
    mask_pins = 0
    for name, master in components.items():
        view = masters[master]
        if view["class"] != "BLOCK":
            continue
        for pin, (direction, use) in view["pins"].items():
            if direction != "INPUT":
                continue
            for pattern, kind in SRAM_PINS:
                if pattern.search(pin):
                    pins[kind] += 1
                    mask_pins += kind == "mask"
                    break

    counts = defaultdict(Counter)
    by_macro = defaultdict(Counter)
    mixed = 0
    unclassified = []
    total = 0
    for name, master in sorted(components.items()):
        delay = bool(delay_master.search(master))
        if not delay and not repair_name.match(name):
            continue
        total += 1
        ends = nearest_ends(outputs.get(name, []), outputs, loads, endpoint)
        reached = {kind for kind, _ in ends}
        unknown = sorted(kind[8:] for kind in reached if kind.startswith("unknown:"))
        known = [kind for kind, _ in CLASSES if kind in reached]
        if unknown or not known:
            unclassified.append(f"{name} ({master}) reaches " + (", ".join(unknown) if unknown else "no endpoint"))
            continue
        if len(known) > 1:
            mixed += 1
        counts[known[0]]["delay" if delay else "buffer"] += 1
        if known[0] in SRAM_CLASSES:
            macros = sorted({components[inst] for kind, inst in ends if kind == known[0]})
            by_macro[known[0]][" ".join(macros)] += 1

    # table
    print(f"delay and hold cells of {args.def_path}")
    print(f"{'class':32s} {'cells':>6s} {'delay':>6s} {'buffer':>6s} {'pins':>6s} {'per pin':>8s}")
    for kind, label in CLASSES:
        row = counts[kind]
        cells = sum(row.values())
        if kind == "mask" and mask_pins == 0:
            print(f"{label:32s} {'none, the macros have no mask pin':>34s}")
            continue
        per_pin = f"{cells / pins[kind]:8.2f}" if kind in pins and pins[kind] else f"{'':8s}"
        pin_count = str(pins[kind]) if kind in pins else ""
        print(f"{label:32s} {cells:6d} {row['delay']:6d} {row['buffer']:6d} {pin_count:>6s} {per_pin}")
    print(f"{'total':32s} {total:6d}")
    for kind, label in CLASSES:
        for macros, cells in sorted(by_macro[kind].items()):
            print(f"  {label}, {macros}: {cells}")
    if mixed:
        print(f"{mixed} cells have nearest ends of more than one class and are counted in the first of them")

    failures = []
    if unclassified:
        failures.append(f"{len(unclassified)} cells cannot be classified, the first {', '.join(unclassified[:3])}")
    if total > args.limit:
        failures.append(f"{total} cells, over the limit of {args.limit}")
    if failures:
        print("delay cells: FAIL, " + "; ".join(failures))
        return 1
    print(f"delay cells: PASS, {total} cells, limit {args.limit}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="delay and hold cells of a layout by the input that they serve")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, required=True, help="most cells allowed")
    parser.add_argument("--prefix", nargs="+", required=True,
                        help="name prefixes of the buffers that hold repair adds, each followed by a number")
    parser.add_argument("--delay-masters", default=r"^HB\d+xp67_", help="pattern of the delay cells' masters")
    parser.add_argument("--lockup-cell", default="", help="master of the scan lockup latch")
    args = parser.parse_args()
    try:
        return count(args)
    except (OSError, Unread) as error:
        print(f"delay cells: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
