#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBS = [LIB_DIR / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", LIB_DIR / "fakeram_256x128.lib",
        LIB_DIR / "fakeram_256x64.lib"]


def design_files(commit=None):
    if commit is None:
        return json.loads((ROOT / "design.json").read_text())["files"]
    text = subprocess.run(["git", "-C", str(ROOT), "show", commit + ":design.json"], check=True,
                          capture_output=True, text=True).stdout
    return json.loads(text)["files"]


def files_at(commit, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in design_files(commit):
        text = subprocess.run(["git", "-C", str(ROOT), "show", commit + ":" + name], check=True,
                              capture_output=True, text=True).stdout
        copy = folder / Path(name).name
        copy.write_text(text)
        copies.append(str(copy))
    return copies


def plant(files, target, old, new, folder):
    # the revision's file of this name, with exactly one occurrence of old replaced
    matches = [f for f in files if Path(f).name == Path(target).name]
    if len(matches) != 1:
        sys.exit("prove: %s is not among the revision's files" % target)
    text = Path(matches[0]).read_text()
    if text.count(old) != 1:
        sys.exit("prove: %r occurs %d times in %s, not once" % (old, text.count(old), target))
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(target).name
    copy.write_text(text.replace(old, new))
    return [str(copy) if f == matches[0] else f for f in files]


def main():
    parser = argparse.ArgumentParser(description="one-step miter of two versions of ldpc_dec")
    parser.add_argument("--out", required=True, help="folder for the miter and the logs")
    gold = parser.add_mutually_exclusive_group(required=True)
    gold.add_argument("--gold", nargs="+", help="RTL files of the reference")
    gold.add_argument("--gold-commit", help="take the reference's files of design.json from this commit")
    gate = parser.add_mutually_exclusive_group()
    gate.add_argument("--gate", nargs="+", help="RTL files of the revision (default: design.json)")
    gate.add_argument("--gate-commit", help="take the revision's files of design.json from this commit")
    parser.add_argument("--plant", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="replace OLD by NEW once in the revision's file named FILE; the proof must then fail")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gold_files = files_at(args.gold_commit, out / "gold") if args.gold_commit else args.gold
    if args.gate_commit:
        gate_files = files_at(args.gate_commit, out / "gate")
    else:
        gate_files = args.gate or [str(ROOT / f) for f in design_files()]
    if args.plant:
        gate_files = plant(gate_files, *args.plant, out / "planted")

    env = dict(os.environ, EQUIV_LIBS=" ".join(str(lib) for lib in LIBS), EQUIV_OUT=str(out / "miter.il"),
               EQUIV_GOLD=" ".join(str(Path(f).resolve()) for f in gold_files),
               EQUIV_GATE=" ".join(str(Path(f).resolve()) for f in gate_files))
    miter = subprocess.run(["yosys", "-q", "-l", str(out / "miter.log"), "-y", str(HERE / "miter.py")],
                           env=env, cwd=ROOT, capture_output=True, text=True)
    summary = [line for line in miter.stdout.splitlines() if line.startswith("miter:")]
    print("\n".join(summary))
    if miter.returncode != 0 or not (out / "miter.il").exists():
        print(miter.stderr[-2000:])
        sys.exit("prove: FAIL, the miter was not built")

    proof = subprocess.run(["yosys", "-q", "-l", str(out / "prove.log"), "-p",
                            "read_rtlil %s; script %s" % (out / "miter.il", HERE / "prove.ys")],
                           cwd=ROOT, capture_output=True, text=True)
    log = (out / "prove.log").read_text()
    proved = re.search(r"^SAT proof finished - no model found: SUCCESS", log, re.M)
    refuted = re.search(r"^SAT proof finished - model found: FAIL", log, re.M)
    differing = sorted({line.split()[0][len("\\same."):] for line in log.splitlines()
                        if line.split() and line.split()[0].startswith("\\same.") and line.split()[-1] == "0"})

    if args.plant:
        if refuted and differing:
            print("prove: PASS, the planted change fails the proof at %s" % " ".join(differing))
            return
        sys.exit("prove: FAIL, the planted change was not caught")
    if proved and proof.returncode == 0:
        print("prove: PASS, the revision is equivalent at the ports and macro pins")
        return
    if differing:
        print("prove: differs at %s" % " ".join(differing))
    sys.exit("prove: FAIL, see %s" % (out / "prove.log"))


main()
