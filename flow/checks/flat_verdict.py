#!/usr/bin/env python3
"""Usage: flat_verdict.py SUMMARY...

Prints the worst setup and hold slack of each flat timing summary and fails
on a negative slack, a loaded net without parasitics, or a summary that
lacks a figure.
"""

import sys
from pathlib import Path

NEEDED = {"slow": ("setup_slack_ps", "hold_slack_ps"), "fast": ("hold_slack_ps",)}


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(maxsplit=1)
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line: {line}")
        figures[words[0]] = words[1]
    return figures


def main(arguments):
    if not arguments:
        print(__doc__)
        return 2
    failed = False
    for path in arguments:
        try:
            figures = read_summary(path)
            if "error" in figures:
                raise ValueError(f"{path}: {figures['error']}")
            role = figures.get("role")
            if role not in NEEDED:
                raise ValueError(f"{path}: no corner role")
            corner = f"{figures['corner']} at {float(figures['period_ps']):.0f} ps"
            print(f"flat timing {corner}: parasitics {figures['parasitics']}")
            unannotated = int(figures["unannotated_nets"])
            if unannotated:
                print(f"flat timing {corner}: {unannotated} loaded nets without parasitics FAIL")
                failed = True
            for key in NEEDED[role]:
                slack = float(figures[key])
                check = key.split("_")[0]
                tns = figures[f"{check}_tns_ps"]
                verdict = "PASS" if slack >= 0 else "FAIL"
                failed |= slack < 0
                print(f"flat timing {corner} {check}: worst slack {slack:.1f} ps, total {tns} ps {verdict}")
        except KeyError as error:
            print(f"flat timing: {path} has no figure {error} FAIL")
            failed = True
        except (OSError, ValueError) as error:
            print(f"flat timing: {error} FAIL")
            failed = True
    print("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
