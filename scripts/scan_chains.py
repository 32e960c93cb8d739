#!/usr/bin/env python3
"""Trace each scan chain of a stitched netlist from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"\.\s*(\\\S+|[\w$]+)\s*\(\s*([^()]*?)\s*\)")


class NetlistError(Exception):
    pass


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # the top module alone
    modules = list(re.finditer(r"\bmodule\s+(\\\S+|\w+)", text))
    body = None
    for match in modules:
        if plain_name(match.group(1)) == top:
            end = text.find("endmodule", match.end())
            body = text[match.end():end]
    if body is None:
        raise NetlistError(f"no module {top} in {path}")

    ports = {}
    aliases = {}
    cells = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            declare_ports(statement, keyword, ports)
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError(f"unparsed assign: {statement[:80]}")
            aliases[plain_name(match.group(1))] = plain_name(match.group(2))
        elif statement.startswith("("):
            continue
        else:
            cells.append(read_cell(statement))
    return ports, aliases, cells


def split_statements(body):
    # an escaped name runs to the next white space and may hold a semicolon
    statements = []
    current = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1
    return statements


def declare_ports(statement, direction, ports):
    match = re.match(r"\w+\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
    if not match:
        raise NetlistError(f"unparsed port declaration: {statement[:80]}")
    names = [plain_name(name) for name in match.group(4).split(",")]
    for name in names:
        if match.group(1):
            high = int(match.group(2))
            low = int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction


def read_cell(statement):
    match = re.match(r"(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        raise NetlistError(f"unparsed cell: {statement[:80]}")
    master = plain_name(match.group(1))
    name = plain_name(match.group(2))
    pins = {}
    for pin, net in PIN.findall(match.group(3)):
        if net:
            pins[plain_name(pin)] = plain_name(net)
    if not pins and match.group(3).strip():
        raise NetlistError(f"cell {name} connects by order, which is not read")
    return master, name, pins


def is_scan_flop(master):
    return master.startswith("SDF")


def is_lockup(master):
    return master.startswith("DLL") or master.startswith("DHL")


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


def trace_chains(ports, aliases, cells, chain_count):
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            loads[resolve(net)].append((master, name, pin, pins))
    port_of = defaultdict(list)
    for port, direction in ports.items():
        if direction == "output":
            port_of[resolve(port)].append(port)
    for alias, target in aliases.items():
        if ports.get(alias) == "output":
            port_of[resolve(target)].append(alias)

    # the next chain element behind a net, through buffers and inverters
    def next_element(net, chain):
        found = []
        stack = [(net, 0, 0)]
        visited = set()
        while stack:
            current, inversions, depth = stack.pop()
            current = resolve(current)
            if current in visited:
                continue
            visited.add(current)
            for port in port_of.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for master, name, pin, pins in loads.get(current, []):
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", name, inversions, pins))
                elif is_lockup(master) and pin == "D":
                    found.append(("lockup", name, inversions, pins))
                elif pin == "A" and "Y" in pins and depth < 64:
                    if is_buffer(master):
                        stack.append((pins["Y"], inversions, depth + 1))
                    elif is_inverter(master):
                        stack.append((pins["Y"], inversions + 1, depth + 1))
        if len(found) != 1:
            names = ", ".join(item[1] for item in found) or "nothing"
            raise NetlistError(f"chain {chain}: net {net} leads to {names}, not to one chain element")
        return found[0]

    chains = []
    on_chain = set()
    for chain in range(chain_count):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
            raise NetlistError(f"chain {chain}: no port {scan_in} or {scan_out}")
        net = scan_in
        flops = 0
        lockups = 0
        inversions = 0
        while True:
            element = next_element(net, chain)
            inversions += element[2]
            if element[0] == "port":
                if element[1] != scan_out:
                    raise NetlistError(f"chain {chain} ends at {element[1]}")
                break
            name = element[1]
            if name in on_chain:
                raise NetlistError(f"chain {chain} meets {name} a second time")
            on_chain.add(name)
            pins = element[3]
            if element[0] == "flop":
                flops += 1
                inversions += 1
                net = pins.get("QN")
                if net is None:
                    raise NetlistError(f"scan flop {name} has no QN connection")
            else:
                lockups += 1
                net = pins.get("Q")
                if net is None:
                    raise NetlistError(f"lockup latch {name} has no Q connection")
        chains.append((chain, flops, inversions % 2, lockups))

    missing = [name for master, name, pins in cells if is_scan_flop(master) and name not in on_chain]
    return chains, missing, on_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sf_slice")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="chain list for the shift simulation")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    arguments = parser.parse_args()

    try:
        ports, aliases, cells = read_netlist(arguments.netlist, arguments.top)
        chains, missing, on_chain = trace_chains(ports, aliases, cells, arguments.chains)
    except (NetlistError, OSError) as error:
        print(f"scan chains: FAIL, {error}")
        return 1

    # Spare flops stay off the chains, so that a metal change which uses one leaves every chain whole.
    spares = [name for master, name, pins in cells
              if name.startswith(arguments.spare_prefix) and (is_scan_flop(master) or "CLK" in pins)]
    spares_on_chain = [name for name in spares if name in on_chain]
    missing = [name for name in missing if not name.startswith(arguments.spare_prefix)]

    with open(arguments.out, "w") as handle:
        for chain, flops, invert, lockups in chains:
            handle.write(f"{chain} {flops} {invert}\n")
    for chain, flops, invert, lockups in chains:
        print(f"chain {chain:2d}: {flops} flops, {lockups} lockup latches, {'inverting' if invert else 'not inverting'}")
    total = sum(chain[1] for chain in chains)
    print(f"scan chains: {len(chains)} chains, {total} flops, "
          f"{len(spares) - len(spares_on_chain)} spare flops ({arguments.spare_prefix}*) off the chains")
    if spares_on_chain:
        print(f"scan chains: FAIL, {len(spares_on_chain)} spare flops on a chain, such as {spares_on_chain[0]}")
        return 1
    if missing:
        print(f"scan chains: FAIL, {len(missing)} scan flops on no chain, such as {missing[0]}")
        return 1
    if total == 0:
        print("scan chains: FAIL, no scan flop on any chain")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
