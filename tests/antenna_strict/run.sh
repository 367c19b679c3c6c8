#!/usr/bin/env bash
# ============================================================================
# run.sh    Strict antenna check of an assembled GDS
# ============================================================================
# The kit's antenna deck lets a diode protect a gate at every layer once any
# metal joins them, so a gate that only a higher metal joins to its diode
# passes there. The partitions' abstracts hide their gates from the top's
# router and from sign-off's antenna check, so nets across a partition's
# edge are read here from the assembled GDS with a stricter copy of the
# kit's deck, made at run time: a diode counts only on the layers that
# already join it to the gate. Every marker fails the check.
#
# Usage: tests/antenna_strict/run.sh [GDS] [TOP]

set -euo pipefail

gds=${1:-build/tororo_corr/6_final.gds}
top=${2:-tororo_corr}
out=$PWD/build/checks/antenna_strict
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
    echo "ANTENNA STRICT FAIL: $*"
    exit 1
}

[[ -f $gds ]] || fail "no GDS at $gds"
[[ -f $deck_dir/antenna.drc ]] || fail "no antenna deck at $deck_dir"
command -v klayout > /dev/null || fail "klayout is not installed"
mkdir -p "$out"

# Three edits: no diode relaxes the limit, a net whose diode already joins
# the gate at that layer gets no ratio, and the deck finds its own scripts.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
edits=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
[[ $edits -eq 4 ]] || fail "the strict deck has $edits edited lines, not 4: the kit's deck has changed"

report=$out/$top.lyrdb
rm -f "$report"
start=$SECONDS
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
        > "$out/$top.log" 2>&1; then
    tail -5 "$out/$top.log"
    fail "klayout stopped, see $out/$top.log"
fi
if grep -q "^ERROR" "$out/$top.log"; then
    grep -m 3 "^ERROR" "$out/$top.log"
    fail "klayout reported an error, see $out/$top.log"
fi
grep -q "Executing rule Ant.i" "$out/$top.log" || fail "the deck did not reach its last rule, see $out/$top.log"
[[ -f $report ]] || fail "klayout wrote no report"
echo "strict antenna deck on $gds: $((SECONDS - start)) s"
"${PYTHON_EXE:-python3}" tests/antenna_strict/summary.py "$report"
