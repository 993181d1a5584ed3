#!/bin/bash
database=$1
netlist=$2

# The database is read as it stands and never rebuilt from here, so a check cannot start the flow.
if [ -s "$netlist" ] && { [ ! -e "$database" ] || [ "$netlist" -nt "$database" ]; }; then
    exit 0
fi
[ -s "$database" ] || { echo "FAIL check-scan: neither $netlist nor $database exists"; exit 1; }
command -v openroad > /dev/null || { echo "FAIL check-scan: openroad is not installed"; exit 1; }
mkdir -p "$(dirname "$netlist")"
INPUT_DB=$database OUTPUT_NETLIST=$netlist.new openroad -exit -no_init -threads 4 checks/write_netlist.tcl \
    > "$netlist.log" 2>&1 || { tail -20 "$netlist.log"; echo "FAIL check-scan: no netlist from $database"; exit 1; }
mv "$netlist.new" "$netlist"
echo "$netlist written from $database"
