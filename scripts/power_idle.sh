#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 2 ]; then
  echo "usage: [CONFIG=signoff/NAME.toml] scripts/power_idle.sh [RESULTS_DIR] [TAG]" >&2
  exit 2
fi
results=${1:-build/flow/results}
tag=${2:-}
cpus=${CPUS:-12-14}
threads=${THREADS:-3}
config=${CONFIG:-signoff/ldpc_dec.toml}
folder=build/power_idle${tag:+/$tag}
out=build/signoff_power_idle${tag:+_$tag}

for name in 1_synth.v final.def final.gds; do
  if [ ! -f "$results/$name" ]; then
    echo "power_idle: $results/$name is missing" >&2
    exit 1
  fi
done
mkdir -p "$folder"

# the layout under test, everything else as signed off
sed -e "s|^synth = .*|synth = \"$results/1_synth.v\"|" \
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
for line in "synth = \"$results/1_synth.v\"" "def = \"$results/final.def\"" "gds = \"$results/final.gds\"" \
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

status=0
taskset -c "$cpus" signoff run "$folder/ldpc_dec_workload.toml" --only power -j "$threads" \
  --out "${out}_workload" || status=1
taskset -c "$cpus" signoff run "$folder/ldpc_dec_idle.toml" --only power -j "$threads" \
  --out "$out" || status=1

python3 - "${out}_workload/report.json" "$out/report.json" <<'EOF' || status=1
import json
import sys

names = ["power_mw", "clock_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
figures = {}
for label, path in zip(["workload", "idle"], sys.argv[1:]):
    report = json.load(open(path))
    figures[label] = report["figures"]
    print(f"{label:8} {report['verdict']:8} {path}")
print(f"{'figure':24} {'workload':>10} {'idle':>10}")
for name in names:
    values = [figures[label].get(name) for label in ("workload", "idle")]
    print(f"{name:24} " + " ".join(f"{v:10.3f}" if v is not None else f"{'-':>10}" for v in values))

# Each figure is a mean over its own window. The bench's idle window is fixed in ns and its
# sustained window in cycles, so the two are of equal length only at the 1.0 ns clock.
for label in ("workload", "idle"):
    if not figures[label].get("workload_ns"):
        print(f"power_idle: the {label} run gives no window")
        sys.exit(1)
EOF
exit $status
