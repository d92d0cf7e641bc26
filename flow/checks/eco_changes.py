#!/usr/bin/env python3
"""Usage: eco_changes.py --level LEVEL --base DEF --eco DEF --dont-use LIST --base-dont-use LIST [--limit PERCENT]

Compares the ECO'd layout of a level with its base, both read from DEF, and
fails on a banned cell left or on more changed instances than the limit.
Fill cells are left out, and tap cells do not count in the total.
"""

import argparse
import fnmatch
import functools
import re
import sys

FILL = "FILLER*"
TAP = "TAPCELL*"


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    lines = [line for line in lines if line]
    if not lines:
        raise InputError(f"{path} is empty")
    return lines


def banned_patterns(kit_list, base_list):
    """The kit update's part of its list: the lines that the base list lacks."""
    kit = read_lines(kit_list)
    base = read_lines(base_list)
    missing = [line for line in base if line not in kit]
    if missing:
        raise InputError(f"{kit_list} lacks {len(missing)} lines of {base_list}, first {missing[0]}")
    banned = [line for line in kit if line not in base]
    if not banned:
        raise InputError(f"{kit_list} bans no cell beyond {base_list}")
    return banned


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Instances (master, x, y, orientation) and nets (pins) of a DEF file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    count, body = section(text, "COMPONENTS", path)
    cells = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: component not understood: {' '.join(words[:8])}")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise InputError(f"{path}: placement of {name} not understood")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word == "UNPLACED":
                place = ("unplaced",)
        if place is None:
            raise InputError(f"{path}: component {name} has no placement")
        if name in cells:
            raise InputError(f"{path}: component {name} appears twice")
        cells[name] = (master,) + place
    if len(cells) != count:
        raise InputError(f"{path}: COMPONENTS {count} announced, {len(cells)} read")

    count, body = section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
        if not head:
            continue
        if head[0] != "-" or len(head) < 2 or (len(head) - 2) % 4:
            raise InputError(f"{path}: net not understood: {' '.join(head[:8])}")
        pins = []
        for index in range(2, len(head), 4):
            group = head[index:index + 4]
            if group[0] != "(" or group[3] != ")":
                raise InputError(f"{path}: pins of net {head[1]} not understood")
            pins.append((group[1], group[2]))
        nets[head[1]] = pins
    if len(nets) != count:
        raise InputError(f"{path}: NETS {count} announced, {len(nets)} read")
    return cells, nets


def compare(base_path, eco_path, patterns):
    base_cells, _ = read_def(base_path)
    eco_cells, eco_nets = read_def(eco_path)

    @functools.cache
    def is_banned(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)

    @functools.cache
    def is_fill(master):
        return fnmatch.fnmatchcase(master, FILL)

    @functools.cache
    def physical(master):
        return fnmatch.fnmatchcase(master, FILL) or fnmatch.fnmatchcase(master, TAP)

    total = sum(1 for cell in base_cells.values() if not physical(cell[0]))
    if not total:
        raise InputError(f"{base_path}: no instance besides fill and tap cells")

    result = {
        "total": total,
        "banned_base": sum(1 for cell in base_cells.values() if is_banned(cell[0])),
        "left": sorted(name for name, cell in eco_cells.items() if is_banned(cell[0])),
        "swapped": [], "group": [], "added": [], "removed": [], "resized": [], "moved": [],
    }
    for name, cell in base_cells.items():
        if is_fill(cell[0]):
            continue
        new = eco_cells.get(name)
        if new is None:
            result["removed"].append(name)
        elif is_banned(cell[0]) and not is_banned(new[0]):
            result["swapped"].append(name)
        elif new[0] != cell[0]:
            result["resized"].append(name)
        elif new[1:] != cell[1:]:
            result["moved"].append(name)

    # A cell added beside a swapped one belongs to its swap when it has a
    # net that only the swapped cells and their added partners share.
    swapped = set(result["swapped"])
    added = {name for name, cell in eco_cells.items()
             if name not in base_cells and not is_fill(cell[0])}
    partners = set()
    for pins in eco_nets.values():
        names = {inst for inst, _ in pins}
        if "PIN" in names or not names & swapped:
            continue
        new = names & added
        if new and names <= swapped | new:
            partners |= new
    result["group"] = sorted(partners)
    result["added"] = sorted(added - partners)
    return result


def report(level, base_path, eco_path, result, limit):
    changed = sum(len(result[kind]) for kind in ("added", "removed", "resized", "moved"))
    share = 100.0 * changed / result["total"]
    print(f"ECO changes of {level}: base {base_path}, ECO {eco_path}")
    print(f"instances of the base, fill and tap cells left out: {result['total']}")
    print(f"banned instances in the base: {result['banned_base']}")
    print(f"banned instances swapped: {len(result['swapped'])}, with {len(result['group'])} added cells")
    print(f"banned instances left: {len(result['left'])}" + (f", first {', '.join(result['left'][:5])}" if result["left"] else ""))
    print("other changes: " + ", ".join(f"{len(result[kind])} {kind}" for kind in ("added", "removed", "resized", "moved"))
          + f", {changed} in all, {share:.2f}% of {result['total']}")
    for kind in ("added", "removed", "resized", "moved"):
        if result[kind]:
            print(f"  {kind}, first: {', '.join(result[kind][:5])}")
    failures = []
    if result["left"]:
        failures.append(f"{len(result['left'])} banned instances left")
    if limit is not None and share > limit:
        failures.append(f"changes {share:.2f}% over the limit of {limit:g}%")
    if failures:
        print(f"ECO CHANGES FAIL {level}: " + "; ".join(failures))
        return 1
    print(f"ECO CHANGES PASS {level}" + (f" (limit {limit:g}%)" if limit is not None else " (no limit at this level)"))
    return 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO'd layout")
    parser.add_argument("--dont-use", required=True, help="the kit update's dont_use list")
    parser.add_argument("--base-dont-use", required=True, help="the base kit's dont_use list")
    parser.add_argument("--limit", type=float, help="most changed instances in percent; none at a top level")
    arguments = parser.parse_args()
    try:
        patterns = banned_patterns(arguments.dont_use, arguments.base_dont_use)
        result = compare(arguments.base, arguments.eco, patterns)
    except InputError as error:
        print(f"ECO CHANGES ERROR {arguments.level}: {error}")
        return 2
    return report(arguments.level, arguments.base, arguments.eco, result, arguments.limit)


if __name__ == "__main__":
    sys.exit(main())
