import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

REGISTER_CELLS = "t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$dlatch"


def fail(message):
    print(f"mutant proof: {message}")
    sys.exit(1)


def run(command, log=None, timeout=None):
    # the prover runs in a group of its own, so that a time-out ends its solvers too
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise
    if log:
        log.write_text(output)
    return subprocess.CompletedProcess(command, process.returncode, output)


def unit_files(rtl, unit):
    result = run(["tclsh", "flow/common/rtl_files.tcl", str(rtl), unit])
    if result.returncode != 0:
        fail(f"no files for {unit} in {rtl}: {result.stdout.strip()}")
    return result.stdout.split()


# registers of one unit, named as hierarchical paths below it
def register_names(unit, files, cell_model, out):
    listing = out / f"registers_{unit}.txt"
    script = (f"read_slang --top {unit} {' '.join(files)} {cell_model} --ignore-assertions; proc; flatten; opt_clean; "
              f"tee -q -o {listing} select -list {REGISTER_CELLS} %u %co:+[Q] w:* %i %a w:* %i")
    result = run(["yosys", "-q", "-p", script], out / f"registers_{unit}.log")
    if result.returncode != 0 or not listing.exists():
        fail(f"yosys could not list the registers of {unit}, see {out}/registers_{unit}.log")
    names = set()
    for line in listing.read_text().split():
        name = line.split("/", 1)[1].removeprefix("$driver$")
        if not name.startswith("$"):
            names.add(name)
    if not names:
        fail(f"no registers found in {unit}")
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--pair-file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--mutated", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--shared", nargs="*", default=[])
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    cell_model = "sim/ICGx1_ASAP7_75t_R.v"
    clock_file = "tests/proofs/proof_clock.v"
    for path in [arguments.pair_file, arguments.patch, cell_model, clock_file]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")

    # mutated copy of the rtl, its modules renamed
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    shutil.copytree("rtl", out / "rtl")
    with open(arguments.patch) as patch:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(out)], stdin=patch, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"{arguments.patch} does not apply: {result.stdout.strip()}")

    mutated_files = unit_files(out / "rtl", arguments.mutated)
    modules = [pathlib.Path(file).stem for file in mutated_files if not file.endswith("_pkg.sv")]
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    (out / "mutant").mkdir()
    for file in mutated_files:
        text = pathlib.Path(file).read_text()
        (out / "mutant" / pathlib.Path(file).name).write_text(pattern.sub(r"\1_mutant", text))

    # one power-up state for both copies of each unit
    lines = []
    original_files = []
    for unit in arguments.units:
        files = unit_files("rtl", unit)
        original_files += files
        for name in register_names(unit, files, cell_model, out):
            lines.append(f"assume (original_{unit}.{name} == mutant_{unit}.{name});")
    (out / "start_state.svh").write_text("\n".join(lines) + "\n")
    for unit in arguments.shared:
        original_files += unit_files("rtl", unit)
    original_files = sorted(set(original_files), key=original_files.index)

    # proof job
    root = pathlib.Path.cwd()
    sources = [pathlib.Path(file).name for file in original_files] + [pathlib.Path(cell_model).name]
    sources += [f"mutant/{pathlib.Path(file).name}" for file in mutated_files] + [pathlib.Path(arguments.pair_file).name]
    job = [
        "[options]", "mode prove", f"depth {arguments.depth}", "multiclock on", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
        f"read_verilog -formal {pathlib.Path(clock_file).name}",
        f"read_slang --top {arguments.top} -I . {' '.join(sources)}",
        f"prep -top {arguments.top}", "",
        "[files]",
    ]
    job += [str(root / file) for file in [clock_file, arguments.pair_file, cell_model] + original_files]
    job += [str(root / out / "start_state.svh"), f"mutant/ {root / out / 'mutant'}/", ""]
    (out / "proof.sby").write_text("\n".join(job))

    start = time.monotonic()
    try:
        result = run(["sby", "-f", "-d", str(out / "proof"), str(out / "proof.sby")], out / "proof.log",
                     timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{arguments.top} did not finish within {arguments.timeout} s")
    seconds = time.monotonic() - start
    log = result.stdout
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if not done:
        print("\n".join(log.splitlines()[-10:]))
        fail(f"{arguments.top}: sby gave no verdict, see {out}/proof.log")
    status = done[-1][0]
    failed = sorted(set(re.findall(r"failed assertion (\S+ at \S+)", log)))

    if arguments.expect == "pass":
        if status != "PASS" or result.returncode != 0 or "successful proof by k-induction" not in log:
            for line in failed:
                print(f"failed assertion {line}")
            fail(f"{arguments.top} with {arguments.patch}: {status}, not proved, see {out}/proof.log")
        print(f"PROOF PASS {arguments.top} with {arguments.patch}: k-induction, depth {arguments.depth}, {seconds:.0f} s")
    else:
        if status != "FAIL" or not failed:
            fail(f"{arguments.top} with {arguments.patch}: {status}, where a counterexample was expected")
        for line in failed:
            print(f"failed assertion {line}")
        print(f"PROOF FAIL {arguments.top} with {arguments.patch}, as expected: counterexample after {seconds:.0f} s")


if __name__ == "__main__":
    main()
