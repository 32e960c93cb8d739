#!/usr/bin/env python3
"""Write the design description of the patched copy, with every source path moved into it."""
import argparse
import json
import sys


def moved(path, root):
    for prefix in ("rtl/", "tb/", "tests/"):
        if path.startswith(prefix):
            return f"{root}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.root) for path in bench["files"]]
    bench["data"] = [moved(path, args.root) for path in bench.get("data", [])]
    if "model" in design:
        design["model"] = moved(design["model"], args.root)
    left = [path for path in design["files"] + bench["files"] if not path.startswith(args.root)]
    if left:
        sys.exit(f"eco_design: sources left outside the copy: {left}")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
