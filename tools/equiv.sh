#!/bin/sh
# Proves a placed or synthesized netlist equal to the RTL with eqcheck, in functional mode: scan_en
# is held at 0 and the scan outputs, which the RTL ties low, are taken off both designs. Register
# copies that the repair step made are folded into their originals first; eqcheck finds no partner
# for them.
# With EQUIV_RESET, the active-low reset inputs, the claim starts from reset (held for
# EQUIV_RESET_CYCLES ticks, 4 by default); without it, from every power-up of the netlist.
# EQUIV_CLAIM names the claim in the result line.
# arguments: work folder, netlist, synthesis stages folder, RTL sources
set -e
work=$1
netlist=$2
stages=$3
shift 3

# eqcheck refuses paths through symbolic links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp -r "$stages" "$work/in/stages"

libs=""
for lib in $EQUIV_LIBS; do
  libs="$libs --lib $lib"
done
defines=""
for define in ${SYNTH_DEFINES:-}; do
  defines="$defines -D $define"
done
$PIN $SYNTH_BIN ref --top "$DESIGN_NAME" $libs $defines --remove-port scan_out --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(');') + 2
header, count = re.subn(r'\s*,\s*scan_out(?=\s*\))|\bscan_out\s*,\s*', '', text[:end], count=1)
body, declared = re.subn(r'\boutput\s+\[16:0\]\s+scan_out;', 'wire [16:0] scan_out;', text[end:], count=1)
if count != 1 or declared != 1:
    sys.exit("equiv: no scan_out port in %s" % sys.argv[1])
open(sys.argv[2], 'w').write(header + body)
PYTHON

# register copies of the repair step, folded back where they take their original's inputs
python3 scripts/merge_clones.py "$work/in/net.v" "$work/in/net.v"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $DESIGN_NAME"
  echo "verilog_design2_top: $DESIGN_NAME"
  printf "liberty_files: ["
  first=1
  for lib in $EQUIV_LIBS; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk, apb_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIV_BUDGET:-1500}"
  if [ -n "${EQUIV_RESET:-}" ]; then
    printf "reset: {"
    first=1
    for name in $EQUIV_RESET; do
      [ $first = 1 ] || printf ", "
      printf "%s: 0" "$name"
      first=0
    done
    echo "}"
    echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}"
  fi
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
$PIN $EQUIV_BIN --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence${EQUIV_CLAIM:+ $EQUIV_CLAIM}: not proved (exit $status)"
  exit 1
fi
echo "equivalence${EQUIV_CLAIM:+ $EQUIV_CLAIM}: proved"
