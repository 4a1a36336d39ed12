#!/usr/bin/env python3
"""The locked bench's runs with the clock-gating monitor beside it, on the RTL."""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def sources(args, design):
    here = Path(__file__).resolve().parent
    root = Path(args.rtl_root)
    # the monitor goes first, so that its timescale also reaches the bench, which sets none
    files = [str(here / "gating_monitor.sv")]
    files += [str((root / file).resolve()) for file in design["files"]]
    files += [str(Path(model).resolve()) for model in args.models]
    files += [str(Path(file).resolve()) for file in design["bench"]["files"]]
    for file in files:
        if not Path(file).is_file():
            raise FileNotFoundError(f"no source {file}")

    # the design's and the bench's defines, which the monitor reads too
    defines = list(dict.fromkeys(design.get("defines", []) + design["bench"].get("defines", [])))
    if defines and not args.define_option:
        raise ValueError(f"{args.design} has defines, and no --define-option gives them to the simulator")
    return [args.define_option + define for define in defines] + files


def window_counts(trace, start_ps, end_ps):
    """The monitor's macros, and edges in [start, end) with each one's gate open, ce high, and open with ce low."""
    header, *lines = trace.read_text().splitlines()
    macros = header.split()[1:]
    edges = 0
    opened = [0] * len(macros)
    accessed = [0] * len(macros)
    idle = [0] * len(macros)
    for line in lines:
        stamp, open_mask, ce_mask = line.split()
        if not start_ps <= int(stamp) < end_ps:
            continue
        edges += 1
        gate = int(open_mask, 16)
        ce = int(ce_mask.replace("x", "0").replace("z", "0"), 16)
        for index in range(len(macros)):
            gate_open = gate >> index & 1
            ce_high = ce >> index & 1
            opened[index] += gate_open
            accessed[index] += ce_high
            idle[index] += gate_open and not ce_high
    return macros, edges, opened, accessed, idle


def print_windows(run, figures, trace):
    """Counts each window that the run prints as NAME_start_ns and NAME_end_ns; False if none."""
    names = [key[:-len("_start_ns")] for key in figures if key.endswith("_start_ns")]
    counted = False
    for name in names:
        start_ns = figures[f"{name}_start_ns"]
        end_ns = figures.get(f"{name}_end_ns")
        if end_ns is None or not trace.is_file():
            continue
        macros, edges, opened, accessed, idle = window_counts(trace, start_ns * 1000, end_ns * 1000)
        if edges == 0:
            print(f"{run}: no edge in the {name} window {start_ns} to {end_ns} ns")
            continue
        counted = True
        print(f"{name} window of {run}: {start_ns} to {end_ns} ns, {edges} free-clock edges")
        width = max([9] + [len(macro) for macro in macros])
        print(f"{'macro':<{width}} {'gate open':>9} {'ce high':>8} {'open, no ce':>11} {'duty':>7}")
        for index, macro in enumerate(macros):
            print(f"{macro:<{width}} {opened[index]:>9} {accessed[index]:>8} {idle[index]:>11} "
                  f"{100.0 * opened[index] / edges:>6.1f}%")
    return counted


def run_one(args, out, source_file, plusargs, period, trace):
    name = run_name(plusargs)
    log = out / f"{name}.log"
    extra = " ".join(args.plusarg)
    command = f"{args.simulator} {source_file} {plusargs} {extra} +period_ns={period}"
    if trace:
        command += f" +gating_trace={trace}"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = log.read_text()
    figures = {key: int(value) for key, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}

    for line in text.splitlines():
        if line.startswith(("BENCH FAIL", "GATING")) or " ns: " in line:
            print(f"  {line}")
    bench_pass = "BENCH PASS" in text and "BENCH FAIL" not in text
    gating_pass = "GATING PASS" in text and "GATING FAIL" not in text
    verdict = "PASS" if bench_pass and gating_pass and result.returncode == 0 else "FAIL"
    reasons = []
    if not bench_pass:
        reasons.append("bench")
    if not gating_pass:
        reasons.append("gating")
    if result.returncode != 0:
        reasons.append(f"exit {result.returncode}")
    print(f"{name}: {verdict} ({seconds:.0f} s, log {log})" + (f": {', '.join(reasons)}" if reasons else ""))
    return verdict == "PASS", figures, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files")
    parser.add_argument("--models", nargs="*", default=[], help="cell models the RTL needs")
    parser.add_argument("--simulator", required=True, help="command that takes an argument file")
    parser.add_argument("--runs", nargs="*", default=[],
                        help="tests to run, by the first +test of a run (default: every run)")
    parser.add_argument("--window-run", default="workload", help="test that must print a window to count")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run")
    parser.add_argument("--define-option", default="", help="written before each define of the design and bench")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        (out / "sources.f").write_text("\n".join(sources(args, design)) + "\n")
        period = design["clocks"][0]["period_ns"]
        runs = design["bench"]["plusargs"]
    except (FileNotFoundError, KeyError, ValueError) as error:
        print(f"gating-sim FAIL: {error}")
        return 1

    def test_of(plusargs):
        found = re.search(r"\+test=(\w+)", plusargs)
        return found.group(1) if found else ""

    chosen = [plusargs for plusargs in runs if not args.runs or test_of(plusargs) in args.runs]
    missing = set(args.runs) - {test_of(plusargs) for plusargs in chosen}
    if missing or not chosen:
        print(f"gating-sim FAIL: no run for {' '.join(sorted(missing)) or 'any test'}")
        return 1

    failed = []
    window_ok = True
    for plusargs in chosen:
        trace = out / f"{run_name(plusargs)}.trace"
        trace.unlink(missing_ok=True)
        passed, figures, _ = run_one(args, out, out / "sources.f", plusargs, period, trace)
        if not passed:
            failed.append(run_name(plusargs))
        counted = print_windows(run_name(plusargs), figures, trace)
        if test_of(plusargs) == args.window_run and not counted:
            print(f"{run_name(plusargs)}: no window counted")
            window_ok = False

    if failed or not window_ok:
        reason = f"{len(failed)} of {len(chosen)} runs failed ({' '.join(failed)})" if failed else "no window count"
        print(f"gating-sim FAIL: {reason}")
        return 1
    print(f"gating-sim PASS: {len(chosen)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
