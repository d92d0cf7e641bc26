#!/usr/bin/env python3
"""Usage: cost.py --base DIR --eco DIR --flat-base DIR --flat-eco DIR [--stamps FILE...]

Compares timing on the base extraction rules with timing on the kit
update's: the sign-off command's runs of each level (DIR/LEVEL/report.json
and the endpoint slacks under DIR/LEVEL/timing) and the flat timing summaries
and endpoint reports (DIR/deseg.CORNER.*). Prints the worst slack before and
after, the path classes that lose most, and the base margin targets, and
exits 1 when a figure or a file is missing, a line is not understood, a flat
run left loaded nets without parasitics, or a file hashed in a stamp (as
sha256sum writes it) has changed since.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("lanebank", "deseg")
MODES = ("func", "shift")
SETUP_EXTRA_PS = 10.0
SETUP_FLOOR_PS = 25.0
HOLD_EXTRA_PS = 5.0
CLASS_ROWS = 6

END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
STAMP_LINE = re.compile(r"^([0-9a-f]{64})  (.+)$")
END_HEADER = re.compile(r"^(|(max|min)_delay/(setup|hold) group \S+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def report_figures(path):
    return json.loads(Path(path).read_text())["figures"]


def figure_ps(figures, key, path):
    if key not in figures:
        raise KeyError(f"{path} has no figure {key}")
    return 1000.0 * float(figures[key])


def changed_files(stamp):
    """Files of a stamp whose content is no longer the stamped one."""
    changed = []
    for line in Path(stamp).read_text().splitlines():
        match = STAMP_LINE.match(line)
        if not match:
            if line:
                raise ValueError(f"{stamp}: unparsed line: {line}")
            continue
        digest = hashlib.sha256()
        with open(match.group(2), "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != match.group(1):
            changed.append(match.group(2))
    return changed


def summary(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(maxsplit=1)
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line: {line}")
        values[words[0]] = words[1]
    if "error" in values:
        raise ValueError(f"{path}: {values['error']}")
    if values.get("unannotated_nets", "0") != "0":
        raise ValueError(f"{path}: {values['unannotated_nets']} loaded nets without parasitics")
    return values


def summary_ps(values, key, path):
    if key not in values:
        raise KeyError(f"{path} has no figure {key}")
    return float(values[key])


def group(name):
    """Class of a path's start or end: a port group, a unit, an SRAM or a partition."""
    if "/" not in name:
        words = name.split("[")[0].split("_")
        return ("_".join(words[:2]) if len(words[0]) == 1 else words[0]) + "_*"
    instance, pin = name.split("/", 1)[0], name.rsplit("/", 1)[0]
    if instance.startswith("u_lanebank"):
        inner = name.split("/", 1)[1]
        return "partition pins" if "/" not in inner else "partition " + group(inner)
    if pin.endswith("u_macro"):
        return "SRAM"
    if "." not in pin:
        return "top-level cells"
    return pin.split(".")[0]


def signoff_slacks(path, delay):
    """Worst slack of each endpoint of the sign-off command's run, in ps, with its worst path's start."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed slack line: {line}")
        slacks[(fields[2], fields[5])] = (1000.0 * float(fields[4]), fields[6])
    if not slacks:
        raise ValueError(f"{path}: no {delay} slack")
    return slacks


def flat_slacks(path):
    """Worst slack of each endpoint of a flat timing report, in ps."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        match = END_LINE.match(line)
        if match:
            slack = float(match.group(5))
            slacks[match.group(1)] = min(slack, slacks.get(match.group(1), slack))
        elif not END_HEADER.match(line):
            raise ValueError(f"{path}: unparsed line: {line}")
    if not slacks:
        raise ValueError(f"{path}: no endpoint")
    return slacks


def losses(before, after, before_path, after_path):
    if before.keys() != after.keys():
        raise ValueError(f"{before_path} and {after_path} time different endpoints")
    return {key: before[key] - after[key] for key in before}


def class_rows(loss, after, name):
    classes = defaultdict(list)
    for key, value in loss.items():
        classes[name(key)].append((value, after[key]))
    rows = []
    for label, values in classes.items():
        amounts = [value[0] for value in values]
        rows.append((max(amounts), sum(amounts) / len(amounts), len(values), min(value[1] for value in values), label))
    return sorted(rows, reverse=True)[:CLASS_ROWS]


