#!/bin/bash
netlist=$1
cell_models=$2
work=$3

fail() {
    echo "FAIL check-scan: $*"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$cell_models" ] || fail "no cell models $cell_models"
for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# MODELS
python3 checks/cell_models.py "$netlist" "$cell_models" sim/ICGx1_ASAP7_75t_L.v "$work/extra_cells.v" \
    fakeram_256x128 fakeram_32x46 fakeram7_64x256 || fail "cell models incomplete"

# STIMULUS
cycles=$(python3 checks/scan_chains.py stimulus "$netlist" "$work/stimulus.hex") || fail "no stimulus: $cycles"

# BUILD
# The netlist is flat, so C++ at -O0 builds in a fraction of the time and still shifts in well under a second.
start=$SECONDS
verilator --binary --timing -j 4 --top-module scan_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
    --Mdir "$work/obj" checks/scan_tb.sv "$netlist" "$work/extra_cells.v" "$cell_models" sim/fakeram*.v \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "Verilator build failed"; }
echo "build $((SECONDS - start)) s"

# SHIFT
start=$SECONDS
timeout 300 "$work/obj/Vscan_tb" +stimulus="$work/stimulus.hex" +trace="$work/trace.hex" +cycles="$cycles" \
    > "$work/run.log" 2>&1 || { tail -20 "$work/run.log"; fail "simulation failed"; }
echo "shift of $cycles cycles $((SECONDS - start)) s"

python3 checks/scan_chains.py judge "$netlist" "$work/stimulus.hex" "$work/trace.hex"
