#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="bounded proof of shift_est against an earlier version, from reset")
    parser.add_argument("--out", required=True, help="build folder")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--reference", help="the earlier shift_est.sv")
    reference.add_argument("--reference-commit", help="take rtl/shift_est.sv from this commit")
    parser.add_argument("--unit", default=str(ROOT / "rtl/shift_est.sv"), help="the shift_est.sv under test")
    parser.add_argument("--cycles", type=int, default=40, help="cycles after start to compare")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the solver")
    parser.add_argument("--plant", nargs=2, metavar=("OLD", "NEW"),
                        help="replace OLD by NEW once in the unit; the proof must then fail")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.reference_commit:
        text = subprocess.run(["git", "-C", str(ROOT), "show", args.reference_commit + ":rtl/shift_est.sv"],
                              check=True, capture_output=True, text=True).stdout
    else:
        text = Path(args.reference).read_text()
    if text.count("module shift_est (") != 1:
        sys.exit("shift_est_prove: the reference does not declare shift_est once")
    reference = out / "shift_est_reference.sv"
    reference.write_text(text.replace("module shift_est (", "module shift_est_reference ("))

    unit = Path(args.unit).resolve()
    if args.plant:
        text = unit.read_text()
        old, new = args.plant
        if text.count(old) != 1:
            sys.exit("shift_est_prove: %r occurs %d times in the unit, not once" % (old, text.count(old)))
        unit = out / "shift_est.sv"
        unit.write_text(text.replace(old, new))

    # Registers without reset start free: -zinit gives each an input of its own in the first frame.
    began = time.monotonic()
    aig = out / "miter.aig"
    aig.unlink(missing_ok=True)
    script = ("read_slang --top shift_est_miter %s %s %s; hierarchy -top shift_est_miter; proc; flatten; "
              "opt -mux_undef; select -assert-none t:$mem* t:$*latch*; dffunmap; techmap; opt -fast -mux_undef; "
              "dffunmap; aigmap; opt_clean; stat; write_aiger -zinit -map %s %s"
              % (reference, unit, HERE / "shift_est_miter.sv", out / "miter.map", aig))
    build = subprocess.run(["yosys", "-q", "-l", str(out / "miter.log"), "-p", script],
                           capture_output=True, text=True)
    outputs = [line.split()[-1] for line in (out / "miter.map").read_text().splitlines()
               if line.startswith("output")] if aig.exists() else []
    if build.returncode != 0 or outputs != ["differ"]:
        print(build.stderr[-2000:])
        sys.exit("shift_est_prove: FAIL, the miter was not built")

    # cycle 0 is the reset and cycle 1 the start
    frames = args.cycles + 2
    commands = "read_aiger %s; print_stats; strash; frames -F %d -i; strash; orpos; print_stats; iprove" % (aig, frames)
    try:
        proof = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True, timeout=args.timeout)
        log = proof.stdout + proof.stderr
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout or ""
        if isinstance(log, bytes):
            log = log.decode(errors="replace")
        log += "\ntimed out after %d s\n" % args.timeout
    (out / "prove.log").write_text(log)
    seconds = time.monotonic() - began

    proved = re.search(r"^UNSATISFIABLE", log, re.M)
    refuted = re.search(r"^SATISFIABLE", log, re.M)
    print("shift_est_prove: %d frames, %.0f s, solver says %s"
          % (frames, seconds, "UNSATISFIABLE" if proved else "SATISFIABLE" if refuted else "nothing"))

    if args.plant:
        if refuted and not proved:
            print("shift_est_prove: PASS, the planted change gives a counterexample")
            return
        sys.exit("shift_est_prove: FAIL, the planted change was not caught")
    if proved and not refuted:
        print("shift_est_prove: PASS, busy and shift agree in every cycle to %d cycles after start" % args.cycles)
        return
    sys.exit("shift_est_prove: FAIL, see %s" % (out / "prove.log"))


main()
