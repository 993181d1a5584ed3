#!/bin/bash
check=$1
mkdir -p "$(dirname "$4")"
command -v openroad > /dev/null || { echo "FAIL check-$check: openroad is not installed"; exit 1; }
CHECK=$check INPUT_DB=$2 SETTINGS=$3 openroad -exit -no_init -threads 1 checks/cells.tcl > "$4" 2>&1
status=$?
grep -E '^(core|standard cells|utilization|SLVT|PASS|FAIL) ' "$4"
if ! tail -1 "$4" | grep -q '^PASS'; then
    tail -1 "$4" | grep -q '^FAIL' || { tail -5 "$4"; echo "FAIL check-$check: openroad stopped with status $status"; }
    exit 1
fi
exit $status
