#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="shift_est against an earlier version, side by side")
    parser.add_argument("--out", required=True, help="build folder")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--reference", help="the earlier shift_est.sv")
    reference.add_argument("--reference-commit", help="take rtl/shift_est.sv from this commit")
    parser.add_argument("--unit", default=str(ROOT / "rtl/shift_est.sv"), help="the shift_est.sv under test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True, help="command that takes an argument file")
    parser.add_argument("--plant", nargs=2, metavar=("OLD", "NEW"),
                        help="replace OLD by NEW once in the unit; the test must then fail")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.reference_commit:
        text = subprocess.run(["git", "-C", str(ROOT), "show", args.reference_commit + ":rtl/shift_est.sv"],
                              check=True, capture_output=True, text=True).stdout
    else:
        text = Path(args.reference).read_text()
    if text.count("module shift_est (") != 1:
        sys.exit("shift_est_test: the reference does not declare shift_est once")
    reference = out / "shift_est_reference.sv"
    reference.write_text(text.replace("module shift_est (", "module shift_est_reference ("))

    unit = Path(args.unit).resolve()
    if args.plant:
        text = unit.read_text()
        old, new = args.plant
        if text.count(old) != 1:
            sys.exit("shift_est_test: %r occurs %d times in the unit, not once" % (old, text.count(old)))
        unit = out / "shift_est.sv"
        unit.write_text(text.replace(old, new))

    # the bench is the only top, and it reads its seed as a plusarg
    sources = out / "sources.f"
    sources.write_text("%s\n%s\n%s\n+seed=%d\n" % (reference, unit, HERE / "shift_est_tb.sv", args.seed))
    with open(out / "run.log", "w") as handle:
        run = subprocess.run("%s %s" % (args.simulator, sources), shell=True, cwd=out, stdout=handle,
                             stderr=subprocess.STDOUT)
    text = (out / "run.log").read_text()
    if run.returncode != 0 and "shift_est_tb:" not in text:
        print(text[-2000:])
        sys.exit("shift_est_test: FAIL, the simulator exited with %d" % run.returncode)

    lines = [line for line in text.splitlines() if line.startswith("shift_est_tb:")]
    print("\n".join(lines[-12:]))
    passed = run.returncode == 0 and lines and lines[-1] == "shift_est_tb: PASS"
    if args.plant:
        if passed or not lines or not lines[-1].startswith("shift_est_tb: FAIL"):
            sys.exit("shift_est_test: FAIL, the planted change was not caught")
        print("shift_est_test: PASS, the planted change fails the test")
        return
    if not passed:
        sys.exit("shift_est_test: FAIL")
    print("shift_est_test: PASS")


main()
