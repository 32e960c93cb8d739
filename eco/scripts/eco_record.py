#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# A routing statement is a layer, then points and vias. A via name gives its cut layer.
VIA_LAYER = re.compile(r"^(V\d+)|^VIA(\d)(\d)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def items(body):
    for item in body.split(";"):
        item = " ".join(item.split())
        if item.startswith("- "):
            yield item


def read_def(path):
    text = open(path).read()
    components = {}
    for item in items(section(text, "COMPONENTS")):
        fields = item.split()
        components[fields[1]] = " ".join(fields[2:])
    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        for item in items(section(text, name)):
            fields = item.split()
            parts = re.split(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", item)
            head = parts[0]
            connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])))
            segments = set()
            for part in parts[1:]:
                part = part.split(" + ")[0].strip()
                if part:
                    segments.add(part)
            nets[(name, fields[1])] = (connections, segments)
    return components, nets


def layers_of(segment, via_layers):
    fields = segment.split()
    found = {fields[0]}
    for token in fields[1:]:
        if token in via_layers:
            found.update(via_layers[token])
    return found


def read_via_layers(lef_paths, def_path):
    # via name to its layers, from the technology LEF and the DEF's own VIAS section
    vias = {}
    for path in lef_paths:
        for match in re.finditer(r"^VIA (\S+).*?^END \1", open(path).read(), re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"LAYER (\S+) ;", match.group(0)))
    text = open(def_path).read()
    via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if via_section:
        for item in items(via_section.group(1)):
            fields = item.split()
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
            if layers:
                vias[fields[1]] = set(layers.groups())
            else:
                vias[fields[1]] = set(re.findall(r"\+ RECT (\S+)", item))
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the vias")
    parser.add_argument("--log", required=True, help="log of the ECO stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    vias = read_via_layers(args.lef, args.start)
    vias.update(read_via_layers([], args.final))
    log = open(args.log).read()
    edits = re.findall(r"^eco edit: (.*)$", log, re.M)
    spares = re.findall(r"^eco spare: (.*)$", log, re.M)
    if not edits:
        sys.exit(f"eco record: no edits in {args.log}")

    # cells
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    changed = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])

    # nets and layers
    reconnected = []
    rerouted = []
    layers = defaultdict(set)
    for key in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(key, ((), set()))
        after = final_nets.get(key, ((), set()))
        if before[0] != after[0]:
            reconnected.append(key[1])
        if before[1] != after[1]:
            rerouted.append(key[1])
            for segment in before[1] ^ after[1]:
                for layer in layers_of(segment, vias):
                    layers[layer].add(key[1])

    def order(layer):
        match = re.match(r"^([A-Z]+)(\d+)$", layer)
        return (int(match.group(2)), match.group(1)) if match else (99, layer)

    with open(args.out, "w") as out:
        out.write(f"start  {args.start}\nfinal  {args.final}\n\n")
        out.write(f"cells added {len(added)}, removed {len(removed)}, moved or resized {len(changed)}\n")
        for name in added[:20] + removed[:20] + changed[:20]:
            out.write(f"  changed cell {name}\n")
        out.write(f"\nspare cells used {len(spares)}\n")
        for line in spares:
            out.write(f"  {line}\n")
        out.write(f"\npin edits {len(edits)}\n")
        for line in edits:
            out.write(f"  {line}\n")
        out.write(f"\nnets reconnected {len(reconnected)}: {' '.join(reconnected)}\n")
        out.write(f"nets rerouted {len(rerouted)}\n")
        for name in rerouted:
            out.write(f"  {name}\n")
        out.write(f"\nlayers whose shapes changed {len(layers)}: {' '.join(sorted(layers, key=order))}\n")
        for layer in sorted(layers, key=order):
            names = sorted(layers[layer])
            out.write(f"  {layer:4s} {len(names)} nets: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}\n")
    print(open(args.out).read())
    if added or removed or changed:
        sys.exit("eco record: cells changed in a metal-only change")


if __name__ == "__main__":
    main()
