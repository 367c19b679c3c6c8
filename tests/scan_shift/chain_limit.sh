#!/usr/bin/env bash
# ============================================================================
# chain_limit.sh    Holds every chain of a scan chain report to the limit
# ============================================================================
#
# Usage, from the project's root:
#   tests/scan_shift/chain_limit.sh LEVEL REPORT
# LEVEL is corr_part or tororo_corr; REPORT is that level's scan_chains.rpt
# (for the top, the combined report, whose length column counts the
# threaded partition chain). The number of chains and the limit, 500 flops
# a chain, are read from flow/LEVEL/settings.tcl. run.sh calls this before
# it shifts each chain at the length that the report gives, so a length
# that passes here is also confirmed there.
#
# The check fails on a missing report or settings file, a line that does
# not parse, a missing or repeated chain, or any chain above the limit.

set -euo pipefail

fail() {
    echo "chain_limit: FAIL $*" >&2
    exit 1
}

level=${1:-}
report=${2:-}
case $level in
    corr_part)   columns=4 ;;
    tororo_corr) columns=6 ;;
    *)           fail "level must be corr_part or tororo_corr, not '$level'" ;;
esac
settings=flow/$level/settings.tcl
[[ -s $settings ]] || fail "$settings is missing or empty"
[[ -n $report && -s $report ]] || fail "report '$report' is missing or empty"

read_setting() {
    awk -v name="$1" '$1 == "set" && $2 == name && $3 ~ /^[0-9]+$/ { print $3; found++ }
                      END { exit found != 1 }' "$settings" \
        || fail "$settings does not set $1 once to a number"
}
chains=$(read_setting scan_chains)
limit=$(read_setting scan_max_length)

awk -v chains="$chains" -v limit="$limit" -v columns="$columns" -v level="$level" '
    NR == 1 { if ($1 != "chain" || $2 != "length") { print "heading missing: " $0; bad = 1; exit } next }
    /^[ \t]*$/ { next }
    NF == columns && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ {
        if ($1 >= chains || ($1 in length_of)) { print "chain " $1 " out of range or repeated"; bad = 1; exit }
        length_of[$1] = $2; rows++
        if ($2 > limit) over = over sprintf(" %d (%d flops)", $1, $2)
        if ($2 > longest) { longest = $2; worst = $1 }
        next
    }
    { print "unparsed line " NR ": " $0; bad = 1; exit }
    END {
        if (bad) exit 1
        if (rows != chains) { print rows " chains, expected " chains; exit 1 }
        if (over != "") { print "chains above " limit " flops:" over; exit 1 }
        printf "%d chains, longest %d (chain %d), at most %d\n", chains, longest, worst, limit
    }
' "$report" > "${TMPDIR:-/tmp}/chain_limit.$$" 2>&1 && status=0 || status=1
result=$(cat "${TMPDIR:-/tmp}/chain_limit.$$")
rm -f "${TMPDIR:-/tmp}/chain_limit.$$"
[[ $status == 0 ]] || fail "$level $report: $result"
echo "chain_limit: PASS $level $report: $result"
