#!/usr/bin/env python3
"""Four-state simulation of the block from power-up, on its RTL or on a netlist.

The design's assertions run from power-up, and any failure of one fails the run, since the
simulator then exits with a status other than 0."""
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path


def sources(args):
    here = Path(__file__).resolve().parent
    files = [str(here / "xprop_tb.sv")]
    with open(args.design) as handle:
        design = json.load(handle)
    if args.netlist:
        if not Path(args.netlist).is_file():
            raise FileNotFoundError(f"no netlist {args.netlist}")
        files.append(str(Path(args.netlist).resolve()))
        files += [str(Path(model).resolve()) for model in args.models]
        files += ["-v", str(Path(args.cells).resolve())]
    else:
        root = Path(args.rtl_root)
        files += [str((root / file).resolve()) for file in design["files"]]
        files += [str(Path(model).resolve()) for model in args.models]
    for file in files:
        if file != "-v" and not Path(file).is_file():
            raise FileNotFoundError(f"no source {file}")

    # the design's defines, which the bench reads too
    defines = design.get("defines", [])
    if defines and not args.define_option:
        raise ValueError(f"{args.design} has defines, and no --define-option gives them to the simulator")
    return [args.define_option + define for define in defines] + files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files")
    parser.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--cells", help="cell models for a netlist")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models")
    parser.add_argument("--simulator", required=True, help="command that takes an argument file")
    parser.add_argument("--define-option", default="", help="written before each of the design's defines")
    args = parser.parse_args()
    subject = f"{args.netlist or f'RTL in {args.rtl_root}'} ({args.design})"

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        (out / "sources.f").write_text("\n".join(sources(args)) + "\n")
    except (FileNotFoundError, KeyError, ValueError) as error:
        print(f"xprop-sim FAIL: {error}")
        return 1

    log = out / "sim.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(f"{args.simulator} {out / 'sources.f'}", shell=True, stdout=handle,
                                stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = log.read_text()
    for line in text.splitlines():
        if " ns: " in line or line.startswith(("xprop:", "XPROP")):
            print(line)
    print(f"simulation: {seconds:.0f} s, log {log}")
    if result.returncode != 0:
        # the head of the log, which holds a compile error or an assertion failure at power-up
        for line in text.splitlines()[:8]:
            print(f"log: {line}")

    if result.returncode != 0 or "XPROP PASS" not in text:
        reason = "no XPROP PASS" if result.returncode == 0 else f"the simulator exited with {result.returncode}"
        print(f"xprop-sim FAIL: {subject}: {reason}")
        return 1
    print(f"xprop-sim PASS: {subject}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
