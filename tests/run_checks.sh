#!/bin/bash
# Runs the project's checks, one line each, and ends with the pass and fail counts. The checks before -- run first,
# one after another. Each block named after -- then runs its own checks beside the other blocks: function beside
# the flow, and the flow's checks in order. A revision 2 block (NAME_eco) runs function alone, on the patched copy,
# to keep CI within its time: its layout is that of its grade's flow on the patched copy, whose checks run in the
# sign-off. The speed grade cpb_fast and the derivatives cpb_compact and cpb_flopbuf run everything, on the
# patched copy.
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results
: > "$results"

run() {
    local block=$1 name=$2
    local label=$name log=build/ci/$name.log
    if [ -n "$block" ]; then
        label="$block $name"
        log=build/ci/$block-$name.log
    fi
    local start=$SECONDS
    if make BLOCK="${block:-cpb}" "$name" > "$log" 2>&1; then
        echo "PASS $label ($((SECONDS - start)) s)" | tee -a "$results"
    else
        echo "FAIL $label ($((SECONDS - start)) s)" >> "$results"
        echo "FAIL $label ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

BLOCK_CHECKS=(place check early equiv project-checks)

expected=0
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    run "" "$1"
    expected=$((expected + 1))
    shift
done
shift

# The revision 2 blocks, the speed grade and the compact derivative share one patched copy, made once before the
# blocks run side by side.
case " $* " in
    *_eco\ *|*\ cpb_fast\ *|*\ cpb_compact\ *|*\ cpb_flopbuf\ *)
        if ! make revision2 > build/ci/revision2.log 2>&1; then
            echo "run_checks: the patched copy of revision 2 could not be made, last lines of build/ci/revision2.log:"
            tail -n 15 build/ci/revision2.log | sed 's/^/    /'
        fi
        ;;
esac

# The function checks run once for configurations whose design descriptions are equal byte for byte, since they
# judge the same RTL and bench with the same settings.
design_of() {
    sed -n 's/^design = "\(.*\)"$/\1/p' "signoff/$1.toml"
}

checked=()
for block in "$@"; do
    same=""
    for other in "${checked[@]}"; do
        if cmp -s "$(design_of "$block")" "$(design_of "$other")"; then
            same=$other
        fi
    done
    checked+=("$block")
    if [ -n "$same" ]; then
        echo "SKIP $block function: its design description equals $same's, whose function run stands for it" \
            | tee -a "$results"
    else
        run "$block" function &
        expected=$((expected + 1))
    fi
    case $block in
        *_eco) continue ;;
    esac
    (
        for check in "${BLOCK_CHECKS[@]}"; do
            run "$block" "$check"
        done
    ) &
    expected=$((expected + ${#BLOCK_CHECKS[@]}))
done
wait

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
skipped=$(grep -c '^SKIP' "$results")
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "run_checks: $((passed + failed)) of $expected checks reported"
    failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed, $skipped skipped in $SECONDS s"
[ "$failed" -eq 0 ]
