#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 3 ]; then
  echo "usage: [CONFIG=signoff/NAME.toml] [SYNTH=NETLIST] [SIGNOFF_POWER=FOLDER] scripts/power_idle.sh [RESULTS_DIR] [TAG] [LIMIT_MW]" >&2
  exit 2
fi
results=${1:-build/flow/results}
tag=${2:-}
synth=${SYNTH:-$results/1_synth.v}
cpus=${CPUS:-12-14}
threads=${THREADS:-3}
config=${CONFIG:-signoff/ldpc_dec.toml}
folder=build/power_idle${tag:+/$tag}
out=build/signoff_power_idle${tag:+_$tag}

for file in "$synth" "$results/final.def" "$results/final.gds"; do
  if [ ! -f "$file" ]; then
    echo "power_idle: $file is missing" >&2
    exit 1
  fi
done
mkdir -p "$folder"

# Idle limit by the core period of the configuration: release 1.3's limit of the total power, or
# for the parity derivative the limits of its logic power, idle and on the workload, which leave
# out the macros' power (scripts/power_groups.py).
period=$(grep -m1 -o 'CORE_PERIOD_PS = "[0-9]*"' "$config" | grep -o '[0-9][0-9]*')
case "$(basename "$config" .toml)" in
  *_parity|*_parity_1g25) measure=logic ;;
  *) measure=total ;;
esac
case "$measure $period" in
  "total 1000") idle_limit=25 ;;
  "total 800") idle_limit=31 ;;
  "logic 1000") idle_limit=3.2 workload_limit=25.5 ;;
  "logic 800") idle_limit=4.0 workload_limit=32.0 ;;
  *) echo "power_idle: no idle limit for a core period of '$period' ps in $config" >&2
     exit 2 ;;
esac
limit=${3:-$idle_limit}
case "$limit" in
  ""|*[!0-9.]*) echo "power_idle: the limit '$limit' is not a figure in mW" >&2
                exit 2 ;;
esac

# the layout under test, everything else as signed off
sed -e "s|^synth = .*|synth = \"$synth\"|" \
    -e "s|^def = .*|def = \"$results/final.def\"|" \
    -e "s|^gds = .*|gds = \"$results/final.gds\"|" \
    "$config" > "$folder/ldpc_dec_workload.toml"

# the idle run and its window
sed -e 's|^workload = .*|workload = "test=idle"|' \
    -e 's|^from_ns = .*|from_ns = "idle_start_ns"|' \
    -e 's|^to_ns = .*|to_ns = "idle_end_ns"|' \
    "$folder/ldpc_dec_workload.toml" > "$folder/ldpc_dec_idle.toml"

# A key that sed missed would leave the copy measuring the wrong run or layout, so each line is
# looked for and the copy must differ from the configuration in those lines alone.
for line in "synth = \"$synth\"" "def = \"$results/final.def\"" "gds = \"$results/final.gds\"" \
            'workload = "test=idle"' 'from_ns = "idle_start_ns"' 'to_ns = "idle_end_ns"'; do
  if [ "$(grep -cFx "$line" "$folder/ldpc_dec_idle.toml")" != 1 ]; then
    echo "power_idle: '$line' is not in $folder/ldpc_dec_idle.toml exactly once" >&2
    exit 1
  fi
done
changed=$(diff "$config" "$folder/ldpc_dec_idle.toml" | grep -c '^>')
if [ "$changed" -gt 6 ]; then
  echo "power_idle: $changed lines differ from $config" >&2
  exit 1
fi
signoff validate "$folder/ldpc_dec_idle.toml" || exit 1

# The workload run repeats sign-off's own power check, so it can be left out with WORKLOAD=0, as
# make signoff does.
status=0
reports=()
if [ "${WORKLOAD:-1}" != 0 ]; then
  taskset -c "$cpus" signoff run "$folder/ldpc_dec_workload.toml" --only power -j "$threads" \
    --out "${out}_workload" || status=1
  reports+=("workload=${out}_workload/report.json")
  workload=${out}_workload
elif [ -n "${SIGNOFF_POWER:-}" ]; then
  if [ ! -f "$SIGNOFF_POWER/report.json" ]; then
    echo "power_idle: $SIGNOFF_POWER/report.json is missing" >&2
    exit 1
  fi
  reports+=("workload=$SIGNOFF_POWER/report.json")
  workload=$SIGNOFF_POWER
fi
taskset -c "$cpus" signoff run "$folder/ldpc_dec_idle.toml" --only power -j "$threads" \
  --out "$out" || status=1
reports+=("idle=$out/report.json")

python3 - "$measure" "$limit" "${period:-?}" "${reports[@]}" <<'EOF' || status=1
import json
import sys

names = ["power_mw", "clock_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
measure = sys.argv[1]
limit = float(sys.argv[2])
period = sys.argv[3]
figures = {}
for argument in sys.argv[4:]:
    label, path = argument.split("=", 1)
    report = json.load(open(path))
    figures[label] = report["figures"]
    print(f"{label:8} {report['verdict']:8} {path}")
labels = list(figures)
print(f"{'figure':24} " + " ".join(f"{label:>10}" for label in labels))
for name in names:
    values = [figures[label].get(name) for label in labels]
    print(f"{name:24} " + " ".join(f"{v:10.3f}" if v is not None else f"{'-':>10}" for v in values))

# Each figure is a mean over its own window. The bench's idle window is fixed in ns and its
# sustained window in cycles, so the two are of equal length only at the 1.0 ns clock.
for label in labels:
    if not figures[label].get("workload_ns"):
        print(f"power_idle: the {label} run gives no window")
        sys.exit(1)
if measure == "logic":
    sys.exit(0)

idle = figures["idle"].get("power_mw")
if idle is None:
    print("power_idle: the idle run gives no power_mw")
    sys.exit(1)
if idle > limit:
    print(f"power_idle: FAIL, idle power {idle:.2f} mW is above the limit of {limit:g} mW at {period} ps")
    sys.exit(1)
print(f"power_idle: PASS, idle power {idle:.2f} mW is within the limit of {limit:g} mW at {period} ps")
EOF

# the parity derivative's logic power by group
if [ "$measure" = logic ]; then
  python3 - "$limit" "$workload_limit" "$period" "$out" "${workload:-}" <<'EOF' || status=1
import sys

sys.path.insert(0, "scripts")
from power_groups import GROUPS, groups

idle_limit, workload_limit = float(sys.argv[1]), float(sys.argv[2])
period = sys.argv[3]
runs = [("idle", sys.argv[4], idle_limit)]
if sys.argv[5]:
    runs.append(("workload", sys.argv[5], workload_limit))
columns = [(label, groups(folder)) for label, folder, _ in runs]
print(f"{'group (mW)':16}" + "".join(f"{label:>10}" for label, _ in columns))
for group in GROUPS:
    print(f"{group:16}" + "".join(f"{sums[group]:10.2f}" for _, sums in columns))

failed = False
for (label, _, limit), (_, sums) in zip(runs, columns):
    logic = sums["logic"]
    verdict = "FAIL" if logic > limit else "PASS"
    relation = "above" if logic > limit else "within"
    print(f"power_idle: {verdict}, {label} logic power {logic:.2f} mW is {relation} the limit of {limit:g} mW at {period} ps")
    failed |= logic > limit
if len(runs) == 1:
    print("power_idle: the workload's logic power is not judged, since there is no workload run "
          "(WORKLOAD=1) and no sign-off power folder (SIGNOFF_POWER)")
sys.exit(1 if failed else 0)
EOF
fi
exit $status
