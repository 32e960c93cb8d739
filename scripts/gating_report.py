#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import pin_direction, read_lef_directions, read_verilog

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_PINS = ("CLK", "clk")
MINIMUM_GATED_PCT = 95.0


def trace(net, drivers, aliases, ports, instances):
    # Walk from a clock pin's net towards the root through buffers and inverters, and return
    # the clock gates met on the way, the root, and the number of inverters.
    gates = []
    inversions = 0
    seen = set()
    while True:
        net = aliases.get(net, net)
        if net in seen:
            return gates, f"loop at {net}", inversions
        seen.add(net)
        if net in ports:
            return gates, net, inversions
        driver = drivers.get(net)
        if driver is None:
            return gates, f"undriven net {net}", inversions
        name, pin = driver
        cell, pins = instances[name]
        if CLOCK_GATE.match(cell):
            gates.append(name)
            net = pins.get("CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = pins.get("A")
        else:
            return gates, f"{cell} {name}/{pin}", inversions
        if net is None:
            return gates, f"unconnected input of {name}", inversions


def main():
    parser = argparse.ArgumentParser(description="share of flops whose clock comes through a clock gate")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--synchronizers", nargs="+", default=[],
                        help="instance patterns of synchronizer flops, which may run free")
    parser.add_argument("--spares", nargs="+", default=[],
                        help="instance patterns of spare flops, which run free and are left out of the share")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"gating: no netlist {args.netlist}")
    design = read_verilog(args.netlist)
    directions = read_lef_directions(args.lef)
    instances = design["instances"]
    ports = {name for name, kind in design["ports"].items() if kind == "input"}
    aliases = {}
    for left, right in design["assigns"]:
        aliases[left] = right

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net.startswith("{") or "'" in net:
                continue
            if pin_direction(directions, cell, pin) == "OUTPUT":
                drivers[net] = (name, pin)

    rows = []
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        clock = next((pins[pin] for pin in CLOCK_PINS if pin in pins), None)
        if clock is None:
            sys.exit(f"gating: flop {name} ({cell}) has no clock connection")
        gates, root, inversions = trace(clock, drivers, aliases, ports, instances)
        synchronizer = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.synchronizers)
        spare = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spares)
        rows.append({"name": name, "gates": gates, "root": root, "synchronizer": synchronizer,
                     "spare": spare, "inversions": inversions})

    # Spare flops take the clock only so that a metal change can use them, and they hold a tied
    # input, so the share counts the design's own flops.
    spares = [row for row in rows if row["spare"]]
    rows = [row for row in rows if not row["spare"]]
    if not rows:
        sys.exit(f"gating: no flops in {args.netlist}")

    total = len(rows)
    gated = sum(1 for row in rows if row["gates"])
    synchronizers = [row for row in rows if row["synchronizer"]]
    free = [row for row in rows if not row["gates"] and not row["synchronizer"]]
    odd_roots = [row for row in rows + spares if row["root"] not in ports]
    inverted = [row for row in rows if row["inversions"] % 2]
    share = 100.0 * gated / total
    spares_gated = sum(1 for row in spares if row["gates"])
    share_with_spares = 100.0 * (gated + spares_gated) / (total + len(spares))
    depth = Counter(len(row["gates"]) for row in rows)
    roots = Counter(row["root"] for row in rows if row["root"] in ports)
    gate_count = sum(1 for cell, _ in instances.values() if CLOCK_GATE.match(cell))

    problems = []
    if share < MINIMUM_GATED_PCT:
        problems.append(f"gated share {share:.2f}% is below {MINIMUM_GATED_PCT:.0f}%")
    if odd_roots:
        problems.append(f"{len(odd_roots)} clock pins do not trace back to a clock port")
    if args.synchronizers and not synchronizers:
        problems.append("no flop matches the synchronizer patterns")

    lines = [
        f"netlist               {args.netlist}",
        f"flops                 {total}",
        f"behind a clock gate   {gated}",
        f"gated share %         {share:.2f}",
        f"synchronizer flops    {len(synchronizers)} ({sum(1 for row in synchronizers if not row['gates'])} free)",
        f"free other flops      {len(free)}",
        f"spare flops           {len(spares)} ({' '.join(args.spares) or 'no pattern given'}), "
        f"{len(spares) - spares_gated} free, left out of the flops and the share",
        f"share with spares %   {share_with_spares:.2f}",
        f"clock gates           {gate_count}",
        f"inverted clock pins   {len(inverted)}",
        "gating levels         " + ", ".join(f"{level}: {count}" for level, count in sorted(depth.items())),
        "roots                 " + ", ".join(f"{root}: {count}" for root, count in sorted(roots.items())),
    ]
    for row in free + odd_roots:
        lines.append(f"free: {row['name']} from {row['root']}")
    lines.append("result                " + ("FAIL: " + "; ".join(problems) if problems else "PASS"))

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
