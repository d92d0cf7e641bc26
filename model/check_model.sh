#!/bin/sh
set -u

if [ $# -lt 2 ]; then
    echo "usage: $0 MODEL OUTPUT [SWITCH[,SWITCH ...] [FIRST_ERROR [LATER_ERROR ...]]]" >&2
    exit 2
fi

model=$1
output=$2
shift 2
case $output in
    /*) ;;
    *) output=$(pwd)/$output ;;
esac
threads=${THREADS:-4}
limit=${TIMEOUT:-300}
compiler=${CC:-cc}

fail() {
    echo "$(basename "$output"): $*" >&2
    exit 1
}

command -v rumur > /dev/null || fail "rumur not found"
command -v "$compiler" > /dev/null || fail "$compiler not found"
mkdir -p "$(dirname "$output")" || fail "cannot create the build folder"

# model source
if [ $# -gt 0 ]; then
    cp "$model" "$output.m" || fail "cannot copy $model"
    for switch in $(echo "$1" | tr ',' ' '); do
        sed -i "s/^  $switch: true;\$/  $switch: false;/" "$output.m" || fail "cannot write $output.m"
    done
    changed=$(diff "$model" "$output.m" | grep -c '^>')
    expected=$(echo "$1" | tr ',' '\n' | grep -c .)
    [ "$changed" = "$expected" ] || fail "switches $1 found $changed times for $expected in $model"
    shift
else
    cp "$model" "$output.m" || fail "cannot copy $model"
fi

# generate, compile, run, read the verdict
verify() {
    name=$1
    shift
    rumur --threads "$threads" --deadlock-detection stuttering "$@" -o "$name.c" "$output.m" \
        > "$name.gen.log" 2>&1 || fail "rumur failed, see $name.gen.log"
    "$compiler" -O2 -mcx16 -o "$name" "$name.c" -lpthread > "$name.cc.log" 2>&1 \
        || fail "compile failed, see $name.cc.log"
    start=$(date +%s)
    timeout "$limit" "$name" > "$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    [ $status -ne 124 ] || fail "time-out after $limit s, see $name.log"
    verdict=$(awk '/^Status:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' "$name.log")
    explored=$(awk '/^State Space Explored:/ { getline; getline; sub(/^[ \t]+/, ""); sub(/\.$/, ""); print; exit }' "$name.log")
    [ -n "$verdict" ] || fail "no verdict in $name.log (exit $status)"
    [ -n "$explored" ] || fail "no state count in $name.log (exit $status)"
}

# a model without a removed fix, or a variant given no error, must pass
if [ $# -eq 0 ]; then
    verify "$output"
    [ $status -eq 0 ] && [ "$verdict" = "No error found." ] \
        || fail "expected to pass, got '$verdict' (exit $status), see $output.log"
    echo "$(basename "$output"): pass, $explored ($seconds s wall)" | tee "$output.verdict"
    exit 0
fi

first=$1
shift
verify "$output"
[ $status -eq 1 ] || fail "expected exit 1 on an error, got $status, see $output.log"
case $verdict in
    *"error(s) found.") ;;
    *) fail "expected to fail, got '$verdict', see $output.log" ;;
esac
found=$(awk '/error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' "$output.log")
[ "$found" = "invariant \"$first\" failed" ] || [ "$found" = "$first" ] \
    || fail "expected '$first' first, got '$found', see $output.log"
summary="fails on '$first', $explored ($seconds s wall)"

# later errors: a second run goes on past the first error to show what the fault leads to
if [ $# -gt 0 ]; then
    verify "$output.all" --max-errors 1000000 --counterexample-trace off
    for later in "$@"; do
        grep -q -F -x -e "	invariant \"$later\" failed" -e "	$later" "$output.all.log" \
            || fail "'$later' not reported, see $output.all.log"
        summary="$summary, then '$later'"
    done
fi
echo "$(basename "$output"): $summary" | tee "$output.verdict"
