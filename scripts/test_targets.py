#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

LOADS = ("workload", "quarter", "idle")


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def bypass_gates(netlist, prefixes, out):
    # Every load of a clock gate under one of the prefixes is moved to the gate's clock input.
    text = netlist.read_text()
    moves = []
    for match in re.finditer(r"^\s*ICG\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        if not name.startswith(tuple(prefixes)):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match.group(2)))
        moves.append((pins["GCLK"], pins["CLK"]))
    if not moves:
        raise ValueError(f"no clock gate under {prefixes}")
    # The new net name goes in by a function, since an escaped name starts with a backslash that a
    # replacement template would read as a group, and it keeps a space before the parenthesis that
    # ends an escaped name.
    for gated, source in moves:
        text = re.sub(rf"\.(?!GCLK)(\w+)\(\s*{re.escape(gated)}\s*\)",
                      lambda found: f".{found.group(1)}({source} )", text)
    out.write_text(text)


def logic_clock(netlist, out):
    text = netlist.read_text()
    extra = (" AND2x2_ASAP7_75t_L fault_clock_and (.A(clk), .B(scan_en), .Y(fault_clock));\n"
             " DFFHQNx1_ASAP7_75t_L fault_flop (.CLK(fault_clock), .D(fault_clock), .QN(fault_q));\n")
    position = text.rindex("endmodule")
    out.write_text(text[:position] + extra + text[position:])


def slvt_swap(netlist, percent, out):
    # only cells that carry logic are swapped, since the report leaves taps, fill and decaps out
    text = netlist.read_text()
    logic = re.compile(r"\b(?!TAPCELL|FILLER|DECAP)(\w+?)_ASAP7_75t_L\b")
    total = len(logic.findall(text))
    limit = total * percent // 100
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}_ASAP7_75t_SL" if count <= limit else match.group(0)

    out.write_text(logic.sub(swap, text))


def copy_run(source, target):
    for suffix in (".json", ".annotation", ".macros.tsv"):
        shutil.copy(f"{source}{suffix}", f"{target}{suffix}")


def power_command(power, prefixes, seed, out):
    command = [sys.executable, "scripts/power_ratio.py", "--design", "fault case", "--report", str(out)]
    for load, prefix in prefixes.items():
        command += ["--run", f"{load}-s{seed}:{prefix}:{power}/{load}-s{seed}.bench.log"]
    return command


def unknown_net(saif, out):
    # the first net of the design is made unknown for ten time units
    text = saif.read_text()
    match = re.search(r"\(TX 0\)", text)
    if not match:
        raise ValueError(f"{saif} has no net to make unknown")
    out.write_text(text[:match.start()] + "(TX 10)" + text[match.end():])


def main():
    parser = argparse.ArgumentParser(description="each target check must fail on the faults of the recipe")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="folder of the power runs")
    parser.add_argument("--seed", required=True, help="seed of the runs that the faults start from")
    parser.add_argument("--log", required=True, help="log of the scaled IR run")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    netlist = Path(args.netlist)
    prefixes = {load: f"{args.power}/{load}-s{args.seed}.power" for load in LOADS}

    passed = 0
    failed = 0
    for number, line in enumerate(Path(args.cases).read_text().splitlines()):
        if not line.strip() or line.startswith("#"):
            continue
        check, fault, rest = line.split(None, 2)
        arguments, expected = re.split(r"\s{2,}", rest.strip(), maxsplit=1)
        arguments = [] if arguments == "-" else arguments.split()
        case = work / f"{number}_{check}_{fault}"
        case.mkdir()
        report = case / "report.txt"

        if check == "gating":
            faulty = case / "netlist.v"
            if fault == "bypass_gates":
                bypass_gates(netlist, arguments, faulty)
            elif fault == "logic_clock":
                logic_clock(netlist, faulty)
            elif fault == "missing_netlist":
                faulty = case / "absent.v"
            command = [sys.executable, "scripts/gating_report.py", "--netlist", str(faulty),
                       "--lef", *args.lef, "--report", str(report)]
        elif check == "vt":
            faulty = case / "netlist.v"
            if fault == "slvt_swap":
                slvt_swap(netlist, int(arguments[0]), faulty)
            elif fault == "missing_design":
                faulty = case / "absent.def"
            command = [sys.executable, "scripts/vt_report.py", str(faulty), "--report", str(report)]
        elif check == "power":
            faulty = dict(prefixes)
            load = arguments[0]
            if fault == "load_as_idle":
                faulty["idle"] = prefixes[load]
            elif fault == "missing_run":
                faulty[load] = str(case / "absent")
            elif fault == "unannotated":
                copy_run(prefixes[load], case / load)
                annotation = case / f"{load}.annotation"
                annotation.write_text(re.sub(r"(?m)^unannotated\s+\d+", "unannotated 10000000",
                                             annotation.read_text()))
                faulty[load] = str(case / load)
            command = power_command(args.power, faulty, args.seed, report)
        elif check == "ir":
            log = case / "ir.log"
            if fault == "drop_rail":
                text = Path(args.log).read_text()
                text = re.sub(rf"#+ IR report #+\nNet\s*:\s*{arguments[0]}\n.*?\n#+\n", "", text, flags=re.S)
                log.write_text(text)
            command = [sys.executable, "scripts/ir_report.py", "--log", str(log), "--design", "fault case",
                       "--report", str(report)]
        elif check == "activity":
            saif = Path(f"{args.power}/workload-s{args.seed}.nets.saif")
            scope = "sf_slice_tb/dut"
            if fault == "wrong_scope":
                scope = arguments[0]
            elif fault == "unknown_net":
                unknown_net(saif, case / "nets.saif")
                saif = case / "nets.saif"
            command = [sys.executable, "scripts/saif_pins.py", "--saif", str(saif),
                       "--def", args.def_path, "--scope", scope, "--out", str(case / "pins.saif")]
        else:
            sys.exit(f"test_targets: unknown check {check}")

        code, output = run(command)
        (case / "output.txt").write_text(output)
        if code != 0 and expected in output:
            passed += 1
            print(f"fails as it should: {check} {fault}")
        else:
            failed += 1
            print(f"NOT CAUGHT: {check} {fault} (exit {code}, expected '{expected}')")
            print(output[-600:])

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
