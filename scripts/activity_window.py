#!/usr/bin/env python3
import argparse
import json
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}

with open("design.json") as design:
    CLOCK_PERIOD_PS = json.load(design)["clocks"][0]["period_ns"] * 1e3


def window(log):
    figures = {}
    for line in open(log):
        match = re.match(r"^FIGURE (window_start_ns|window_end_ns) ([\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        raise ValueError(f"{log}: no measurement window printed")
    start, end = figures["window_start_ns"] * 1e3, figures["window_end_ns"] * 1e3
    if end <= start:
        raise ValueError(f"{log}: window ends before it starts")
    return round(start), round(end)


def saif_duration_ps(path):
    header = open(path).read(2000)
    scale = re.search(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", header)
    duration = re.search(r"\(DURATION (\d+)\)", header)
    if not scale or not duration:
        raise ValueError(f"{path}: no TIMESCALE or DURATION")
    return int(duration.group(1)) * int(scale.group(1)) * UNITS_PS[scale.group(2)]


def main():
    parser = argparse.ArgumentParser(description="the testbench's measurement window")
    parser.add_argument("--log", required=True, help="log of a testbench run")
    parser.add_argument("--field", choices=["start_ps", "end_ps"])
    parser.add_argument("--saif", help="activity file to hold to the window")
    args = parser.parse_args()

    try:
        start, end = window(args.log)
        if args.field:
            print(start if args.field == "start_ps" else end)
        if args.saif:
            duration = saif_duration_ps(args.saif)
            if abs(duration - (end - start)) > CLOCK_PERIOD_PS:
                raise ValueError(f"{args.saif}: covers {duration:.0f} ps, the window is {end - start} ps")
            print(f"activity window: {start} to {end} ps, file covers {duration:.0f} ps")
    except (OSError, ValueError) as error:
        sys.exit(f"activity_window: {error}")


if __name__ == "__main__":
    main()
