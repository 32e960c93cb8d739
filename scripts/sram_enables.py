#!/usr/bin/env python3
"""Check the SRAM chip enables of testbench runs against the bank ops seen at the ports."""

import argparse
import collections
import sys

BANKS = 8
MACROS = ("tag", "sharer", "pattern")

# ops that read each macro: a lookup reads all three, a pattern op the tag and pattern words
READERS = {"tag": ("lookup", "pattern"), "sharer": ("lookup",), "pattern": ("lookup", "pattern")}

# the write-back is in UPD, two cycles after the op's RD
WRITE_DELAY = 2


class TraceError(Exception):
    pass


class Run:
    def __init__(self, name):
        self.name = name
        self.reads = collections.defaultdict(dict)
        self.writes = collections.defaultdict(dict)
        self.unknown = collections.defaultdict(list)
        self.ops = collections.Counter()
        self.refused = collections.Counter()
        self.reset_cycles = set()
        self.first_release = None
        self.end = None
        self.demote = 0
        self.promote = 0


def read_trace(name, path):
    run = Run(name)
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError(f"{name}: cannot read {path}: {error.strerror}")
    with handle:
        for number, text in enumerate(handle, 1):
            where = f"{path} line {number}"
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if run.end is not None:
                raise TraceError(f"{where}: line after the end line")
            try:
                if fields[0] == "end":
                    if len(fields) != 6 or fields[2] != "demote" or fields[4] != "promote":
                        raise ValueError
                    run.end = int(fields[1])
                    run.demote = int(fields[3])
                    run.promote = int(fields[5])
                    continue
                cycle = int(fields[0])
                kind = fields[1]
                if kind == "reset" and len(fields) == 2:
                    run.reset_cycles.add(cycle)
                    continue
                bank = int(fields[2])
                if not 0 <= bank < BANKS:
                    raise ValueError
                if kind in ("lookup", "pattern", "refused") and len(fields) == 3:
                    if kind == "refused":
                        run.refused[bank] += 1
                    else:
                        run.ops[(kind, bank)] += 1
                    continue
                if kind not in MACROS:
                    raise ValueError
                macro = (kind, bank)
                if len(fields) == 4 and fields[3] == "X":
                    run.unknown[macro].append(cycle)
                    continue
                if len(fields) != 5 or fields[3] not in ("R", "W"):
                    raise ValueError
                address = int(fields[4], 16)
                table = run.reads if fields[3] == "R" else run.writes
                if cycle in table[macro]:
                    raise TraceError(f"{where}: second access of {kind} {bank} in cycle {cycle}")
                table[macro][cycle] = address
            except ValueError:
                raise TraceError(f"{where}: cannot read '{text.strip()}'")
    if run.end is None:
        raise TraceError(f"{name}: {path} has no end line, so the run did not finish")
    released = [cycle for cycle in range(1, run.end + 1) if cycle not in run.reset_cycles]
    run.first_release = released[0] if released else run.end + 1
    return run


def check(run):
    faults = []

    def fault(text):
        faults.append(f"{run.name}: {text}")

    for kind in MACROS:
        for bank in range(BANKS):
            macro = (kind, bank)
            label = f"{kind} {bank}"
            reads = run.reads[macro]
            writes = run.writes[macro]

            # four-state start: unknown pins are allowed only until the first reset ends
            for cycle in run.unknown[macro]:
                if cycle >= run.first_release:
                    fault(f"{label}: unknown enable in cycle {cycle}")

            for cycle in sorted(set(reads) | set(writes)):
                if cycle in run.reset_cycles:
                    fault(f"{label}: enable in cycle {cycle}, during reset")

            for cycle, address in sorted(writes.items()):
                if reads.get(cycle - WRITE_DELAY) != address:
                    fault(f"{label}: write of {address:02x} in cycle {cycle} without a read of it "
                          f"{WRITE_DELAY} cycles earlier")

            # an op may not enter RD while the op two cycles ahead of it writes back
            for cycle in sorted(reads):
                if cycle - WRITE_DELAY in reads:
                    fault(f"{label}: reads in cycles {cycle - WRITE_DELAY} and {cycle} break the slot rule")

            expected = sum(run.ops[(op, bank)] for op in READERS[kind])
            if len(reads) != expected:
                names = " and ".join(f"{run.ops[(op, bank)]} {op} ops" for op in READERS[kind])
                fault(f"{label}: {len(reads)} reads against {names}")

    pattern_ops = sum(run.ops[("pattern", bank)] for bank in range(BANKS))
    if pattern_ops != run.demote + run.promote:
        fault(f"{pattern_ops} pattern ops in the banks against {run.demote} demotions and "
              f"{run.promote} promotions counted")

    if run.name == "idle":
        enables = sum(len(run.reads[m]) + len(run.writes[m]) for m in run.reads.keys() | run.writes.keys())
        ops = sum(run.ops.values()) + sum(run.refused.values())
        if enables or ops:
            fault(f"{enables} enable cycles and {ops} requests or pattern ops in the idle run")
    return faults


def table(run):
    lines = [f"Run {run.name}, {run.end} cycles", ""]
    header = ("macro", "enable cycles", "reads", "writes", "lookups", "pattern ops", "write-backs")
    rows = []
    totals = collections.Counter()
    for bank in range(BANKS):
        write_backs = len(set().union(*(run.writes[(kind, bank)].keys() for kind in MACROS)))
        for kind in MACROS:
            macro = (kind, bank)
            reads = len(run.reads[macro])
            writes = len(run.writes[macro])
            row = (f"{kind} {bank}", reads + writes, reads, writes, run.ops[("lookup", bank)],
                   run.ops[("pattern", bank)], write_backs)
            rows.append(row)
            totals[kind] += reads + writes
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)))
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    lines.append(rule)
    lines.append("")
    lines.append("enable cycles: " + ", ".join(f"{kind} {totals[kind]}" for kind in MACROS)
                 + f"; requests refused with no access: {sum(run.refused.values())}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", metavar="NAME=TRACE",
                        help="a trace of the SRAM monitor; the run named idle must show no enable")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--most", type=int, default=20, help="faults printed for each run")
    args = parser.parse_args()

    lines = []
    failed = False
    for argument in args.runs:
        name, _, path = argument.partition("=")
        if not name or not path:
            lines.append(f"argument '{argument}' is not NAME=TRACE")
            failed = True
            continue
        try:
            run = read_trace(name, path)
        except TraceError as error:
            lines.append(f"{error}")
            failed = True
            continue
        faults = check(run)
        lines.extend(table(run))
        if faults:
            failed = True
            lines.extend(faults[:args.most])
            if len(faults) > args.most:
                lines.append(f"{run.name}: {len(faults) - args.most} more faults")
            lines.append("")

    lines.append("SRAM ENABLES FAIL" if failed else "SRAM ENABLES PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
