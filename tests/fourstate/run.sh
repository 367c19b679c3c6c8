#!/usr/bin/env bash
# ============================================================================
# run.sh    Four-state reset simulation of the whole block
# ============================================================================
#
# Usage, from the project's root:
#   tests/fourstate/run.sh [RTL_DIR]
# A file of the design found in RTL_DIR replaces the one under rtl/.

set -euo pipefail

fail() {
    echo "fourstate: FAIL $*" >&2
    exit 1
}

override=${1:-}
work=build/checks/fourstate${override:+_$(basename "$override")}
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
if [[ -n $override && ! -d $override ]]; then
    fail "$override is not a folder"
fi

cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$cells")

sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/tororo_corr.json) || fail "cannot read the file list of designs/tororo_corr.json"
[[ -n $sources ]] || fail "designs/tororo_corr.json lists no files"

files=()
replaced=0
while read -r source; do
    if [[ -n $override && -f $override/$(basename "$source") ]]; then
        files+=("$override/$(basename "$source")")
        replaced=$((replaced + 1))
    else
        files+=("$source")
    fi
done <<< "$sources"
if [[ -n $override && $replaced -eq 0 ]]; then
    fail "$override holds no file of the design"
fi

for file in "${models[@]}" "${files[@]}" tests/fourstate/fourstate_tb.sv; do
    [[ -s $file ]] || fail "$file is missing or empty"
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The RTL's assertions are left out, since Icarus does not take concurrent
# assertions. The SRAM models need FUNCTIONAL, which drops their timing
# checks.
iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$work/fourstate.vvp" -s fourstate_tb \
    "${models[@]}" "${files[@]}" tests/fourstate/fourstate_tb.sv > "$work/compile.log" 2>&1 \
    || { cat "$work/compile.log" >&2; fail "iverilog could not compile the design"; }

vvp -n "$work/fourstate.vvp" > "$work/sim.log" 2>&1 \
    || { tail -20 "$work/sim.log" >&2; fail "vvp stopped with an error"; }
cat "$work/sim.log"

grep -q '^FOURSTATE PASS' "$work/sim.log" && ! grep -q 'FOURSTATE FAIL' "$work/sim.log" \
    || fail "see $work/sim.log"
echo "fourstate: PASS"
