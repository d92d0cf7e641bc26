#!/usr/bin/env python3
"""Usage: classes.py [--flat FOLDER] [--signoff FOLDER]... [--selftest]

Tables the endpoints of setup and hold by class, for the speed grade's cost
run (the plan, section Release 1.3): register paths by the unit of their
capturing register, port paths by interface. For each layout or sign-off
configuration, mode and check it gives the failing endpoints of each class
with their worst slack, count and total negative slack, and for setup in
func the worst register-path slack of each unit with the count that a
91 ps shorter period would fail.

--flat FOLDER reads the flat timing lists LAYOUT.MODE.CORNER.tsv that
flow/grade/endpoints.tcl writes (check, slack in ps, endpoint, startpoint).
--signoff FOLDER reads the sign-off command's timing output of one
configuration (FOLDER/timing/MODE/CORNER/sta.tsv, slack in ns).

Setup is read at the slow corner, hold at the fast one. A list that is
missing, empty or has a line that cannot be read fails the run.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

SLOW, FAST = "SS", "FF"
PERIOD_LOSS_PS = 91.0
TOP_INTERFACES = ("dec", "ro", "desc", "sts", "s_axi")
PORT_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")


def interface(port):
    """Interface of a port: the prefix before its first underscore, s_axi_ whole."""
    name = port.split("[")[0]
    if name.startswith("s_axi_"):
        return "s_axi"
    return name.split("_")[0] if "_" in name else name


def is_port(name):
    return bool(PORT_NAME.match(name))


def unit(pin):
    """Unit of a register pin or of a partition pin in the top's view.

    u_lanebank3/u_lane_rx.data_q[0]$_DFF_P_/D -> lanebank u_lane_rx (flat)
    u_lane_rx.data_q[0]$_DFF_P_/D             -> u_lane_rx (a level's own)
    u_lanebank3/prm_count[0]                  -> lanebank pins prm (top)
    """
    parts = pin.split("/")
    if len(parts) == 3 and parts[0].startswith("u_lanebank"):
        return "lanebank " + parts[1].split(".")[0]
    if len(parts) == 2 and parts[0].startswith("u_lanebank"):
        return "lanebank pins " + interface(parts[1])
    if len(parts) == 2:
        return parts[0].split(".")[0]
    raise ValueError(f"endpoint {pin} not understood")


def classify(endpoint, startpoint):
    if is_port(endpoint):
        return ("port", "out " + interface(endpoint))
    if is_port(startpoint):
        return ("port", "in " + interface(startpoint))
    return ("register", unit(endpoint))


def read_flat(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("setup", "hold"):
            raise ValueError(f"{path}:{number}: unparsed line")
        rows.append((fields[0], float(fields[1]), fields[2], fields[3]))
    if not rows:
        raise ValueError(f"{path}: no endpoint")
    return rows


def read_signoff(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[2] not in ("setup", "hold", "output setup", "output hold"):
            raise ValueError(f"{path}:{number}: unparsed slack line")
        rows.append((fields[2].split()[-1], float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path}: no slack line")
    return rows


def sources(arguments):
    """(name, mode, corner) -> rows, from every folder named."""
    found = {}
    flat, signoff = [], []
    words = list(arguments)
    while words:
        option = words.pop(0)
        if option not in ("--flat", "--signoff") or not words:
            raise ValueError(f"argument {option} not understood")
        (flat if option == "--flat" else signoff).append(Path(words.pop(0)))
    for folder in flat:
        lists = sorted(folder.glob("*.*.*.tsv"))
        if not lists:
            raise ValueError(f"{folder}: no flat endpoint list")
        for path in lists:
            layout, mode, corner = path.name[:-4].split(".")
            found[(f"flat {layout}", mode, corner)] = read_flat(path)
    for folder in signoff:
        lists = sorted(folder.glob("timing/*/*/sta.tsv"))
        if not lists:
            raise ValueError(f"{folder}: no sign-off timing list")
        for path in lists:
            mode, corner = path.parent.parent.name, path.parent.name
            if mode == "shift":
                continue
            found[(f"sign-off {folder.name}", mode, corner)] = read_signoff(path)
    return found


def table(found):
    lines = []
    failed_any = False
    names = sorted({name for name, _, _ in found})
    for name in names:
        modes = sorted({mode for n, mode, _ in found if n == name})
        for mode in modes:
            for check, corner in (("setup", SLOW), ("hold", FAST)):
                rows = found.get((name, mode, corner))
                if rows is None:
                    raise ValueError(f"{name} {mode}: no list at {corner}")
                classes = defaultdict(lambda: [0, 0.0, None])
                for row_check, slack, endpoint, startpoint in rows:
                    if row_check != check or slack >= 0:
                        continue
                    entry = classes[classify(endpoint, startpoint)]
                    entry[0] += 1
                    entry[1] += slack
                    entry[2] = slack if entry[2] is None else min(entry[2], slack)
                lines.append(f"{name} {mode} {check} at {corner}: "
                             + ("no failing endpoint" if not classes else f"{sum(e[0] for e in classes.values())} failing endpoints"))
                for (kind, label), (count, total, worst) in sorted(classes.items(), key=lambda item: item[1][2]):
                    lines.append(f"  {kind:8} {label:28} worst {worst:8.1f}  count {count:6d}  total {total:10.1f}")
                failed_any |= bool(classes)
            if mode == "func":
                rows = found[(name, mode, SLOW)]
                worst = {}
                short = defaultdict(int)
                for row_check, slack, endpoint, startpoint in rows:
                    kind, label = classify(endpoint, startpoint)
                    if row_check != "setup" or kind != "register":
                        continue
                    worst[label] = min(worst.get(label, slack), slack)
                    short[label] += slack < PERIOD_LOSS_PS
                lines.append(f"{name} func register-path setup slack at {SLOW} by unit "
                             f"(endpoints listed within the list's limit; short: below {PERIOD_LOSS_PS:.0f} ps)")
                for label in sorted(worst, key=worst.get):
                    lines.append(f"  {label:30} worst {worst[label]:8.1f}  short {short[label]:6d}")
    return lines, failed_any


def selftest():
    assert classify("u_lanebank3/u_lane_rx.q[0]$_DFF_P_/D", "dec_data[3]") == ("port", "in dec")
    assert classify("ro_data[1]", "u_readout.q$_DFF_P_/QN") == ("port", "out ro")
    assert classify("u_xbar.a$_DFF_P_/D", "u_xbar.b$_DFF_P_/QN") == ("register", "u_xbar")
    assert classify("u_lanebank0/prm_count[0]", "u_tb_tracker.x$_DFF_P_/QN") == ("register", "lanebank pins prm")
    assert classify("s_axi_rdata[3]", "u_axil_regs.x/QN") == ("port", "out s_axi")
    try:
        unit("a/b/c/d")
    except ValueError:
        pass
    else:
        raise AssertionError("a four-part endpoint was classed")
    print("classes self-test: PASS")
    return 0


def main(arguments):
    if arguments == ["--selftest"]:
        return selftest()
    if not arguments:
        print(__doc__)
        return 2
    try:
        lines, failed = table(sources(arguments))
    except (OSError, ValueError, KeyError) as error:
        print(f"classes: {error} FAIL")
        return 2
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
