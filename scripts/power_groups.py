#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from activity_window import CLOCK_PERIOD_PS, saif_duration_ps, window
from netlist import pin_direction, plain, read_lef_directions, read_verilog

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
CLOCK_PINS = ("CLK", "clk")
PHYSICAL = (("taps", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")))
HOLD = re.compile(r"^(all_)?hold\d+$")
# the flow's delay cells on the short branches into SRAM inputs
SRAM_HOLD = re.compile(r"^sram_hold\d+$")
# the ECO's patch names its cells eco1_*
LOGIC = re.compile(r"^(_\d+_|eco\d+_\w+)$")
REPAIR = re.compile(r"^(rebuffer|split|input|output|load_slew|wire|remap|max_cap|max_length|fanout|"
                    r"scan_en_buffer|scan_in_buffer)[\d_]*$")

# units by instance name, banks first
UNITS = [
    ("queue", re.compile(r"^g_bank\[\d+\]\.u_bank\.u_queue\.")),
    ("hazard", re.compile(r"^g_bank\[\d+\]\.u_bank\.u_hazard\.")),
    ("victim buffer", re.compile(r"^g_bank\[\d+\]\.u_bank\.u_victim_buffer\.")),
    ("bank", re.compile(r"^g_bank\[\d+\]\.u_bank\.")),
    ("intake", re.compile(r"^u_intake\.")),
    ("grant_out", re.compile(r"^u_grant_out\.")),
    ("snoop_out", re.compile(r"^u_snoop_out\.")),
    ("snoop_track", re.compile(r"^u_snoop_track\.")),
    ("csr", re.compile(r"^u_csr\.")),
    ("reset", re.compile(r"^(u_core_reset|u_ready_reset|u_apb_reset)\.")),
    ("scan", re.compile(r"^scan_lockup_\d+$")),
]
UNIT_NAMES = [unit for unit, _ in UNITS]
UNIT_LABELS = {"queue": "bank queue", "hazard": "bank hazard", "victim buffer": "bank victim buffer",
               "bank": "bank pipeline", "reset": "reset synchronizers", "scan": "scan chains"}
FLOP_UNITS = [unit for unit in UNIT_NAMES if unit != "scan"]
PORT_UNITS = [
    ("intake", re.compile(r"^req_")),
    ("grant_out", re.compile(r"^gnt_")),
    ("snoop_out", re.compile(r"^snp_")),
    ("csr", re.compile(r"^apb_")),
    ("scan", re.compile(r"^scan_out")),
]
CLOCK_LEVELS = [
    ("root", "clock root and trunk"),
    ("unit gates", "clock first-level gates"),
    ("below unit gates", "clock buffers below first-level gates"),
    ("second gates", "clock second-level gates"),
    ("below second gates", "clock buffers below second-level gates"),
]
HOLD_GROUPS = [("hold sram", "hold cells for SRAM inputs, at the pin or on a short branch"), ("hold other", "hold cells, other")]
TOTAL_TOLERANCE = 1e-3
ESTIMATE = "estimate: typical-only SRAM views"


class GroupError(Exception):
    pass


def unit_of_name(name):
    for unit, pattern in UNITS:
        if pattern.search(name):
            return unit
    return None


def unit_of_port(port):
    for unit, pattern in PORT_UNITS:
        if pattern.search(port):
            return unit
    return None


def bits(connection):
    # A bus pin takes a concatenation of nets, of which constants drive nothing.
    if connection.startswith("{"):
        nets = [net.strip() for net in connection.strip("{}").split(",")]
    else:
        nets = [connection]
    return [plain(net) for net in nets if net and "'" not in net]


def read_macro_masters(paths):
    masters = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*CLASS (\w+)", text, re.S | re.M):
            if match.group(2) == "BLOCK":
                masters.add(match.group(1))
    return masters


class Design:
    def __init__(self, netlist, lefs):
        design = read_verilog(netlist)
        self.instances = design["instances"]
        self.inputs = {name for name, kind in design["ports"].items() if kind == "input"}
        self.outputs = {name for name, kind in design["ports"].items() if kind == "output"}
        self.aliases = dict(design["assigns"])
        directions = read_lef_directions(lefs)
        self.macros = read_macro_masters(lefs)
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.outputs_of = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, connection in pins.items():
                output = pin_direction(directions, cell, pin) == "OUTPUT"
                for net in bits(connection):
                    net = self.aliases.get(net, net)
                    if output:
                        self.drivers[net] = (name, pin)
                        self.outputs_of[name].append(net)
                    else:
                        self.sinks[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def clock_net(self, name):
        pins = self.instances[name][1]
        return next((pins[pin] for pin in CLOCK_PINS if pin in pins), None)

    def up(self, net):
        # Walk from a clock net towards its port through buffers, and return the first clock
        # gate met, or None at the port.
        seen = set()
        while True:
            net = self.aliases.get(net, net)
            if net in seen:
                raise GroupError(f"clock loop at {net}")
            seen.add(net)
            if net in self.inputs:
                return None
            driver = self.drivers.get(net)
            if driver is None:
                raise GroupError(f"clock net {net} has no driver")
            name, _ = driver
            cell, pins = self.instances[name]
            if CLOCK_GATE.match(cell):
                return name
            if not BUFFER.match(cell):
                raise GroupError(f"clock net {net} is driven by {cell} {name}, not a buffer or gate")
            net = pins.get("A")
            if net is None:
                raise GroupError(f"clock buffer {name} has no input")


def classify(design, spare_prefix):
    instances = design.instances
    kind = {}

    # physical cells, macros and spares
    for name, (cell, _) in instances.items():
        if name.startswith(spare_prefix):
            kind[name] = ("spare", spare_prefix)
            continue
        if cell in design.macros:
            kind[name] = ("macro", cell)
            continue
        for group, pattern in PHYSICAL:
            if pattern.match(cell):
                kind[name] = ("physical", group)

    # clock tree, from every clock pin up to the ports
    clock_buffers = set()
    gates = set()
    for name, (cell, _) in instances.items():
        if not (FLOP.match(cell) or CLOCK_GATE.match(cell) or cell in design.macros):
            continue
        net = design.clock_net(name)
        if net is None:
            if CLOCK_GATE.match(cell) or FLOP.match(cell):
                raise GroupError(f"{cell} {name} has no clock connection")
            continue
        seen = set()
        while True:
            net = design.aliases.get(net, net)
            if net in design.inputs or net in seen:
                break
            seen.add(net)
            driver = design.drivers.get(net)
            if driver is None:
                raise GroupError(f"clock net {net} has no driver")
            driver_name = driver[0]
            driver_cell, pins = instances[driver_name]
            if CLOCK_GATE.match(driver_cell):
                gates.add(driver_name)
                net = pins.get("CLK")
            elif BUFFER.match(driver_cell):
                clock_buffers.add(driver_name)
                net = pins.get("A")
            else:
                raise GroupError(f"clock of {name} comes from {driver_cell} {driver_name}")
            if net is None:
                raise GroupError(f"clock cell {driver_name} has no input")
    for name, (cell, _) in instances.items():
        if CLOCK_GATE.match(cell):
            gates.add(name)

    # a gate's level is counted from the port, whether it was written or inferred
    gate_level = {}
    for name in gates:
        above = design.up(instances[name][1].get("CLK"))
        if above is None:
            gate_level[name] = "unit gates"
        elif design.up(instances[above][1].get("CLK")) is None:
            gate_level[name] = "second gates"
        else:
            raise GroupError(f"clock gate {name} lies below two other gates")
        kind[name] = ("clock", gate_level[name])
    for name in clock_buffers:
        gate = design.up(instances[name][1]["A"])
        if gate is None:
            kind[name] = ("clock", "root")
        elif gate_level[gate] == "unit gates":
            kind[name] = ("clock", "below unit gates")
        else:
            kind[name] = ("clock", "below second gates")

    # flops, by unit and gating
    for name, (cell, _) in instances.items():
        if name in kind or not FLOP.match(cell):
            continue
        unit = unit_of_name(name)
        if unit is None:
            raise GroupError(f"flop {name} belongs to no unit")
        gated = design.up(design.clock_net(name)) is not None
        kind[name] = ("flop", unit, "gated" if gated else "free")

    # hold cells, those into SRAM inputs through a chain of hold cells
    for name, (cell, _) in instances.items():
        if name in kind:
            continue
        if SRAM_HOLD.match(name):
            kind[name] = ("hold", "hold sram")
            continue
        if not HOLD.match(name):
            continue
        frontier = [name]
        seen = {name}
        into_sram = False
        while frontier and not into_sram:
            current = frontier.pop()
            for net in design.outputs_of[current]:
                for sink, _ in design.sinks.get(net, []):
                    if design.cell(sink) in design.macros:
                        into_sram = True
                    elif HOLD.match(sink) and sink not in seen:
                        seen.add(sink)
                        frontier.append(sink)
        kind[name] = ("hold", "hold sram" if into_sram else "hold other")

    # the rest is logic or repair and port buffers
    remaining = []
    for name, (cell, _) in instances.items():
        if name in kind:
            continue
        if LOGIC.match(name) or unit_of_name(name):
            remaining.append((name, "logic"))
        elif REPAIR.match(name):
            remaining.append((name, "buffers"))
        else:
            raise GroupError(f"instance {name} ({cell}) fits no group")
    attribute(design, kind, remaining)
    return kind


def attribute(design, kind, remaining):
    # Each cell goes to the unit that most of the sequential elements, macros and ports reached
    # from its output belong to. Reach is kept as one bit a sink, so a sink seen on two paths
    # counts once.
    instances = design.instances
    endpoint_bit = {}
    unit_masks = defaultdict(int)

    def endpoint(key, unit):
        bit = endpoint_bit.setdefault(key, len(endpoint_bit))
        unit_masks[unit] |= 1 << bit
        return bit

    for name, entry in kind.items():
        if entry[0] == "flop":
            endpoint(name, entry[1])
        elif entry[0] == "macro":
            endpoint(name, "bank")
    for name, entry in kind.items():
        if entry[:2] == ("clock", "unit gates"):
            unit = unit_of_name(name)
            if unit is None:
                raise GroupError(f"unit gate {name} belongs to no unit")
            endpoint(name, unit)
    for name, entry in kind.items():
        if entry[:2] == ("clock", "second gates"):
            units = Counter(kind[flop][1] for flop in flops_below(design, kind, name))
            if not units:
                raise GroupError(f"clock gate {name} clocks no flop")
            endpoint(name, units.most_common(1)[0][0])
    for port in design.outputs:
        unit = unit_of_port(port)
        if unit is None:
            raise GroupError(f"output port {port} belongs to no unit")
        endpoint(f"port {port}", unit)

    passing = {name for name, _ in remaining} | {name for name, entry in kind.items() if entry[0] == "hold"}
    reach = {}

    def reach_of(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            sinks = []
            for net in design.outputs_of[name]:
                if net in design.outputs:
                    sinks.append(f"port {net}")
                sinks.extend(sink for sink, _ in design.sinks.get(net, []))
            if not expanded:
                stack.append((name, True))
                for sink in sinks:
                    if sink in passing and sink not in reach:
                        stack.append((sink, False))
                continue
            mask = 0
            for sink in sinks:
                if sink in passing:
                    mask |= reach.get(sink, 0)
                elif sink in endpoint_bit:
                    mask |= 1 << endpoint_bit[sink]
            reach[name] = mask
        return reach[start]

    for name, group in remaining:
        named = unit_of_name(name)
        if named and group == "logic":
            kind[name] = (group, named)
            continue
        mask = reach_of(name)
        counts = [(bin(mask & unit_masks[unit]).count("1"), -index, unit) for index, unit in enumerate(UNIT_NAMES)]
        best = max(counts)
        kind[name] = (group, best[2]) if best[0] else ("unloaded", group)


def flops_below(design, kind, gate):
    flops = []
    frontier = [gate]
    while frontier:
        name = frontier.pop()
        for net in design.outputs_of[name]:
            for sink, pin in design.sinks.get(net, []):
                entry = kind.get(sink)
                if entry is None:
                    continue
                if entry[0] == "flop" and pin in CLOCK_PINS:
                    flops.append(sink)
                elif entry[0] == "clock" and entry[1] in ("below second gates", "below unit gates", "second gates"):
                    frontier.append(sink)
    return flops


def group_name(entry):
    if entry[0] == "clock":
        return dict(CLOCK_LEVELS)[entry[1]]
    if entry[0] == "flop":
        return f"flops {UNIT_LABELS.get(entry[1], entry[1])}, {entry[2]}"
    if entry[0] == "hold":
        return dict(HOLD_GROUPS)[entry[1]]
    if entry[0] == "logic":
        return f"logic {UNIT_LABELS.get(entry[1], entry[1])}"
    if entry[0] == "buffers":
        return f"buffers {UNIT_LABELS.get(entry[1], entry[1])}"
    if entry[0] == "macro":
        return f"SRAM {entry[1]}"
    if entry[0] == "unloaded":
        return f"{entry[1]} reaching no register, macro or port"
    if entry[0] == "spare":
        return f"spare cells {entry[1]}*"
    return f"physical {entry[1]}"


def group_order(macros, spare_prefix):
    order = [label for _, label in CLOCK_LEVELS]
    for state in ("gated", "free"):
        order += [f"flops {UNIT_LABELS.get(unit, unit)}, {state}" for unit in UNIT_NAMES]
    order += [label for _, label in HOLD_GROUPS]
    order += [f"logic {UNIT_LABELS.get(unit, unit)}" for unit in UNIT_NAMES]
    order += [f"buffers {UNIT_LABELS.get(unit, unit)}" for unit in UNIT_NAMES]
    order += [f"{group} reaching no register, macro or port" for group in ("logic", "buffers")]
    order += [f"spare cells {spare_prefix}*"]
    order += [f"physical {group}" for group, _ in PHYSICAL]
    order += [f"SRAM {master}" for master in sorted(macros)]
    return order


def required_groups(macros):
    groups = [label for _, label in CLOCK_LEVELS] + [label for _, label in HOLD_GROUPS]
    groups += [f"physical {group}" for group, _ in PHYSICAL]
    groups += [f"SRAM {master}" for master in sorted(macros)]
    return groups


def read_table(prefix, design):
    path = Path(f"{prefix}.instances.tsv")
    if not path.is_file():
        raise GroupError(f"no instance table {path}")
    rows = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "master", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise GroupError(f"{path}: not an instance power table")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise GroupError(f"{path}:{number}: unread line")
            name = row[0].replace("\\", "")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise GroupError(f"{path}:{number}: unread line") from None
            if name in rows:
                raise GroupError(f"{path}:{number}: {name} listed twice")
            if name not in design.instances:
                raise GroupError(f"{path}:{number}: {name} is not in the netlist")
            if row[1] != design.cell(name):
                raise GroupError(f"{path}:{number}: {name} is {row[1]} here and {design.cell(name)} in the netlist")
            rows[name] = values
    missing = [name for name in design.instances if name not in rows]
    if missing:
        raise GroupError(f"{path}: {len(missing)} instances of the netlist have no power row, "
                         f"{missing[0]} the first")
    totals = json.loads(Path(f"{prefix}.json").read_text())["Total"]["total"]
    listed = sum(values[3] for values in rows.values())
    if abs(listed - totals) > TOTAL_TOLERANCE * totals:
        raise GroupError(f"{path}: rows sum to {listed * 1e3:.3f} mW, the report to {totals * 1e3:.3f} mW")
    return rows


def main():
    parser = argparse.ArgumentParser(description="power of each load by group of cells")
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout, physical cells included")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--load", action="append", required=True, help="NAME:PREFIX of a power run, full load first")
    parser.add_argument("--activity", action="append", default=[],
                        help="NAME:SAIF:BENCH_LOG, the activity of a load and the testbench log of its window")
    parser.add_argument("--design", required=True, help="what the figures were taken on")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        if not Path(args.netlist).is_file():
            raise GroupError(f"no netlist {args.netlist}")
        design = Design(args.netlist, args.lef)
        kind = classify(design, args.spare_prefix)
        groups = {name: group_name(entry) for name, entry in kind.items()}
        order = group_order(design.macros & {cell for cell, _ in design.instances.values()}, args.spare_prefix)
        counts = Counter(groups.values())
        empty = [group for group in required_groups(design.macros & {cell for cell, _ in design.instances.values()})
                 if not counts[group]]
        empty += [f"flops {UNIT_LABELS.get(unit, unit)}" for unit in FLOP_UNITS
                  if not sum(counts[f"flops {UNIT_LABELS.get(unit, unit)}, {state}"] for state in ("gated", "free"))]
        if empty:
            raise GroupError("no instance in " + ", ".join(empty))
        loads = []
        for item in args.load:
            load, prefix = item.split(":", 1)
            rows = read_table(prefix, design)
            power = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
            for name, values in rows.items():
                sums = power[groups[name]]
                for index, value in enumerate(values):
                    sums[index] += value
            loads.append((load, power))
        activities = {}
        for item in args.activity:
            load, saif, log = item.split(":")
            start, end = window(log)
            duration = saif_duration_ps(saif)
            if abs(duration - (end - start)) > CLOCK_PERIOD_PS:
                raise GroupError(f"{saif} covers {duration:.0f} ps, the window of {log} is {end - start} ps")
            activities[load] = (f"{load} from {saif}, testbench window {start / 1e3:.1f} to {end / 1e3:.1f} ns "
                                f"of {log} ({duration / 1e3:.1f} ns in the file)")
        unknown = set(activities) - {load for load, _ in loads}
        if unknown:
            raise GroupError(f"activity given for no load: {', '.join(sorted(unknown))}")
    except (OSError, ValueError, KeyError, GroupError) as error:
        sys.exit(f"power_groups: {error}")

    order = [group for group in order if counts[group]]
    report(args, loads, order, counts, activities)


def report(args, loads, order, counts, activities):
    def cells_total(power):
        return sum(values[3] for group, values in power.items() if not group.startswith("SRAM"))

    full_name, full = loads[0]
    full_cells = cells_total(full)
    header = f"{'group':<44} {'cells':>6}"
    for load, _ in loads:
        header += f" {load + ' mW':>13} {'%':>6}"
    for load, _ in loads[1:]:
        header += f" {load + '/' + full_name:>17}"
    lines = [f"design    {args.design}", f"netlist   {args.netlist}"]
    lines += [f"activity  {text}" for text in activities.values()]
    lines += ["share     % of the load's standard-cell power, which leaves out the SRAM rows",
              f"spares    {counts[f'spare cells {args.spare_prefix}*']} spare cells ({args.spare_prefix}*) in a group "
              "of their own; the clock buffers that feed the spare flops stay in the clock groups",
              f"SRAM      rows marked '{ESTIMATE}' rest on the macros' typical Liberty data alone", "", header]

    def row(label, count, values):
        line = f"{label:<44} {count:>6}"
        for (load, power), value in zip(loads, values):
            share = "" if label.startswith("SRAM") or label == "SRAM macros" else f"{100 * value / cells_total(power):6.2f}"
            line += f" {value * 1e3:13.4f} {share:>6}"
        for value in values[1:]:
            line += f" {value / values[0]:17.3f}" if values[0] > 0 else f" {'-':>17}"
        if label.startswith("SRAM"):
            line += f"  {ESTIMATE}"
        return line

    for group in order:
        lines.append(row(group, counts[group], [power[group][3] for _, power in loads]))
    cell_count = sum(count for group, count in counts.items() if not group.startswith("SRAM"))
    macro_count = sum(count for group, count in counts.items() if group.startswith("SRAM"))
    lines.append("")
    lines.append(row("standard cells", cell_count, [cells_total(power) for _, power in loads]))
    lines.append(row("SRAM macros", macro_count,
                     [sum(values[3] for group, values in power.items() if group.startswith("SRAM"))
                      for _, power in loads]))
    lines.append(f"{'all':<44} {cell_count + macro_count:>6}" +
                 "".join(f" {sum(values[3] for values in power.values()) * 1e3:13.4f} {'':>6}" for _, power in loads) +
                 f"{'':>{18 * (len(loads) - 1)}}  {ESTIMATE}")
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")

    # one file a load, with the parts of each group
    stem = Path(args.report)
    for load, power in loads:
        total = cells_total(power)
        lines = [f"design    {args.design}", f"load      {load}"]
        if load in activities:
            lines.append(f"activity  {activities[load]}")
        lines += [f"SRAM      rows marked '{ESTIMATE}' rest on the macros' typical Liberty data alone", "",
                 f"{'group':<44} {'cells':>6} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
                 f"{'total mW':>10} {'%':>6}"]
        for group in order:
            internal, switching, leakage, group_total = power[group]
            share = "" if group.startswith("SRAM") else f"{100 * group_total / total:6.2f}"
            lines.append(f"{group:<44} {counts[group]:>6} {internal * 1e3:12.4f} {switching * 1e3:13.4f} "
                         f"{leakage * 1e3:11.4f} {group_total * 1e3:10.4f} {share:>6}"
                         + (f"  {ESTIMATE}" if group.startswith("SRAM") else ""))
        lines.append(f"{'standard cells':<44} {cell_count:>6} {'':>12} {'':>13} {'':>11} {total * 1e3:10.4f} {100.0:6.2f}")
        stem.with_name(f"{stem.stem}.{load}{stem.suffix}").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
