#!/usr/bin/env python3
import argparse
import re
import sys

# The simulator writes the toggles of each net of the design, while the timer annotates cell
# pins. Every pin on a net gets that net's toggles, so the layout's DEF gives the connections.
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)")
SAIF_ID = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")


def plain(name):
    return name.replace("\\", "")


def read_saif(path, scope):
    header = {}
    nets = {}
    path_stack = []
    target = scope.split("/")
    in_net = False
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(TIMESCALE") or line.startswith("(DURATION"):
                key, value = line.strip("()").split(None, 1)
                header[key] = value
            elif line.startswith("(INSTANCE"):
                path_stack.append(plain(line.split(None, 1)[1]))
            elif line.startswith("(NET") or line.startswith("(PORT"):
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif path_stack:
                    path_stack.pop()
            elif in_net:
                match = NET_LINE.match(line)
                if not match:
                    raise ValueError(f"{path}: unread net line: {line}")
                if path_stack[:len(target)] == target:
                    local = path_stack[len(target):]
                    name = plain(match.group(1))
                    key = "/".join(local + [name]) if local else name
                    nets[key] = tuple(int(value) for value in match.groups()[1:])
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise ValueError(f"{path}: no DURATION or TIMESCALE")
    return header, nets


def read_def_nets(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no NETS section")
    connections = []
    for item in match.group(1).split(";"):
        item = item.strip()
        if not item.startswith("- "):
            continue
        name = item.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", item.split("+", 1)[0])
        connections.append((name, pins))
    return connections


def main():
    parser = argparse.ArgumentParser(description="spread net toggles of a SAIF onto the cell pins of a layout")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, with /")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-coverage", type=float, default=95.0,
                        help="least share of the layout's signal nets found in the SAIF, in percent")
    args = parser.parse_args()

    try:
        header, nets = read_saif(args.saif, args.scope)
        connections = read_def_nets(args.def_path)
    except (OSError, ValueError) as error:
        sys.exit(f"saif_pins: {error}")
    if not nets:
        sys.exit(f"saif_pins: no nets under {args.scope} in {args.saif}")

    instances = {}
    ports = []
    missing = []
    for name, pins in connections:
        activity = nets.get(plain(name))
        if activity is None:
            missing.append(name)
            continue
        for instance, pin in pins:
            if instance == "PIN":
                ports.append((pin, activity))
                continue
            if not SAIF_ID.match(instance):
                sys.exit(f"saif_pins: instance name {instance} cannot be written in SAIF")
            instances.setdefault(instance, []).append((pin, activity))

    coverage = 100.0 * (len(connections) - len(missing)) / max(len(connections), 1)
    print(f"saif_pins: {len(connections) - len(missing)} of {len(connections)} nets found ({coverage:.1f}%), "
          f"{sum(len(pins) for pins in instances.values())} pins on {len(instances)} instances")
    # an unknown net counts no toggles, so the power of a run with any would be too low
    unknown = sorted(name for name, activity in nets.items() if activity[2] > 0)
    print(f"saif_pins: {len(unknown)} of {len(nets)} nets are unknown for part of the window")
    for name in unknown[:10]:
        print(f"saif_pins: unknown net {name}")
    for name in missing[:10]:
        print(f"saif_pins: no activity for net {name}")
    if unknown:
        sys.exit(f"saif_pins: {len(unknown)} nets are unknown for part of the window")
    if coverage < args.min_coverage:
        sys.exit(f"saif_pins: only {coverage:.1f}% of the nets have activity, below {args.min_coverage}%")

    def entry(pin, activity):
        t0, t1, tx, tc = activity
        return f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n"

    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        for level in args.scope.split("/"):
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for pin, activity in ports:
            out.write(entry(pin, activity))
        out.write(")\n")
        for instance, pins in instances.items():
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, activity in pins:
                out.write(entry(pin, activity))
            out.write(")\n)\n")
        out.write(")\n" * len(args.scope.split("/")))
        out.write(")\n")


if __name__ == "__main__":
    main()
