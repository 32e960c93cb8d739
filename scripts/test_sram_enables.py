#!/usr/bin/env python3
"""Run the SRAM enable check on the traces in tests/cases and compare each verdict."""

import subprocess
import sys

CASES = "tests/cases"

# trace, run name, expected exit status, text the report must hold
EXPECTED = [
    ("sram_enables_good.txt", "quarter", 0, "SRAM ENABLES PASS"),
    ("sram_enables_held.txt", "quarter", 1, "pattern 1: write of 40 in cycle 25 without a read"),
    ("sram_enables_stray_read.txt", "quarter", 1, "sharer 1: 3 reads against 2 lookup ops"),
    ("sram_enables_idle_read.txt", "idle", 1, "1 enable cycles and 0 requests or pattern ops in the idle run"),
    ("sram_enables_truncated.txt", "quarter", 1, "has no end line"),
    ("sram_enables_unknown.txt", "quarter", 1, "tag 1: unknown enable in cycle 22"),
    ("sram_enables_garbled.txt", "quarter", 1, "cannot read '15 pattern 1 W 4l'"),
]


def main():
    failed = 0
    for trace, name, status, text in EXPECTED:
        result = subprocess.run([sys.executable, "scripts/sram_enables.py", f"{name}={CASES}/{trace}"],
                                capture_output=True, text=True)
        if result.returncode != status or text not in result.stdout:
            failed += 1
            print(f"{trace}: exit {result.returncode}, expected {status} with '{text}'")
            print(result.stdout + result.stderr)
    print(f"SRAM enable cases: {len(EXPECTED) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
