#!/usr/bin/env python3
"""Write one bad input of a layout stage, for the fault cases of its checks."""

import argparse
import json
import sys


def barred_master(source, out):
    with open(source) as handle:
        edits = json.load(handle)
    for cell in edits["add"]:
        if "A" in cell["pins"] and "Y" in cell["pins"]:
            cell["master"] = "NAND2xp5_ASAP7_75t_L"
            cell["pins"] = {"A": cell["pins"]["A"], "B": cell["pins"]["A"], "Y": cell["pins"]["Y"]}
            break
    else:
        raise SystemExit("no new gate with pins A and Y in the edit list")
    with open(out, "w") as handle:
        json.dump(edits, handle, indent=1)


def two_drivers(source, out):
    with open(source) as handle:
        edits = json.load(handle)
    for cell in edits["add"]:
        if "A" in cell["pins"] and "Y" in cell["pins"]:
            cell["pins"]["Y"] = cell["pins"]["A"]
            break
    else:
        raise SystemExit("no new gate with pins A and Y in the edit list")
    with open(out, "w") as handle:
        json.dump(edits, handle, indent=1)


def short_chain_list(source, out):
    with open(source) as handle:
        lines = handle.readlines()
    del lines[len(lines) // 2]
    with open(out, "w") as handle:
        handle.writelines(lines)


def moved_start_cell(source, out):
    # the first placed logic cell of the record is shifted by one site
    with open(source) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words[0] == "inst" and words[-1] == "CORE" and words[-2] == "PLACED":
            words[-5] = str(int(words[-5]) + 54)
            lines[index] = " ".join(words) + "\n"
            break
    else:
        raise SystemExit("no placed logic cell in the start record")
    with open(out, "w") as handle:
        handle.writelines(lines)


CASES = {
    "barred-master": barred_master,
    "two-drivers": two_drivers,
    "short-chain-list": short_chain_list,
    "moved-start-cell": moved_start_cell,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source")
    parser.add_argument("out")
    arguments = parser.parse_args()
    CASES[arguments.case](arguments.source, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
