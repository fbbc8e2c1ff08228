#!/usr/bin/env bash
set -u
build=${BUILD_DIR:-build/tonsberg_sch}
placed=$build/6_placed.def
scratch=$build/floorplan_cases
mkdir -p "$scratch"

missed=0
for case in tests/cases/floorplan/*.sed; do
    name=$(basename "$case" .sed)
    input=$(sed -n 's/^# input: //p' "$case")
    expect=$(sed -n 's/^# expect: //p' "$case")
    def=$placed
    settings=flow/settings.tcl
    if [ "$input" = def ]; then
        def=$scratch/$name.def
        sed -f "$case" "$placed" > "$def"
        good=$placed
        bad=$def
    else
        settings=$scratch/$name.tcl
        sed -f "$case" flow/settings.tcl > "$settings"
        good=flow/settings.tcl
        bad=$settings
    fi
    if cmp -s "$good" "$bad"; then
        echo "MISS $name: the case changed nothing in $good"
        missed=$((missed + 1))
        continue
    fi
    python3 scripts/check_floorplan.py --def "$def" --settings "$settings" \
        --netlist "$build/synth.v" > "$scratch/$name.log" 2>&1
    status=$?
    if [ "$input" = def ]; then
        rm -f "$def"
    fi
    if [ $status -ne 0 ] && grep -q "^FAIL $expect:" "$scratch/$name.log"; then
        echo "CAUGHT $name: $(grep "^FAIL $expect:" "$scratch/$name.log")"
    else
        echo "MISS $name: exit $status, no failure of $expect"
        missed=$((missed + 1))
    fi
done
echo "floorplan cases: $missed missed"
[ $missed -eq 0 ]
