#!/bin/bash
# The floorplan check must fail a damaged copy of the placed design, with messages that name each fault and
# that the placed design itself does not give.
# Usage: PNR="..." BUILD=build/flow tests/floorplan_check.sh
set -u
mkdir -p "$BUILD/tests"
passed=0
failed=0
expected=('line_store 1 (MY) faces a channel' 'port s_axis_tvalid .* belongs on the west edge')

$PNR flow/check_floorplan.tcl > "$BUILD/tests/check_placed.log" 2>&1
placed=$?
if ! grep -q '^\(pass\|FAIL\) 10 chains\|^\(pass\|FAIL\) core' "$BUILD/tests/check_placed.log"; then
    echo "FAIL: the check did not run on the placed design, see $BUILD/tests/check_placed.log"
    failed=$((failed + 1))
fi

if ! $PNR tests/cases/floorplan_damage.tcl > "$BUILD/tests/damage.log" 2>&1; then
    echo "FAIL: could not write the damaged design, see $BUILD/tests/damage.log"
    failed=$((failed + 1))
elif DB="$BUILD/tests/damaged.odb" $PNR flow/check_floorplan.tcl > "$BUILD/tests/check_damaged.log" 2>&1; then
    echo "FAIL: the damaged design passed the floorplan check"
    failed=$((failed + 1))
else
    for message in "${expected[@]}"; do
        if grep -q "^FAIL .*$message" "$BUILD/tests/check_placed.log"; then
            echo "FAIL: the placed design already gives '$message'"
            failed=$((failed + 1))
        elif grep -q "^FAIL .*$message" "$BUILD/tests/check_damaged.log"; then
            echo "pass: damaged design caught: $(grep "^FAIL .*$message" "$BUILD/tests/check_damaged.log")"
            passed=$((passed + 1))
        else
            echo "FAIL: the damaged design failed without '$message'"
            failed=$((failed + 1))
        fi
    done
fi

# Spare cells: each damaged copy must fail with its own message
spare_cases=(
    'spare_removed|spare spare_.*_NAND2x1_.* is missing'
    'spare_floating|spare spare_.*_AO22x1 has input B2 off the tie cells'
    'spare_gated|spare flop spare_.*_pix_flop is clocked through the gate'
)
for entry in "${spare_cases[@]}"; do
    name=${entry%%|*}
    message=${entry#*|}
    if ! $PNR "tests/cases/$name.tcl" > "$BUILD/tests/$name.log" 2>&1; then
        echo "FAIL: could not write the $name copy, see $BUILD/tests/$name.log"
        failed=$((failed + 1))
    elif DB="$BUILD/tests/$name.odb" $PNR flow/check_floorplan.tcl > "$BUILD/tests/check_$name.log" 2>&1; then
        echo "FAIL: the $name copy passed the floorplan check"
        failed=$((failed + 1))
    elif grep -q "^FAIL $message" "$BUILD/tests/check_placed.log"; then
        echo "FAIL: the placed design already gives '$message'"
        failed=$((failed + 1))
    elif grep -q "^FAIL $message" "$BUILD/tests/check_$name.log"; then
        echo "pass: $name caught: $(grep "^FAIL $message" "$BUILD/tests/check_$name.log" | head -1)"
        passed=$((passed + 1))
    else
        echo "FAIL: the $name copy failed without '$message'"
        failed=$((failed + 1))
    fi
done

# Envelope density: a crowded channel-edge bin of more than a quarter bin of rows is no sliver
name=floorplan_sliver
message='envelope bin at (162, 140) um is [0-9.]*% dense, limit 65%'
if ! $PNR "tests/cases/$name.tcl" > "$BUILD/tests/$name.log" 2>&1; then
    echo "FAIL: could not write the $name copy, see $BUILD/tests/$name.log"
    failed=$((failed + 1))
elif DB="$BUILD/tests/$name.odb" $PNR flow/check_floorplan.tcl > "$BUILD/tests/check_$name.log" 2>&1; then
    echo "FAIL: the $name copy passed the floorplan check"
    failed=$((failed + 1))
elif grep -q "^FAIL $message" "$BUILD/tests/check_placed.log"; then
    echo "FAIL: the placed design already gives '$message'"
    failed=$((failed + 1))
elif grep -q "^FAIL $message" "$BUILD/tests/check_$name.log"; then
    echo "pass: $name caught: $(grep "^FAIL $message" "$BUILD/tests/check_$name.log")"
    passed=$((passed + 1))
else
    echo "FAIL: the $name copy failed without '$message'"
    failed=$((failed + 1))
fi

if [ $placed -ne 0 ]; then
    echo "note: the placed design itself fails the check:"
    grep '^FAIL' "$BUILD/tests/check_placed.log" | sed 's/^/    /'
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