def print_classes(title, rows):
    print(f"{title}: largest and mean loss (ps), endpoints, worst slack after (ps)")
    for largest, mean, count, worst, label in rows:
        print(f"  {label:<48} {largest:6.1f} {mean:6.1f} {count:7d} {worst:9.1f}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    for option in ("--base", "--eco", "--flat-base", "--flat-eco"):
        parser.add_argument(option, required=True, type=Path)
    parser.add_argument("--stamps", nargs="*", default=[], type=Path)
    arguments = parser.parse_args()
    failed = False

    # the base files must be those that the measurement started from
    for stamp in arguments.stamps:
        try:
            for name in changed_files(stamp):
                print(f"kit cost: {name} changed since {stamp} was written FAIL")
                failed = True
        except (OSError, ValueError) as error:
            print(f"kit cost: {error} FAIL")
            failed = True

    # worst slack by level, mode and corner, and the largest loss of any endpoint
    margins = {}
    print("sign-off timing, worst slack in ps: setup before, after, loss; hold before, after, loss")
    for level in LEVELS:
        try:
            paths = [root / level / "report.json" for root in (arguments.base, arguments.eco)]
            before, after = (report_figures(path) for path in paths)
            worst = {"setup": [], "hold": []}
            for mode in MODES:
                for corner in ("SS", "FF"):
                    line = f"  {level:<9} {mode:<6} {corner}"
                    for check in ("setup", "hold"):
                        key = f"{check}_slack_{mode}_{corner}_ns"
                        old, new = figure_ps(before, key, paths[0]), figure_ps(after, key, paths[1])
                        line += f"  {check} {old:9.1f} {new:9.1f} {old - new:6.1f}"
                        if (check, corner) in (("setup", "SS"), ("hold", "FF")):
                            worst[check].append((old, new))
                    print(line)
            capacitance = [figure_ps(figures, "wire_capacitance_SS_pf", path) / 1000 for figures, path in zip((before, after), paths)]
            print(f"  {level:<9} wire capacitance {capacitance[0]:.2f} pF, after {capacitance[1]:.2f} pF"
                  f" (+{100 * (capacitance[1] / capacitance[0] - 1):.2f}%)")

            for check, delay, corner in (("setup", "max", "SS"), ("hold", "min", "FF")):
                largest = []
                for mode in MODES:
                    tables = [root / level / "timing" / mode / corner / "sta.tsv" for root in (arguments.base, arguments.eco)]
                    old, new = (signoff_slacks(table, delay) for table in tables)
                    loss = losses({key: value[0] for key, value in old.items()}, {key: value[0] for key, value in new.items()}, *tables)
                    largest.append(max(loss.values()))
                    if mode == "func":
                        starts = {key: value[1] for key, value in old.items()}
                        rows = class_rows(loss, {key: value[0] for key, value in new.items()},
                                          lambda key: f"{group(starts[key])} to {group(key[1])}")
                        print_classes(f"  {check} loss by path class, {level} func {corner}", rows)
                base_worst = min(value[0] for value in worst[check])
                drop = base_worst - min(value[1] for value in worst[check])
                margins[(level, check)] = (base_worst, drop, max(largest))
        except (OSError, KeyError, ValueError) as error:
            print(f"kit cost: {error} FAIL")
            failed = True

    # flat timing, with the decoder streams of lanes 3 and 7
    print("flat timing, ps: before, after, loss")
    names = {"SS": ["setup_slack_ps", "hold_slack_ps"], "FF": ["hold_slack_ps"]}
    for lane in (3, 7):
        names["SS"] += [f"dec_lane{lane}_in_setup_slack_ps", f"dec_lane{lane}_out_setup_slack_ps",
                        f"dec_lane{lane}_in_hold_slack_ps", f"dec_lane{lane}_out_hold_slack_ps",
                        f"dec_lane{lane}_in_top_ps", f"dec_lane{lane}_in_top_longest_ps"]
        names["FF"] += [f"dec_lane{lane}_in_hold_slack_ps", f"dec_lane{lane}_out_hold_slack_ps"]
    for corner, keys in names.items():
        try:
            paths = [root / f"deseg.{corner}.txt" for root in (arguments.flat_base, arguments.flat_eco)]
            before, after = (summary(path) for path in paths)
            for key in keys:
                old, new = summary_ps(before, key, paths[0]), summary_ps(after, key, paths[1])
                print(f"  {corner} {key:<32} {old:8.1f} {new:8.1f} {old - new:6.1f}")
            check, delay = ("setup", "max") if corner == "SS" else ("hold", "min")
            reports = [root / f"deseg.{corner}.ends.{delay}.rpt" for root in (arguments.flat_base, arguments.flat_eco)]
            old, new = (flat_slacks(report) for report in reports)
            loss = losses(old, new, *reports)
            print_classes(f"  {check} loss by endpoint class, flat {corner}", class_rows(loss, new, group))
            key = f"{check}_slack_ps"
            base_worst = summary_ps(before, key, paths[0])
            margins[("flat", check)] = (base_worst, base_worst - summary_ps(after, key, paths[1]), max(loss.values()))
        except (OSError, KeyError, ValueError) as error:
            print(f"kit cost: {error} FAIL")
            failed = True
    if failed:
        print("KIT COST FAIL")
        return 1

    # The loss is the larger of the worst slack's drop and the largest loss
    # of any endpoint, since a path that is not the worst today may be after
    # another closure.
    print("base margin targets, ps: worst slack's drop, largest endpoint loss, target, base worst slack")
    for level in (*LEVELS, "flat"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            base_worst, drop, largest = margins[(level, check)]
            loss = max(drop, largest, 0.0)
            if check == "setup":
                target = max(loss + SETUP_EXTRA_PS, SETUP_FLOOR_PS)
            else:
                target = loss + HOLD_EXTRA_PS
            verdict = "met" if base_worst >= target else "short"
            print(f"  {level:<9} {corner} {check:<5} {drop:6.1f} {largest:6.1f} {target:6.1f} {base_worst:8.1f} {verdict}")
    print("KIT COST MEASURED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
