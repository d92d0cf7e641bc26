#!/usr/bin/env python3
"""Usage: gate_reach.py LOG...

Tabulates the bank clock-gate cases that runs of the top-level bench reach,
from the count lines that tests/power/bank_gate_monitor.sv prints for every
bank. A run without BENCH PASS or without the lines of all eight banks fails.
"""

import argparse
import re
import sys
from pathlib import Path

BANKS = 8
LINE = re.compile(r"^GATE MONITOR \S*u_lanebank(\d)\.u_bank_ctrl\.u_gate_monitor((?: \w+ \d+)+)\s*$")
COLUMNS = [
    ("hit_after_store", "hit after store"),
    ("rmw_after_full", "RMW after full"),
    ("read_before_rmw", "read before RMW"),
    ("read_after_rmw", "read after RMW"),
    ("over_enable", "over-enable"),
]


def read_log(path):
    banks = {}
    passed = False
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("BENCH PASS"):
            passed = True
        if line.startswith("GATE MONITOR"):
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}: line not understood: {line}")
            words = match.group(2).split()
            banks[int(match.group(1))] = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    if not passed:
        raise ValueError(f"{path}: no BENCH PASS")
    if sorted(banks) != list(range(BANKS)):
        raise ValueError(f"{path}: counts of banks {sorted(banks)}, not of all {BANKS}")
    for bank, counts in banks.items():
        missing = [name for name, _ in COLUMNS if name not in counts]
        if missing:
            raise ValueError(f"{path}: bank {bank} has no {', '.join(missing)}")
    return banks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args()

    rows = []
    try:
        for path in arguments.logs:
            rows.append((path.stem, read_log(path)))
    except ValueError as error:
        print(f"REACH FAIL {error}")
        return 1

    print("run: " + ", ".join(title for _, title in COLUMNS) + " (total, then banks 0 to 7)")
    for name, banks in rows:
        cells = []
        for key, _ in COLUMNS:
            values = [banks[bank][key] for bank in range(BANKS)]
            cells.append(f"{sum(values)} [{' '.join(str(value) for value in values)}]")
        print(f"{name}: " + ", ".join(cells))
    print(f"REACH DONE {len(rows)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
