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
rm -f "$work_dir"/*.txt "$work_dir"/*.log

# Time both corners side by side, two threads each
echo "port skew: timing $design_def at the slow and fast corners, logs in $work_dir"
for corner in slow fast; do
    DESIGN_DEF=$design_def SDC_FILE=$sdc_file CORNER=$corner REPORT=$work_dir/$corner.txt \
        timeout 1800 openroad -no_init -exit -threads 2 "$script_dir/port_skew.tcl" > "$work_dir/$corner.log" 2>&1 &
done
wait

# Show each corner's progress and verdict
failed=0
for corner in slow fast; do
    grep -E '^(port skew:|PASS$|FAIL$|Error)' "$work_dir/$corner.log"
    if ! tail -n 1 "$work_dir/$corner.log" | grep -qx PASS; then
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
