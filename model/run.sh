#!/usr/bin/env bash
# usage: model/run.sh [all | check | faults]
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$ROOT/build/model
LIMIT=${MODEL_TIMEOUT:-600}
mkdir -p "$OUT"

# BUILD AND RUN ONE VARIANT
# name, source, then sed edits applied to a copy under build/model
verify() {
    local name=$1 source=$2
    shift 2
    local copy=$OUT/$name.m
    cp "$source" "$copy" || return 2
    local edit
    for edit in "$@"; do
        cp "$copy" "$copy.before" || return 2
        sed -i "$edit" "$copy" || return 2
        if cmp -s "$copy.before" "$copy"; then
            echo "$name: edit did not apply: $edit" >&2
            return 2
        fi
    done
    rumur --threads 2 --deadlock-detection stuck --output "$OUT/$name.c" "$copy" \
        > "$OUT/$name.rumur.log" 2>&1 || { cat "$OUT/$name.rumur.log"; return 2; }
    cc -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread || return 2
    local start=$SECONDS status
    timeout "$LIMIT" "$OUT/$name" > "$OUT/$name.log" 2>&1
    status=$?
    local line
    line=$(grep -E 'states, .* rules fired' "$OUT/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ $status -eq 124 ]; then
        echo "$name: timed out after ${LIMIT} s"
        return 2
    fi
    if [ $status -eq 0 ] && grep -q 'No error found' "$OUT/$name.log"; then
        echo "$name: pass, $line ($((SECONDS - start)) s)"
        return 0
    fi
    if grep -q 'error trace for' "$OUT/$name.log"; then
        echo "$name: error, $line ($((SECONDS - start)) s)"
        grep -A2 'error trace for' "$OUT/$name.log" | sed -n 3p | sed 's/^[[:space:]]*/    /'
        return 1
    fi
    echo "$name: verifier failed (exit $status)"
    return 2
}

NO_LIVENESS='s/^liveness /-- liveness /'

# The message model must reach a drain queued behind two drains in flight
# with the head fill held, and a drain writing into a slot whose old row is
# still being read out, or its checks prove nothing. The first must also be
# reached when drains ahead wait for an empty queue, as in the RTL.
QUEUE_FIRST='s/^    slot_ready()$/    drain_count = 0 \& slot_ready()/'
OVERLAP='$a invariant "no drain queued behind two drains in flight with the head fill held" !(drain_count > 0 \& engine_count = SLOTS \& head_fill_held());'
HANDOVER='$a invariant "no drain writes into a slot whose old row is still being read out" !(engine_count > 0 \& engine[0].drained > 0 \& unread_chunk(engine[0].slot, engine[0].drained));'

# EXPECTED ERRORS
# A copy that passes, or that cannot be checked, fails the target.
expect_error() {
    verify "$@"
    local status=$?
    if [ $status -eq 1 ]; then
        return 0
    fi
    echo "$1: no error found"
    return 1
}

# MODELS
check() {
    local failed=0
    verify frames "$ROOT/model/frames.m" "$NO_LIVENESS" || failed=1
    verify frames_live "$ROOT/model/frames.m" 's/^  ACTIVATES: [0-9]*;/  ACTIVATES: 4;/' || failed=1
    expect_error frames_reach "$ROOT/model/frames.m" "$NO_LIVENESS" "$OVERLAP" || failed=1
    expect_error frames_reach_queue_first "$ROOT/model/frames.m" "$NO_LIVENESS" "$QUEUE_FIRST" \
        "$OVERLAP" || failed=1
    expect_error frames_reach_handover "$ROOT/model/frames.m" "$NO_LIVENESS" "$HANDOVER" || failed=1
    verify column "$ROOT/model/column.m" "$NO_LIVENESS" || failed=1
    verify column_live "$ROOT/model/column.m" 's/^  REQUESTS: [0-9]*;/  REQUESTS: 4;/' || failed=1
    return $failed
}

# PLANTED FAULTS
# Board memory that takes no writeback beat while the head fill waits for a
# drain, which the interface forbids.
WDATA_HELD='s/^  wqueue_count > 0$/  wqueue_count > 0 \& !head_fill_held()/'

faults() {
    local failed=0
    expect_error fault_own_row "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/slots\[s\].state != FREE & slots\[s\].addr = a/false/' || failed=1
    expect_error fault_waiting_drain "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/k < drain_count & drains\[k\].addr = a/false/' || failed=1
    expect_error fault_writeback_order "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/^  full_count := full_count + 1;$/  full_count := full_count + 1; if full_count = SLOTS then full[SLOTS-1] := full[0]; full[0].slot := s; full[0].addr := a; end;/' \
        || failed=1
    expect_error fault_activate_forward "$ROOT/model/column.m" "$NO_LIVENESS" \
        's/if c.hit & !(!isundefined(last_claim) & c.hit_frame = last_claim) then/if c.hit then/' \
        's/elsif !c.hit & c.victims\[victim\] & !(!isundefined(last_claim) & victim = last_claim) then/elsif !c.hit \& c.victims[victim] then/' \
        || failed=1
    expect_error fault_skid_bypass "$ROOT/model/column.m" "$NO_LIVENESS" \
        's/elsif skid_full & skid.frame = frame & skid.beat = a.request.beat then/elsif false then/' \
        || failed=1
    expect_error fault_table_read "$ROOT/model/column.m" "$NO_LIVENESS" \
        's/if check.request.op = NONE & !table_pending then/if check.request.op = NONE then/' \
        || failed=1
    expect_error fault_precharge_order "$ROOT/model/column.m" "$NO_LIVENESS" \
        's/if !(check.request.op != NONE & check.request.bank = command.request.bank) then/if true then/' \
        || failed=1
    expect_error fault_fill_ahead "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/^       | (taking(f) & engine\[0\]\.drained <= k);$/       | false;/' || failed=1
    expect_error fault_wdata_held "$ROOT/model/frames.m" "$NO_LIVENESS" "$WDATA_HELD" || failed=1
    expect_error fault_fill_early "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/engine\[0\]\.drained <= k/engine[0].drained < k/' || failed=1
    expect_error fault_wait_hold "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/^       | waiting(f)$/       | false/' || failed=1
    expect_error fault_drain_pause "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/^  & !unread_chunk(engine\[0\]\.slot, engine\[0\]\.drained)$/  \& true/' || failed=1
    expect_error fault_slot_unsent "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/return slots\[alloc\].state = FREE$/return slots[alloc].state != FILLING/' || failed=1
    expect_error fault_drain_key "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/^  slots\[alloc\]\.addr := a;$/  slots[alloc].addr := frames[f].tag;/' || failed=1
    expect_error fault_dirty_claim "$ROOT/model/frames.m" "$NO_LIVENESS" \
        's/^        if class = 3 then$/        if false then/' || failed=1
    return $failed
}

# A failed check does not stop the faults, so one run reports both.
all() {
    local failed=0
    check || failed=1
    faults || failed=1
    return $failed
}

case ${1:-all} in
    all) all ;;
    check) check ;;
    faults) faults ;;
    *) echo "usage: $0 [all | check | faults]" >&2; exit 2 ;;
esac
