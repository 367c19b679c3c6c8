#!/usr/bin/env bash
# ============================================================================
# run.sh    Latest accumulator write over the partition bench
# ============================================================================
#
# Usage, from the project's root:
#   tests/write_age/run.sh [RTL_DIR]
# A file of the partition found in RTL_DIR replaces the one under rtl/.

set -euo pipefail

fail() {
    echo "write_age: FAIL $*" >&2
    exit 1
}

override=${1:-}
work=build/checks/write_age${override:+_$(basename "$(dirname "$override")")}
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in verilator python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
if [[ -n $override && ! -d $override ]]; then
    fail "$override is not a folder"
fi

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        tests/write_age/clock_gate_cell.sv)

read -r -d '' reader <<'PY' || true
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"]))
print("BENCH " + " ".join(design["bench"]["files"]))
for plusargs in design["bench"]["plusargs"]:
    print("RUN " + plusargs)
print("PERIOD %s" % design["clocks"][0]["period_ns"])
PY
listing=$(python3 -c "$reader" designs/corr_part.json) || fail "cannot read designs/corr_part.json"

files=()
bench=()
runs=()
period=
replaced=0
while read -r line; do
    case $line in
        "BENCH "*)  read -r -a bench <<< "${line#BENCH }" ;;
        "RUN "*)    runs+=("${line#RUN }") ;;
        "PERIOD "*) period=${line#PERIOD } ;;
        *)
            if [[ -n $override && -f $override/$(basename "$line") ]]; then
                files+=("$override/$(basename "$line")")
                replaced=$((replaced + 1))
            else
                files+=("$line")
            fi ;;
    esac
done <<< "$listing"
if [[ -n $override && $replaced -eq 0 ]]; then
    fail "$override holds no file of the partition"
fi
[[ ${#runs[@]} -gt 0 && -n $period ]] || fail "designs/corr_part.json gives no bench runs or period"
for file in "${models[@]}" "${files[@]}" "${bench[@]}" tests/write_age/write_age.sv; do
    [[ -s $file ]] || fail "$file is missing or empty"
done

# ----------------------------------------------------------------------------
# Build without assertions, so that every run goes to its end
# ----------------------------------------------------------------------------
verilator --binary --timing --timescale 1ns/1ps --no-assert -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j 8 \
    --Mdir "$work/obj" --top-module corr_part_tb -o bench \
    -Irtl -Imodel -Itb "${models[@]}" "${files[@]}" "${bench[@]}" tests/write_age/write_age.sv \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the bench does not build"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
status=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
    log=$work/run_$name.log
    # shellcheck disable=SC2086
    "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1 || true
    reading=$(grep -E '^WRITE_AGE worst_cycle [0-9]+ late_cycles [0-9]+$' "$log" || true)
    if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
        echo "write_age: $plusargs: the bench run did not pass, see $log"
        status=1
        continue
    fi
    if [[ -z $reading ]]; then
        echo "write_age: $plusargs: no reading, see $log"
        status=1
        continue
    fi
    read -r _ _ worst _ late <<< "$reading"
    verdict=PASS
    if (( worst > 15 )); then
        verdict=FAIL
        status=1
    fi
    printf 'write_age: %-22s latest write in cycle %2d after the pin, %3d cycles late  %s\n' \
        "$plusargs" "$worst" "$late" "$verdict"
done
if (( status != 0 )); then
    fail "a run writes later than cycle 15 or gives no reading"
fi
echo "write_age: PASS every run writes by cycle 15"
