#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# the specification's targets, standard-cell power over full-load power
LIMITS = {"idle": 0.15, "quarter": 0.40}
MINIMUM_ANNOTATED = 0.95


def read_run(prefix):
    groups = json.loads(Path(f"{prefix}.json").read_text())
    for group in ("Total", "Macro", "Pad", "Sequential", "Combinational", "Clock"):
        if group not in groups:
            raise ValueError(f"{prefix}.json has no {group} group")
    annotation = Path(f"{prefix}.annotation").read_text()
    counts = dict(re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M))
    if "unannotated" not in counts or len(counts) < 2:
        raise ValueError(f"{prefix}.annotation is not an annotation report")
    annotated = sum(int(value) for key, value in counts.items() if key != "unannotated")
    share = annotated / max(annotated + int(counts["unannotated"]), 1)
    if share < MINIMUM_ANNOTATED:
        raise ValueError(f"{prefix}: only {100 * share:.1f}% of the pins have activity")
    macros = defaultdict(list)
    with open(f"{prefix}.macros.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            macros[row["master"]].append(float(row["total_w"]))
    if not macros:
        raise ValueError(f"{prefix}.macros.tsv lists no macro")
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return {"groups": groups, "cells": cells, "annotated": share, "macros": macros}


def window(log):
    figures = dict(re.findall(r"^FIGURE (window_start_ns|window_end_ns) ([\d.]+)\s*$", Path(log).read_text(), re.M))
    if len(figures) != 2:
        raise ValueError(f"{log}: no measurement window")
    return float(figures["window_start_ns"]), float(figures["window_end_ns"])


def split_name(name):
    # a run is LOAD or LOAD-sSEED
    load, _, seed = name.partition("-s")
    return load, seed


def main():
    parser = argparse.ArgumentParser(description="idle and quarter-load standard-cell power over full load")
    parser.add_argument("--run", action="append", required=True,
                        help="NAME:PREFIX:BENCH_LOG, NAME being workload, quarter or idle, with -sSEED for each seed")
    parser.add_argument("--design", required=True, help="what the figures were taken on")
    parser.add_argument("--macro-mw", nargs="*", default=[], help="MASTER=MW, the full-load figures for IR")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    runs = {}
    problems = []
    for item in args.run:
        name, prefix, log = item.split(":")
        try:
            run = read_run(prefix)
            run["window"] = window(log)
            runs[name] = run
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{name}: {error}")
    seeds = sorted({split_name(item.split(":")[0])[1] for item in args.run})
    for seed in seeds:
        for load in ("workload", *LIMITS):
            name = f"{load}-s{seed}" if seed else load
            if name not in runs and not any(problem.startswith(f"{name}:") for problem in problems):
                problems.append(f"{name}: no run given")

    lines = [f"design                {args.design}"]
    ratios = defaultdict(dict)
    cells = defaultdict(dict)
    lines.append("")
    lines.append("run           window ns          cells mW  sequential  combinational  clock   macros mW  ratio")
    for seed in seeds:
        suffix = f"-s{seed}" if seed else ""
        full_run = runs.get(f"workload{suffix}")
        for load in ("workload", "quarter", "idle"):
            run = runs.get(f"{load}{suffix}")
            if run is None or full_run is None:
                continue
            groups = run["groups"]
            ratio = run["cells"] / full_run["cells"]
            start, end = run["window"]
            ratios[load][seed] = ratio
            cells[load][seed] = run["cells"]
            lines.append(f"{load + suffix:<13} {start:7.1f}-{end:<9.1f} {run['cells'] * 1e3:9.3f}  "
                         f"{groups['Sequential']['total'] * 1e3:10.3f}  {groups['Combinational']['total'] * 1e3:13.3f}  "
                         f"{groups['Clock']['total'] * 1e3:5.3f}  {groups['Macro']['total'] * 1e3:9.3f}  {ratio:5.3f}")

    # the worst seed of each load is the one held to the limit
    lines.append("")
    lines.append("load       cells mW, lowest to highest   ratio, lowest to highest   worst seed   limit")
    for load in ("workload", "quarter", "idle"):
        if not ratios[load]:
            continue
        worst = max(ratios[load], key=ratios[load].get)
        low, high = min(cells[load].values()), max(cells[load].values())
        line = (f"{load:<10} {low * 1e3:7.3f} to {high * 1e3:<7.3f}           "
                f"{min(ratios[load].values()):5.3f} to {max(ratios[load].values()):<5.3f}             {worst or '-':>5}")
        if load in LIMITS:
            line += f"        {LIMITS[load]:.2f}"
            if ratios[load][worst] > LIMITS[load]:
                problems.append(f"{load} over full load is {ratios[load][worst]:.3f} with seed {worst}, "
                                f"above {LIMITS[load]:.2f}")
        lines.append(line)
    lines.append("")
    for load, limit in LIMITS.items():
        if ratios[load]:
            lines.append(f"{load} / full-load cell power, worst seed   {max(ratios[load].values()):.3f} (limit {limit:.2f})")

    full_runs = [runs[name] for name in runs if split_name(name)[0] == "workload"]
    if full_runs:
        given = dict(item.split("=") for item in args.macro_mw)
        lines.append("")
        lines.append("macro at full load   Liberty mW  given mW  difference mW")
        for master, powers in sorted(full_runs[0]["macros"].items()):
            mean = 1e3 * sum(powers) / len(powers)
            if master in given:
                lines.append(f"{master:<20} {mean:10.3f}  {float(given[master]):8.3f}  {float(given[master]) - mean:13.3f}")
            else:
                lines.append(f"{master:<20} {mean:10.3f}")

    lines.append("")
    lines.append("result                " + ("FAIL: " + "; ".join(problems) if problems else "PASS"))
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
