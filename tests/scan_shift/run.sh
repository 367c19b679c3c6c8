#!/usr/bin/env bash
# ============================================================================
# run.sh    Scan chain limit and shift simulation of one level's netlist
# ============================================================================
#
# Usage, from the project's root:
#   tests/scan_shift/run.sh LEVEL [STAGE]
# LEVEL is corr_part or tororo_corr, STAGE defaults to 3_place. The netlists
# are written by write_views.tcl; PART_NETLIST and TOP_NETLIST name others.

set -euo pipefail

fail() {
    echo "scan_shift: FAIL $*" >&2
    exit 1
}

level=${1:-}
stage=${2:-3_place}
case $level in
    corr_part)   chains=8 ;;
    tororo_corr) chains=34 ;;
    *)           fail "level must be corr_part or tororo_corr, not '$level'" ;;
esac

work=build/checks/scan/${level}_$stage
if [[ -n ${PART_NETLIST:-}${TOP_NETLIST:-}${PART_REPORT:-}${TOP_REPORT:-} ]]; then
    work=${work}_given
fi
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp awk; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
part_netlist=${PART_NETLIST:-build/checks/views/corr_part_$stage.v}
top_netlist=${TOP_NETLIST:-build/checks/views/tororo_corr_$stage.v}
part_report=${PART_REPORT:-build/corr_part/scan_chains.rpt}
top_report=${TOP_REPORT:-build/tororo_corr/scan_chains.rpt}

inputs=("$cells" "$part_netlist" "$part_report" tests/scan_shift/scan_tb.sv
        "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
if [[ $level == tororo_corr ]]; then
    inputs+=("$top_netlist" "$top_report")
fi
for file in "${inputs[@]}"; do
    [[ -s $file ]] || fail "$file is missing or empty"
done

# Every chain within the limit of 500 flops, before it is shifted at the
# length that its report gives
tests/scan_shift/chain_limit.sh corr_part "$part_report" || fail "a chain of $part_report is over its limit or unread"
if [[ $level == tororo_corr ]]; then
    tests/scan_shift/chain_limit.sh tororo_corr "$top_report" || fail "a chain of $top_report is over its limit or unread"
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's flops and latches switch Q with no delay, so a flop behind a
# clock gate, a few delta cycles after its neighbour, takes the neighbour's
# new value. A copy with 0.1 ns on Q keeps each chain in step.
awk '
    /^[ \t]*buf \(Q(_N)?, int_fwire_IQN?\);/ { sub(/buf \(/, "buf #0.1 ("); delayed++ }
    { print }
    END { if (delayed < 20) exit 1 }
' "$cells" > "$work/cells.v" || fail "found no flop outputs to delay in $cells"

# ----------------------------------------------------------------------------
# Chain lengths and flop counts
# ----------------------------------------------------------------------------
# Every line of a report below its heading must be a chain, and the chains
# together must hold every scan flop of the netlist.
count_flops() {
    awk '/^ *sg13g2_sdf[a-z0-9_]* /' "$1" | wc -l
}

part_lengths=$work/corr_part_lengths.txt
awk -v chains=8 '
    NR == 1 { next }
    /^[ \t]*$/ { next }
    $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && NF == 4 { length_of[$1] = $2; rows++; next }
    { print "unparsed line " NR ": " $0 > "/dev/stderr"; exit 1 }
    END {
        if (rows != chains) { print rows " chains, expected " chains > "/dev/stderr"; exit 1 }
        for (chain = 0; chain < chains; chain++) print length_of[chain]
    }
' "$part_report" > "$part_lengths" || fail "cannot read $part_report"

part_total=$(awk '{ total += $1 } END { print total }' "$part_lengths")
part_flops=$(count_flops "$part_netlist")
[[ $part_flops -eq $part_total ]] \
    || fail "$part_netlist has $part_flops scan flops, $part_report chains $part_total"

if [[ $level == tororo_corr ]]; then
    lengths=$work/tororo_corr_lengths.txt
    top_total=$(awk -v chains=34 -v part_lengths="$part_lengths" -v out="$lengths" '
        BEGIN { while ((getline value < part_lengths) > 0) inner[n++] = value }
        NR == 1 { next }
        /^[ \t]*$/ { next }
        $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ && NF == 6 {
            expected = $1 < 32 ? inner[$1 % 8] : 0
            if ($4 != expected || $2 != $3 + $4) {
                print "chain " $1 ": " $4 " partition flops, expected " expected > "/dev/stderr"; exit 1
            }
            length_of[$1] = $2; top += $3; rows++; next
        }
        { print "unparsed line " NR ": " $0 > "/dev/stderr"; exit 1 }
        END {
            if (rows != chains) { print rows " chains, expected " chains > "/dev/stderr"; exit 1 }
            for (chain = 0; chain < chains; chain++) printf "%x\n", length_of[chain] > out
            print top
        }
    ' "$top_report") || fail "cannot read $top_report"
    top_flops=$(count_flops "$top_netlist")
    [[ $top_flops -eq $top_total ]] \
        || fail "$top_netlist has $top_flops scan flops, $top_report chains $top_total"
    netlists=("$part_netlist" "$top_netlist")
    defines=(-DTOP_LEVEL)
    echo "scan_shift: $top_flops top flops and 4 x $part_flops partition flops on $chains chains"
else
    lengths=$work/corr_part_lengths.hex
    awk '{ printf "%x\n", $1 }' "$part_lengths" > "$lengths"
    netlists=("$part_netlist")
    defines=()
    echo "scan_shift: $part_flops flops on $chains chains"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$work/scan.vvp" -s scan_tb -DFUNCTIONAL "${defines[@]}" \
    "$work/cells.v" \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "${netlists[@]}" tests/scan_shift/scan_tb.sv > "$work/compile.log" 2>&1 \
    || { cat "$work/compile.log" >&2; fail "iverilog could not compile the netlist"; }

vvp -n "$work/scan.vvp" +lengths="$lengths" > "$work/sim.log" 2>&1 \
    || { tail -20 "$work/sim.log" >&2; fail "vvp stopped with an error"; }
cat "$work/sim.log"

grep -q '^SCAN PASS' "$work/sim.log" && ! grep -q 'SCAN FAIL\|SCAN mismatch' "$work/sim.log" \
    || fail "$level $stage: see $work/sim.log"
echo "scan_shift: PASS $level $stage"
