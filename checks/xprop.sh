#!/bin/bash
work=$1
fail() {
    echo "FAIL check-xprop: $*"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
rm -rf "$work"
mkdir -p "$work"
files=$(sed -e 's/#.*//' rtl/files.txt)
[ -n "$files" ] || fail "no RTL in rtl/files.txt"
if [ -n "$2" ]; then
    [ -s "$3" ] || fail "no replacement $3 for $2"
    files=$(echo "$files" | sed "s|^$2\$|$3|")
fi

# Icarus only warns here that an always_comb is sensitive to a whole vector.
iverilog -g2012 -I rtl -o "$work/xprop.vvp" -s xprop_tb checks/xprop_tb.sv $files sim/fakeram*.v sim/ICGx1_ASAP7_75t_L.v \
    > "$work/build.log" 2>&1 || { grep -v 'sorry: constant selects' "$work/build.log" | tail -20; fail "iverilog failed"; }
timeout 120 vvp -n "$work/xprop.vvp" > "$work/run.log" 2>&1
status=$?
grep -v -e '\$finish called' -e '^VCD' "$work/run.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
tail -2 "$work/run.log" | grep -q '^PASS check-xprop'
