#!/bin/bash
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: scripts/ci_lanes.sh 'PLANT STEPS' 'PROOF STEPS' 'FLOW STEPS' 'OTHER STEPS'" >&2
  exit 2
fi
make=${MAKE:-make}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# cores this run may use, from its affinity (taskset) or else from nproc
cpus=($(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))' 2>/dev/null ||
  seq 0 $(($(nproc 2>/dev/null || echo 1) - 1))))
count=${#cpus[@]}
join() { local IFS=,; echo "$*"; }

# The proof lanes keep three threads on any machine, because the planted netlist proof's time
# budget was set with three. From thirteen cores up that proof (the plant steps) has a lane of
# its own beside the other proofs; from seven it follows them in one lane. The flow lane and the
# lane of the other steps share the remaining cores, each step with as many threads as its lane
# has cores. Below seven cores the lanes run one after another on all of them.
if [ "$count" -ge 13 ]; then
  rest=$((count - 6))
  plant_cpus=$(join "${cpus[@]:count-3:3}")
  proof_cpus=$(join "${cpus[@]:count-6:3}")
  lanes=4
elif [ "$count" -ge 7 ]; then
  rest=$((count - 3))
  proof_cpus=$(join "${cpus[@]:rest:3}")
  plant_cpus=$proof_cpus
  lanes=3
else
  lanes=1
fi
if [ $lanes -gt 1 ]; then
  half=$(((rest + 1) / 2))
  flow_cpus=$(join "${cpus[@]:0:half}")
  other_cpus=$(join "${cpus[@]:half:rest-half}")
  other_threads=$((rest - half))
  flow_threads=$half
else
  proof_cpus=$(join "${cpus[@]}")
  plant_cpus=$proof_cpus
  flow_cpus=$proof_cpus
  other_cpus=$proof_cpus
  flow_threads=$count
  other_threads=$count
fi

# one step, its output in its own log and its result in a status file
step() {
  local cpus=$1 threads=$2 name=$3 start=$SECONDS
  if $make --no-print-directory "$name" CPUS="$cpus" THREADS="$threads" CHECK_CPUS="$cpus" \
       CHECK_THREADS="$threads" SIM_PIN="taskset -c $cpus" MUTANT_PIN="taskset -c $cpus" \
       EQUIV_RTL_PIN="taskset -c $cpus" > "$logs/$name.log" 2>&1; then
    echo passed > "$logs/$name.status"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo failed > "$logs/$name.status"
    echo "ci: $name failed in $((SECONDS - start)) s, see $logs/$name.log"
  fi
}

lane() {
  local cpus=$1 threads=$2 name
  for name in $3; do
    step "$cpus" "$threads" "$name"
  done
}

echo "ci: $count cores; planted netlist proof on $plant_cpus (3 threads), other proofs on $proof_cpus" \
  "(3 threads), flow on $flow_cpus ($flow_threads), the rest on $other_cpus ($other_threads)"
start=$SECONDS
if [ $lanes = 4 ]; then
  lane "$plant_cpus" 3 "$1" &
  lane "$proof_cpus" 3 "$2" &
  lane "$flow_cpus" "$flow_threads" "$3" &
  lane "$other_cpus" "$other_threads" "$4" &
  wait
elif [ $lanes = 3 ]; then
  lane "$proof_cpus" 3 "$2 $1" &
  lane "$flow_cpus" "$flow_threads" "$3" &
  lane "$other_cpus" "$other_threads" "$4" &
  wait
else
  lane "$other_cpus" "$other_threads" "$4"
  lane "$flow_cpus" "$flow_threads" "$3"
  lane "$proof_cpus" 3 "$2 $1"
fi

# a step without a status counts as failed
passed=0
failed=0
for name in $1 $2 $3 $4; do
  if [ "$(cat "$logs/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]
