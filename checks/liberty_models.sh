#!/bin/bash
library=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for vt in LVT RVT SLVT; do
    for file in $library/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz $library/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; do
        [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
        commands+="read_liberty -ignore_miss_func $file; "
    done
done
mkdir -p "$(dirname "$1")"
yosys -q -p "$commands write_verilog -noattr $1.new" && mv "$1.new" "$1"
