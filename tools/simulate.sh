#!/usr/bin/env bash
# Four-state simulation run
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: simulate.sh WORK_DIR TOP VERDICT FILE_OR_PLUSARG..."
    echo "FAIL"
    exit 1
fi
work_dir=$1
top=$2
verdict=$3
shift 3
timeout_s=${SIMULATION_TIMEOUT:-900}

# Check the simulator and every input file
if ! command -v poppy > /dev/null; then
    echo "simulate: poppy is not installed"
    echo "FAIL"
    exit 1
fi
mkdir -p "$work_dir"
: > "$work_dir/files.f"
for item in "$@"; do
    if [[ $item != +* ]] && [ ! -f "$item" ]; then
        echo "simulate: $item is missing"
        echo "FAIL"
        exit 1
    fi
    echo "$item" >> "$work_dir/files.f"
done
echo "simulate: $top on $(grep -vc '^+' "$work_dir/files.f") files with $(poppy --version 2>&1 | head -n 1), log in $work_dir/sim.log"

# Run in four states, without the cells' timing, on at most 4 threads
timeout "$timeout_s" poppy sim -f "$work_dir/files.f" --top "$top" --threads 4 --seed 1 -nospecify 2>&1 | tee "$work_dir/sim.log"
status=${PIPESTATUS[0]}

# Accept only a clean exit with the bench's own pass line
if [ "$status" -eq 124 ]; then
    echo "simulate: no end after $timeout_s s"
    echo "FAIL"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "simulate: poppy exited with $status"
    echo "FAIL"
    exit 1
fi
if ! grep -qx "$verdict" "$work_dir/sim.log"; then
    echo "simulate: no line '$verdict' in the log"
    echo "FAIL"
    exit 1
fi
echo "PASS"
