#!/usr/bin/env bash
# Clock arrival at the port registers, at both corners
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: port_skew.sh DEF SDC WORK_DIR"
    echo "FAIL"
    exit 1
fi
design_def=$1
sdc_file=$2
work_dir=$3
script_dir=$(dirname "$0")

# Check the inputs and the timer
for input in "$design_def" "$sdc_file"; do
    if [ ! -f "$input" ]; then
        echo "port skew: $input is missing"
        echo "FAIL"
        exit 1
    fi
done
if ! command -v openroad > /dev/null; then
    echo "port skew: openroad is not installed"
    echo "FAIL"
    exit 1
fi
mkdir -p "$work_dir"

# Hold the work folder for this run alone
# A second run in the same folder would delete and rewrite the logs that this one reads back.
exec 9> "$work_dir/lock"
if ! flock -n 9; then
    echo "port skew: another run is using $work_dir, waiting for it to end"
    if ! flock -w 3600 9; then
        echo "port skew: $work_dir still in use after an hour"
        echo "FAIL"
        exit 1
    fi
fi
rm -f "$work_dir"/*.txt "$work_dir"/*.log

# Time both corners side by side, one thread each
echo "port skew: timing $design_def at the slow and fast corners, logs in $work_dir"
declare -A timer
for corner in slow fast; do
    DESIGN_DEF=$design_def SDC_FILE=$sdc_file CORNER=$corner REPORT=$work_dir/$corner.txt \
        timeout 1800 openroad -no_init -exit -threads 1 "$script_dir/port_skew.tcl" > "$work_dir/$corner.log" 2>&1 9>&- &
    timer[$corner]=$!
done

# Show each corner's progress and verdict
# A corner passes only if its own timer exited cleanly, ended its log with PASS and wrote its table.
failed=0
for corner in slow fast; do
    wait "${timer[$corner]}"
    status=$?
    grep -E '^(port skew:|PASS$|FAIL$|Error)' "$work_dir/$corner.log"
    if [ "$status" -eq 124 ]; then
        echo "port skew: the $corner corner did not end within 1800 s"
        failed=1
    elif [ "$status" -ne 0 ]; then
        echo "port skew: the $corner corner's timer exited with $status"
        failed=1
    fi
    if [ "$(tail -n 1 "$work_dir/$corner.log")" != PASS ]; then
        echo "port skew: the $corner corner did not pass"
        failed=1
    fi
    if [ ! -f "$work_dir/$corner.txt" ]; then
        echo "port skew: no table from the $corner corner"
        failed=1
    fi
done

# Join the corners into one table
{
    echo "Clock arrival at the port registers, in ps from the clock port"
    head -n 1 "$work_dir/slow.txt" 2> /dev/null
    grep -h '^# [a-z]* corner' "$work_dir/slow.txt" "$work_dir/fast.txt" 2> /dev/null
    printf "%-16s %-5s %9s %-6s %8s %8s %8s %8s %8s  %s\n" group clock registers corner min max mean skew budget result
    cat "$work_dir"/slow.txt "$work_dir"/fast.txt 2> /dev/null | grep -v '^#' | sort -s -k1,2
} > "$work_dir/port_skew.txt"
cat "$work_dir/port_skew.txt"

if [ "$failed" -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
