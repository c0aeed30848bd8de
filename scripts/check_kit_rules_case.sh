#!/bin/sh
# The kit rules check and the TopMetal2 deck on a bad layout
# tests/cases/kit_rules/bad_layout.py draws two n-wells of different nets
# 1.4 um apart, two wide TopMetal2 lines 2 um apart over 200 um and a gate
# on a Metal2 plate with no diode. The kit rules check must fail on NW.b1
# and on the antenna rule at Metal2, and the sign-off configuration's own
# TopMetal2 deck must report TM2.bR; this script fails otherwise.
set -u
cd "$(dirname "$0")/.."
out=$(pwd)/${KIT_RULES_CASE_DIR:-build/kit_rules_case}
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
status=0

"$python" tests/cases/kit_rules/bad_layout.py "$out/bad.gds" || { echo "kit rules case: the bad layout was not written"; exit 1; }

if "$python" scripts/check_kit_rules.py --gds "$out/bad.gds" --top kit_rules_bad --out "$out/check" \
    --windows tests/cases/kit_rules/windows.txt --antenna > "$out/check.log" 2>&1; then
    echo "kit rules case: FAIL, the check passed the bad layout"
    status=1
fi
cat "$out/check.log"
for rule in "NW.b1:" "Ant.b_Metal2 at"; do
    if grep -q "^  $rule" "$out/check.log"; then
        echo "kit rules case: the check names $rule on the bad layout"
    else
        echo "kit rules case: FAIL, the check does not name $rule on the bad layout"
        status=1
    fi
done

klayout -b -r signoff/rules/topmetal2_wide_space.drc -rd input="$out/bad.gds" -rd top_cell=kit_rules_bad \
    -rd report="$out/topmetal2.lyrdb" > "$out/topmetal2.log" 2>&1 || { echo "kit rules case: FAIL, the TopMetal2 deck did not run"; status=1; }
count=$(grep -c "<category>'TM2.bR'</category>" "$out/topmetal2.lyrdb" 2>/dev/null || true)
if [ "${count:-0}" -ge 1 ]; then
    echo "kit rules case: the TopMetal2 deck reports TM2.bR $count time(s) on the bad layout"
else
    echo "kit rules case: FAIL, the TopMetal2 deck reports no TM2.bR on the bad layout"
    status=1
fi

if [ $status = 0 ]; then
    echo "kit rules case: PASS, both checks fail the bad layout on the rules it breaks"
fi
exit $status
