#!/usr/bin/env python3
"""Modules of a design that can start from a random two-state value.

A register with an asynchronous reset is held at its reset value from power-up while the reset
is low. A simulation that draws a random start sees no edge on that reset and keeps the drawn
value instead, so such a register, and every module above it, is left out and starts unknown.
The held reset sets it before the first clock edge.
"""
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[#(;]", re.M)
END = re.compile(r"^\s*endmodule\b", re.M)
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.M | re.S)
ASYNC_EDGE = re.compile(r"@\s*\([^)]*\b(?:posedge|negedge)\b[^)]*\bor\b[^)]*\)")
ASYNC_PIN = re.compile(r"\binput\b[^;]*\b(?:RESETN|SETN|RESET|SET)\b")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "always", "always_ff",
            "always_comb", "always_latch", "initial", "if", "else", "for", "case", "begin", "end", "function",
            "task", "localparam", "parameter", "generate", "genvar", "return", "int", "bit", "typedef",
            "specify", "primitive", "table", "not", "and", "or", "nand", "nor", "xor", "xnor", "buf", "bufif0",
            "bufif1", "notif0", "notif1", "supply0", "supply1", "tri", "assert", "property", "sequence"}


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for match in MODULE.finditer(text):
            end = END.search(text, match.end())
            if not end:
                raise ValueError(f"{path}: module {match.group(1)} has no end")
            name = match.group(1).lstrip("\\")
            modules[name] = text[match.start():end.start()]
    return modules


def children(body, known):
    found = set()
    for match in INSTANCE.finditer(body):
        name = match.group(1).lstrip("\\")
        if name in known and name not in KEYWORDS:
            found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="file of module names, one a line")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        modules = read_modules(args.files)
    except OSError as error:
        sys.exit(f"start_state: {error}")
    except ValueError as error:
        sys.exit(f"start_state: {error}")
    if args.top not in modules:
        sys.exit(f"start_state: no module {args.top} in the files")

    # modules under the top, with what each instantiates
    tree = {}
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in tree:
            continue
        tree[name] = children(modules[name], modules)
        pending.extend(tree[name])

    asynchronous = {name for name in tree if ASYNC_EDGE.search(modules[name]) or ASYNC_PIN.search(modules[name])}
    if not asynchronous:
        sys.exit("start_state: no register with an asynchronous reset found, which the design has")

    held = {}

    def holds_async(name):
        if name not in held:
            held[name] = name in asynchronous or any(holds_async(child) for child in tree[name])
        return held[name]

    # every module that holds no such register
    chosen = sorted(name for name in tree if not holds_async(name))
    if not chosen:
        sys.exit("start_state: every module holds a register with an asynchronous reset")
    with open(args.out, "w") as out:
        out.write("".join(f"{name}\n" for name in chosen))
    print(f"start_state: {len(chosen)} of {len(tree)} modules under {args.top} start at random, "
          f"{len(asynchronous)} hold an asynchronous reset ({', '.join(sorted(asynchronous))})")


if __name__ == "__main__":
    main()
