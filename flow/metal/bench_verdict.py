import re
import sys
from pathlib import Path

IDLE = re.compile(r"^summary: idle fields checked in (\d+) read-out and (\d+) status cycles, "
                  r"first cycle after (\d+) core and (\d+) AXI resets, (\d+) misses$")
RESETS = re.compile(r"^summary: .*, (\d+) core resets, (\d+) AXI resets$")
IDLE_FAIL = re.compile(r"^BENCH FAIL \[\d+\] idle field check: cycle \d+: (\w+) (\S+) ")


def pass_verdict(lines):
    if any(line.startswith("BENCH FAIL") for line in lines):
        first = next(line for line in lines if line.startswith("BENCH FAIL"))
        return False, first
    if not lines or lines[-1] != "BENCH PASS":
        return False, "last line is not BENCH PASS"
    idle = [IDLE.match(line) for line in lines if line.startswith("summary: idle fields")]
    resets = [RESETS.match(line) for line in lines if RESETS.match(line)]
    if len(idle) != 1 or idle[0] is None:
        return False, f"{len(idle)} idle-field summary lines, or one that does not parse"
    if len(resets) != 1:
        return False, f"{len(resets)} reset summary lines"
    read_out, status, core_ends, axi_ends, misses = (int(value) for value in idle[0].groups())
    core_resets, axi_resets = (int(value) for value in resets[0].groups())
    figures = (f"{read_out} read-out and {status} status cycles, "
               f"{core_ends} of {core_resets} core and {axi_ends} of {axi_resets} AXI reset ends")
    if misses != 0:
        return False, f"{misses} misses"
    if read_out == 0 or status == 0:
        return False, f"no idle cycle checked on a port: {figures}"
    if core_ends != core_resets or axi_ends != axi_resets or core_resets == 0 or axi_resets == 0:
        return False, f"a reset end not checked: {figures}"
    return True, figures


def miss_verdict(lines):
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if lines and lines[-1] == "BENCH PASS":
        return False, "the bench passed"
    if not failures:
        return False, "the run failed with no BENCH FAIL line"
    other = [line for line in failures if not IDLE_FAIL.match(line)]
    if other:
        return False, f"failed for another reason: {other[0]}"
    values = [IDLE_FAIL.match(line).group(2) for line in failures]
    unknown = [line for line, value in zip(failures, values) if re.search("[xXzZ]", value)]
    known = [line for line, value in zip(failures, values) if not re.search("[xXzZ]", value)]
    if not unknown or not known:
        return False, f"no {'unknown' if not unknown else 'stale'} value seen: {failures[0]}"
    return True, f"{unknown[0]} | {known[0]}"


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("--pass", "--miss"):
        sys.exit("usage: bench_verdict.py --pass|--miss LOG...")
    verdict = pass_verdict if sys.argv[1] == "--pass" else miss_verdict
    status = 0
    for log in sys.argv[2:]:
        path = Path(log)
        if not path.is_file():
            print(f"{path.stem}: no log")
            status = 1
            continue
        lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
        good, text = verdict(lines)
        print(f"{path.stem}: {'ok' if good else 'FAILED'}: {text}")
        if not good:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
