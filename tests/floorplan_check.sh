#!/bin/bash
# The floorplan check must pass the placed design and fail a damaged copy of it with the right messages.
# Usage: PNR="..." BUILD=build/flow tests/floorplan_check.sh
set -u
mkdir -p "$BUILD/tests"
passed=0
failed=0

if $PNR flow/check_floorplan.tcl > "$BUILD/tests/check_good.log" 2>&1; then
    echo "pass: placed design meets the floorplan targets"
    passed=$((passed + 1))
else
    echo "FAIL: placed design fails the floorplan check, see $BUILD/tests/check_good.log"
    grep '^FAIL' "$BUILD/tests/check_good.log"
    failed=$((failed + 1))
fi

if ! $PNR tests/cases/floorplan_damage.tcl > "$BUILD/tests/damage.log" 2>&1; then
    echo "FAIL: could not write the damaged design, see $BUILD/tests/damage.log"
    failed=$((failed + 1))
elif DB="$BUILD/tests/damaged.odb" $PNR flow/check_floorplan.tcl > "$BUILD/tests/check_bad.log" 2>&1; then
    echo "FAIL: damaged design passed the floorplan check"
    failed=$((failed + 1))
else
    missing=0
    for expected in 'line_store 1 (MY) faces a channel' 'port s_axis_tvalid .* belongs on the west edge'; do
        if ! grep -q "^FAIL .*$expected" "$BUILD/tests/check_bad.log"; then
            echo "FAIL: damaged design failed without the message '$expected'"
            missing=1
        fi
    done
    if [ $missing -eq 0 ]; then
        echo "pass: damaged design fails the floorplan check:"
        grep '^FAIL' "$BUILD/tests/check_bad.log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
