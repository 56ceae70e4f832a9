#!/bin/bash
# Steps of make ci, timed, each make target in a log of its own
# Usage: MAKE=make PLACED=build/flow/6_place.odb LOGS=build/ci_logs flow/ci_steps.sh
set -u
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result

run_step() {
    local name=$1
    shift
    local start=$(date +%s)
    $MAKE --no-print-directory "$@" > "$LOGS/$name.log" 2>&1
    local status=$?
    echo "$status $(( $(date +%s) - start ))" > "$LOGS/$name.result"
    if [ $status -eq 0 ]; then echo "pass $name"; else echo "FAIL $name, see $LOGS/$name.log"; fi
}

# Function checks of the three revisions beside the flow (the square-division revision's with the 4K steps)
run_step function ci-function &
run_step eco-function ci-eco-function &
run_step chroma-function ci-chroma-function &

# The 1.25 GHz grade's placement, then its early run and floorplan check, beside the base. Each grade target
# runs in a make of its own, which finds the placement's stamps current and rebuilds nothing; only the
# floorplan check looks at them.
grade_after_place=(grade-ci-early grade-check-floorplan)
grade_chain() {
    run_step grade-place grade-place
    if [ "$(cut -d' ' -f1 "$LOGS/grade-place.result")" = 0 ]; then
        for target in "${grade_after_place[@]}"; do
            run_step "$target" "$target" &
        done
        wait
    else
        for target in "${grade_after_place[@]}"; do
            echo "FAIL $target, not run since grade-place failed"
            echo "1 0" > "$LOGS/$target.result"
        done
    fi
}
grade_chain &

# The 4K derivative's bench, placement, early run and floorplan check, on cores of its own
fourk_after_place=(4k-ci-early 4k-check-floorplan)
fourk_chain() {
    run_step 4k-place FLOW_CPUS=0-3 4k-place
    if [ "$(cut -d' ' -f1 "$LOGS/4k-place.result")" = 0 ]; then
        for target in "${fourk_after_place[@]}"; do
            run_step "$target" FLOW_CPUS=0-3 "$target" &
        done
        wait
    else
        for target in "${fourk_after_place[@]}"; do
            echo "FAIL $target, not run since 4k-place failed"
            echo "1 0" > "$LOGS/$target.result"
        done
    fi
}
run_step 4k-function ci-4k-function &
run_step 4k-split-function ci-4k-split-function &
fourk_chain &

run_step place place

# Steps on the placed database
# The placed database is taken as it stands (make -o), so that these runs never rebuild or restamp the
# flow at the same time.
after_place=(equiv ci-early check-floorplan)
if [ "$(cut -d' ' -f1 "$LOGS/place.result")" = 0 ]; then
    for target in "${after_place[@]}"; do
        run_step "$target" -o "$PLACED" "$target" &
    done
else
    for target in "${after_place[@]}"; do
        echo "FAIL $target, not run since place failed"
        echo "1 0" > "$LOGS/$target.result"
    done
fi

wait

# Times and count
passed=0
failed=0
printf '%-22s %-6s %8s\n' step result seconds
for name in function eco-function chroma-function 4k-function 4k-split-function place "${after_place[@]}" grade-place \
        "${grade_after_place[@]}" 4k-place "${fourk_after_place[@]}"; do
    if [ -s "$LOGS/$name.result" ]; then
        read status seconds < "$LOGS/$name.result"
    else
        status=1
        seconds=0
    fi
    if [ "$status" -eq 0 ]; then
        result=pass
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        tail -15 "$LOGS/$name.log" 2>/dev/null | sed "s/^/  $name: /"
    fi
    printf '%-22s %-6s %8d\n' "$name" "$result" "$seconds"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
