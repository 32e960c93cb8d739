#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def copy_load(prefix, target):
    for suffix in (".instances.tsv", ".json"):
        shutil.copy(f"{prefix}{suffix}", f"{target}{suffix}")


def main():
    parser = argparse.ArgumentParser(description="the power grouping must fail on each fault of the recipe")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--load", action="append", required=True, help="NAME:PREFIX of a power run")
    args = parser.parse_args()

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    prefixes = dict(item.split(":", 1) for item in args.load)

    passed = 0
    failed = 0
    for number, line in enumerate(Path(args.cases).read_text().splitlines()):
        if not line.strip() or line.startswith("#"):
            continue
        fault, load, rest = line.split(None, 2)
        argument, expected = re.split(r"\s{2,}", rest.strip(), maxsplit=1)
        case = work / f"{number}_{fault}"
        case.mkdir()
        loads = dict(prefixes)
        netlist = args.netlist

        if load != "-":
            faulty = case / load
            loads[load] = str(faulty)
            if fault != "missing_table":
                copy_load(prefixes[load], faulty)
            table = Path(f"{faulty}.instances.tsv")
        if fault == "truncated_table":
            lines = table.read_text().splitlines(keepends=True)
            table.write_text("".join(lines[:int(argument)]))
        elif fault == "foreign_row":
            with open(table, "a") as handle:
                handle.write(f"{argument}\tINVx1_ASAP7_75t_L\t0.0\t0.0\t1e-10\t1e-10\n")
        elif fault == "unread_row":
            lines = table.read_text().splitlines(keepends=True)
            lines[int(argument)] = lines[int(argument)].replace("\t", " ")
            table.write_text("".join(lines))
        elif fault == "wrong_sum":
            report = Path(f"{faulty}.json")
            groups = json.loads(report.read_text())
            groups["Total"]["total"] *= float(argument)
            report.write_text(json.dumps(groups))
        elif fault == "gate_as_logic":
            netlist = str(case / "netlist.v")
            text = Path(args.netlist).read_text()
            pattern = re.compile(r"ICG\w+(\s+\\" + re.escape(argument) + r" )")
            if not pattern.search(text):
                sys.exit(f"test_power_groups: no clock gate {argument} in {args.netlist}")
            Path(netlist).write_text(pattern.sub(r"AND2x2_ASAP7_75t_SL\1", text))
            for name, prefix in prefixes.items():
                loads[name] = str(case / name)
                copy_load(prefix, case / name)
        elif fault != "missing_table":
            sys.exit(f"test_power_groups: unknown fault {fault}")

        command = [sys.executable, "scripts/power_groups.py", "--netlist", netlist, "--lef", *args.lef,
                   "--design", "fault case", "--report", str(case / "power_groups.txt")]
        for name, prefix in loads.items():
            command += ["--load", f"{name}:{prefix}"]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        (case / "output.txt").write_text(output)
        if result.returncode != 0 and expected in output:
            passed += 1
            print(f"fails as it should: {fault}")
        else:
            failed += 1
            print(f"NOT CAUGHT: {fault} (exit {result.returncode}, expected '{expected}')")
            print(output[-600:])

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
