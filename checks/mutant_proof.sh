#!/bin/bash
work=$1
mutant=${2:-survivor}
fail() {
    echo "FAIL mutant-proof: $*"
    exit 1
}

[ -n "$work" ] || fail "usage: checks/mutant_proof.sh WORK [survivor|window]"
for tool in yosys sby yosys-abc python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# MUTANT EDIT
# survivor: the decoder's third seen flag loses its reset and copies the second flag through it.
# window: the check stage's window flag is inverted, which the bench catches.
case $mutant in
    survivor)
        original="      seen_valid[2] <= 1'b0;"
        changed="      seen_valid[2] <= seen_valid[1];" ;;
    window)
        original="    c2_window_ok <= window_near[check_mbank];"
        changed="    c2_window_ok <= ~window_near[check_mbank];" ;;
    *)
        fail "unknown mutant $mutant" ;;
esac

rm -rf "$work"
mkdir -p "$work"
python3 - rtl/dmc_cmd_decoder.sv "$work/dmc_cmd_decoder_mutant.sv" "$original" "$changed" <<'EOF' || fail "the $mutant edit did not apply"
import sys

source, target, original, changed = sys.argv[1:]
lines = open(source).read().split("\n")
edits = [(original, changed), ("module dmc_cmd_decoder", "module dmc_cmd_decoder_mutant")]
for old, new in edits:
    places = [number for number, line in enumerate(lines) if line == old]
    if len(places) != 1:
        sys.exit(f"'{old.strip()}' found on {len(places)} lines, not one")
    lines[places[0]] = new
    print(f"line {places[0] + 1}: '{old.strip()}' becomes '{new.strip()}'")
open(target, "w").write("\n".join(lines))
EOF

frame_banks=$(sed -n 's/^ *parameter int FRAME_BANKS *= *\([0-9][0-9]*\),\{0,1\}$/\1/p' rtl/ostuni_dmc.sv)
[ -n "$frame_banks" ] || fail "FRAME_BANKS of the top was not found"

# MITER
# Every flip-flop of both copies starts at zero and the reset pin is asserted in the first
# cycle, then left free. Unknown values, from out-of-range reads such as fill_count[frame], are zero
# in both copies alike, because a free value there would be drawn apart in the two copies.
cat > "$work/miter.ys" <<EOF
read_slang rtl/dmc_pkg.sv rtl/dmc_clock_gate.sv sim/ICGx1_ASAP7_75t_L.v rtl/dmc_cmd_decoder.sv $work/dmc_cmd_decoder_mutant.sv --top dmc_cmd_decoder --top dmc_cmd_decoder_mutant -G FRAME_BANKS=$frame_banks
proc
opt_clean
formalff -declockgate
memory_map
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
setundef -zero -init
miter -equiv -flatten -make_assert dmc_cmd_decoder dmc_cmd_decoder_mutant miter
hierarchy -top miter
fminit -seq in_rst_pin 1'b1,1'bz -posedge in_clk

async2sync
chformal -assume -early
formalff -clk2ff
opt_clean
check -assert
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
select -assert-none t:\$anyinit
stat
write_aiger -zinit -map $work/miter.aim $work/miter.aig
EOF
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || fail "yosys could not build the miter, see $work/miter.log"

# PROOF
# ABC's sequential equivalence flow reduces the miter, then PDR proves what is left, within
# 2,900 s, about twice what it took on the present decoder.
start=$(date +%s)
(cd "$work" && timeout 600 yosys-abc -c "read_aiger miter.aig; fold; strash; dprove -v" > dprove.log 2>&1)
status=$?
grep -e '^Networks are' -e 'asserted in frame' "$work/dprove.log" | tail -2
if grep -q '^Networks are equivalent' "$work/dprove.log"; then
    result=proved
elif grep -q -i -e 'not equivalent' -e 'asserted in frame' "$work/dprove.log"; then
    result=failed
elif grep -q '^Networks are UNDECIDED' "$work/dprove.log" && [ -s "$work/sm01.aig" ]; then
    (cd "$work" && timeout 3000 yosys-abc -c "read_aiger sm01.aig; print_stats; pdr -v -T 2900" > pdr.log 2>&1)
    status=$?
    grep -e '^Property' -e 'asserted in frame' "$work/pdr.log" | tail -2
    if grep -q '^Property proved' "$work/pdr.log"; then
        result=proved
    elif grep -q 'asserted in frame' "$work/pdr.log"; then
        result=failed
    else
        result=undecided
    fi
else
    result=undecided
fi
seconds=$(( $(date +%s) - start ))

case $result in
    proved)
        echo "PROVED $mutant: every output of dmc_cmd_decoder equals the mutant's in every cycle ($seconds s)" ;;
    failed)
        fail "$mutant changes an output of dmc_cmd_decoder, counterexample in $work ($seconds s)" ;;
    *)
        fail "$mutant undecided after $seconds s (status $status)" ;;
esac
