#!/usr/bin/env bash
# ============================================================================
# run_order.sh    When a packet starts behind one on the output (section 6)
# ============================================================================
# A scratch bench for the run record runs/interface_timing.rst, outside
# make ci and sign-off. Run from the project's root; writes into
# build/interface_order and prints the lines that the record quotes.
# Request and out_ready cycles in the plusargs count from R = 9, the first
# edge with rst_n high; the printed cycles are edges counted from 1.
set -euo pipefail
work=build/interface_order
mkdir -p "$work"
here=runs/interface_timing
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tororo_corr.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_order --Mdir "$work/obj" -o tb_order \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/write_age/clock_gate_cell.sv $files $here/tb_order.sv -j 4 > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }
rc=0
sim() {
    echo "== $*"
    "$work/obj/tb_order" "$@" > "$work/last.log"
    python3 $here/order_check.py --list < "$work/last.log" | grep -v '^packet [0-9]* .*tag.*' || rc=1
    python3 $here/order_check.py --list < "$work/last.log" | grep '^packet [0-9]* .*tag.*' || true
}
rand() {
    echo "== $*"
    "$work/obj/tb_order" "$@" > "$work/last.log"
    python3 $here/order_check.py < "$work/last.log" || rc=1
}
# Case 1: status request S1 at r = 709, dump request at r+1, S2 at r+16+d;
# out_ready low from r+21 (S1's first beat) for 3, 21 or 300 cycles
for d in 4 5; do
    sim +r0=status +t0=700 +r1=dump +t1=701 +r2=status +t2=$((716 + d)) +cycles=7000
    for n in 3 21 300; do
        sim +r0=status +t0=700 +r1=dump +t1=701 +r2=status +t2=$((716 + d)) +lo0=721 +ln0=$n +cycles=7400
    done
done
# Case 2: a dump requested at 709 (last transfer X = 6882 with out_ready
# high), a status request at 1009 waiting behind it, a second one at X-4 or
# X-3; then out_ready low for 10 cycles from the presentation of each one
# of the dump's last five beats, which moves X to 6892
for t in 6869 6870; do
    sim +r0=dump +t0=700 +r1=status +t1=1000 +r2=status +t2=$t +cycles=7000
    for k in 0 1 2 3 4; do
        sim +r0=dump +t0=700 +r1=status +t1=1000 +r2=status +t2=$t +lo0=$((6873 - k)) +ln0=10 +cycles=7000
    done
done
# Case 3: status packet A started at s = 725 with the output idle, out_ready
# low from s+5 (A's first beat) to h-1, B at s+1, C at s+20, D at h+3 or h+4
for h in 760 800; do
    for e in 3 4; do
        sim +r0=status +t0=700 +r1=status +t1=717 +r2=status +t2=736 +r3=status +t3=$((h + e - 9)) \
            +lo0=721 +ln0=$((h - 730)) +cycles=1000
    done
done
# Random requests, with a random out_ready and with out_ready high
for s in 1 2 3 4 5 6 7 8; do rand +seed=$s +cycles=400000; done
for s in 11 12 13 14; do rand +seed=$s +cycles=400000 +always_ready; done
exit $rc
