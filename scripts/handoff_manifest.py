#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# the stage that makes each folder of the package
STAGES = {
    "gds": "final (layout merged with the cell GDS)",
    "lef": "views",
    "lib": "views, one corner a session (timing model and port-register clock arrival)",
    "netlist": "views",
    "spef": "views (extraction of the final layout)",
    "sdc": "constraints folder as checked out",
    "power": "targets and power-groups (testbench activity on the layout netlist, TT)",
    "ir": "ir-map (static drop at 1.25 times full load, TT)",
}


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="list of the hand-off files with their sizes, hashes and stages")
    parser.add_argument("--dir", required=True, help="the package folder")
    parser.add_argument("--run", required=True, help="the layout run that the package was made from")
    parser.add_argument("--design", required=True, help="what the figures were taken on")
    parser.add_argument("--require", nargs="*", default=[], help="files that must be present and not empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path(args.dir)
    out = Path(args.out)
    problems = []
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, RuntimeError) as error:
        sys.exit(f"handoff_manifest: {error}")

    for folder in STAGES:
        if not (root / folder).is_dir() or not any((root / folder).iterdir()):
            problems.append(f"folder {folder} is missing or empty")
    for name in args.require:
        if not (root / name).is_file():
            problems.append(f"{name} is missing")

    rows = []
    for path in sorted(root.rglob("*")):
        if not path.is_file() or path == out:
            continue
        relative = path.relative_to(root)
        folder = relative.parts[0]
        if folder not in STAGES:
            problems.append(f"{relative} lies in no known folder")
            continue
        size = path.stat().st_size
        if size == 0:
            problems.append(f"{relative} is empty")
        rows.append((str(relative), size, sha256(path), STAGES[folder]))

    if problems:
        sys.exit("handoff_manifest: " + "; ".join(problems))

    tracked = [line for line in changes if not line.startswith("??")]
    untracked = len(changes) - len(tracked)
    if not changes:
        tree = "clean"
    else:
        tree = f"not clean: {len(tracked)} tracked files changed, {untracked} untracked"
    lines = [
        f"commit    {commit}",
        f"tree      {tree}",
        f"run       {args.run}",
        f"design    {args.design}",
    ]
    lines += [f"changed   {line.strip()}" for line in tracked]
    lines += [
        "",
        f"{'file':<36} {'bytes':>12}  {'sha256':<64}  stage",
    ]
    for name, size, digest, stage in rows:
        lines.append(f"{name:<36} {size:>12}  {digest}  {stage}")
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
