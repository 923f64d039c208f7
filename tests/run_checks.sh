#!/bin/bash
# Runs the project's checks, one line each, and ends with the pass and fail counts. A check named with a
# leading + runs beside the ones after it.
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results
: > "$results"

run() {
    local name=$1
    local start=$SECONDS
    if make "$name" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" >> "$results"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" >> "$results"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

for check in "$@"; do
    if [[ $check == +* ]]; then
        run "${check#+}" &
    else
        run "$check"
    fi
done
wait

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
expected=$#
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "run_checks: $((passed + failed)) of $expected checks reported"
    failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
