#!/bin/bash
# The floorplan check must pass the 4K derivative's placed design and fail each damaged copy of it with a
# message of its own, which the placed design does not give.
# Usage: PNR="..." BUILD=build/4k/flow tests/floorplan_check_4k.sh
set -u
mkdir -p "$BUILD/tests"
passed=0
failed=0

# Placed design
# Its video pins stand 0.576 um apart and its outputs above the SRAM row's foot, which the base's rules
# would fail, and its envelope is found only under u_core.
$PNR flow/check_floorplan.tcl > "$BUILD/tests/check_placed.log" 2>&1
placed=$?
for message in 'west and east pins at least 0.576 um apart' 'ports on their planned edges' 'envelope at most'; do
    if [ $placed -eq 0 ] && grep -q "^pass $message" "$BUILD/tests/check_placed.log"; then
        echo "pass: placed design: $(grep "^pass $message" "$BUILD/tests/check_placed.log")"
        passed=$((passed + 1))
    else
        echo "FAIL: the placed design does not pass '$message', see $BUILD/tests/check_placed.log"
        failed=$((failed + 1))
    fi
done

# Damaged copies: case, copy and the message that it must give
cases=(
    'pin_spacing_4k|pin_spacing_4k|ports s_axis_[^ ]* and s_axis_[^ ]* on the west edge are 0.528 um apart, under 0.576 um'
    'east_outputs_4k|east_outputs_4k|port m_axis_tvalid at ([0-9., ]*) belongs on the east edge$'
    'sram_channel_4k|sram_channel_4k|coarse_store 2 (R0) faces a channel of 8.00 um'
    'envelope_dense_4k|envelope_dense_4k|envelope bin at ([0-9]*, [0-9]*) um is [0-9.]*% dense, limit 65%'
    'floorplan_damage|damaged|line_store 1 (MY) faces a channel'
    'floorplan_damage|damaged|port s_axis_tvalid .* belongs on the west edge below the SRAMs'
    'spare_removed|spare_removed|spare spare_.*_NAND2x1_.* is missing'
    'spare_floating|spare_floating|spare spare_.*_AO22x1 has input B2 off the tie cells'
)
for entry in "${cases[@]}"; do
    IFS='|' read -r name copy message <<< "$entry"
    if ! $PNR "tests/cases/$name.tcl" > "$BUILD/tests/$name.log" 2>&1; then
        echo "FAIL: could not write the $name copy, see $BUILD/tests/$name.log"
        failed=$((failed + 1))
    elif DB="$BUILD/tests/$copy.odb" $PNR flow/check_floorplan.tcl > "$BUILD/tests/check_$name.log" 2>&1; then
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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
