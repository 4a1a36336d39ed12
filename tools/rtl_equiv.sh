#!/bin/sh
# Proves the RTL of one commit equal to the RTL of an earlier one with eqcheck. The later RTL is
# synthesized as make synth does, and tools/equiv.sh proves its netlist against the earlier RTL
# twice: from reset, with the reset inputs of RTL_EQUIV_RESET named, and from every power-up of the
# netlist. It prints one result line for each and fails if either is not proved.
# arguments: work folder, earlier commit, later commit, and optionally FILE OLD NEW, which replaces
# OLD by NEW once in FILE of the later RTL
set -e
: "${RTL_EQUIV_RESET:?rtl_equiv: RTL_EQUIV_RESET names no reset input}"
work=$1
gold=$2
gate=$3
shift 3

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate" "$work/synth"
work=$(realpath "$work")
git archive "$gold" rtl design.json | tar -x -C "$work/gold"
git archive "$gate" rtl design.json | tar -x -C "$work/gate"

if [ $# -eq 3 ]; then
  python3 - "$work/gate/$1" "$2" "$3" <<'PYTHON'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("plant: %r occurs %d times in %s, not once" % (old, text.count(old), path))
open(path, "w").write(text.replace(old, new))
PYTHON
fi

files() {
  python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$1"
}

SYNTH_THREADS=$THREADS $PIN $SYNTH_BIN tools/synth.tcl "$work/synth" $(files "$work/gate") \
  > "$work/synth/synth.log" 2>&1 || { tail -20 "$work/synth/synth.log"; exit 1; }

status=0
EQUIV_RESET="$RTL_EQUIV_RESET" EQUIV_CLAIM="from reset" \
  tools/equiv.sh "$work/equiv_reset" "$work/synth/1_synth.v" "$work/synth/stages" $(files "$work/gold") || status=1
EQUIV_RESET= EQUIV_CLAIM="from any power-up" \
  tools/equiv.sh "$work/equiv" "$work/synth/1_synth.v" "$work/synth/stages" $(files "$work/gold") || status=1
exit $status
