#!/usr/bin/env bash
# ============================================================================
# chain_limit_test.sh    chain_limit.sh on good and bad reports
# ============================================================================
#
# Usage, from the project's root: tests/scan_shift/chain_limit_test.sh
# Writes reports in the layout of the flow's scan_chains.rpt, one within
# the limit and several broken ones, and fails unless chain_limit.sh
# passes the first and fails each of the others.

set -euo pipefail

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# A top report: chains 0 to 31 thread one partition chain each, 32 and 33
# are the top's alone. LONGEST is chain 5's length.
top_report() {
    local longest=$1
    printf '%-6s %7s %7s %9s  %-40s %s\n' chain length top partition first last
    for chain in $(seq 0 33); do
        local inner=0 own=60
        (( chain < 32 )) && inner=428
        (( chain == 5 )) && own=$(( longest - inner ))
        printf '%-6d %7d %7d %9d  %-40s %s\n' $chain $(( own + inner )) $own $inner first_$chain last_$chain
    done
}
part_report() {
    local longest=$1
    printf '%-6s %7s  %-50s %s\n' chain length first last
    for chain in $(seq 0 7); do
        local length=427
        (( chain == 3 )) && length=$longest
        printf '%-6d %7d  %-50s %s\n' $chain $length first_$chain last_$chain
    done
}

expect() {
    local want=$1 name=$2 level=$3 report=$4
    if tests/scan_shift/chain_limit.sh "$level" "$report" > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
    sed 's/^/    /' "$work/$name.log"
    if [[ $got == "$want" ]]; then
        echo "chain_limit_test: $name: $got as expected"
    else
        echo "chain_limit_test: $name: $got, expected $want"
        failed=1
    fi
}

top_report 500 > "$work/top_500.rpt"
top_report 501 > "$work/top_501.rpt"
part_report 500 > "$work/part_500.rpt"
part_report 501 > "$work/part_501.rpt"
head -n 34 "$work/top_500.rpt" > "$work/top_short.rpt"
{ cat "$work/top_500.rpt"; echo "33 1 1 0 first last"; } > "$work/top_repeated.rpt"
sed '10s/^/# /' "$work/top_500.rpt" > "$work/top_unparsed.rpt"
tail -n +2 "$work/part_500.rpt" > "$work/part_no_heading.rpt"

expect pass top_500        tororo_corr "$work/top_500.rpt"
expect fail top_501        tororo_corr "$work/top_501.rpt"
expect pass part_500       corr_part   "$work/part_500.rpt"
expect fail part_501       corr_part   "$work/part_501.rpt"
expect fail top_short      tororo_corr "$work/top_short.rpt"
expect fail top_repeated   tororo_corr "$work/top_repeated.rpt"
expect fail top_unparsed   tororo_corr "$work/top_unparsed.rpt"
expect fail part_no_heading corr_part  "$work/part_no_heading.rpt"
expect fail part_as_top    tororo_corr "$work/part_500.rpt"
expect fail missing        tororo_corr "$work/none.rpt"

if [[ $failed != 0 ]]; then
    echo "chain_limit_test: FAIL"
    exit 1
fi
echo "chain_limit_test: PASS"
