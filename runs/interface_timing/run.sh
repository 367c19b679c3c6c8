#!/usr/bin/env bash
# ============================================================================
# run.sh    Request timing figures of the interface, sections 6 and 7
# ============================================================================
# A scratch bench for the run record runs/interface_timing.rst, outside
# make ci and sign-off. Run from the project's root; writes into
# build/interface_timing and prints the lines that the record quotes.
set -euo pipefail
work=build/interface_timing
mkdir -p "$work"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tororo_corr.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_req --Mdir "$work/obj" -o tb_req \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/write_age/clock_gate_cell.sv $files runs/interface_timing/tb_req.sv -j 4 > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }
sim() { echo "== $*"; "$work/obj/tb_req" "$@" | grep -v '^- \|type 02\|^R ='; }
sim +a=status +ta=0
sim +a=dump +ta=0
for t in 15 16; do sim +a=status +ta=0 +b=status +tb=$t; done
for t in 16 17; do sim +a=dump +ta=0 +b=status +tb=$t; done
for t in 6173 6174; do sim +a=dump +ta=0 +b=dump +tb=$t; done
for t in 499 500; do sim +ready_at=$t; done
for t in 517 518; do sim +blank_at=$t; done
