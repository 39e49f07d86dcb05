#!/usr/bin/env bash
# every check of a landing, in order; each step's log is under build/ci
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log" | sed 's/^/   | /'
    fi
    grep -h "^SIGNOFF \|^ci-figure" "$logs/$name.log" | sed 's/^/   /' || true
}

step tools make versions
step docs make docs
step lock signoff lock
step function make bench-signoff
step flow make flow
step gds make gds views
step flow-gate make flow-gate
step flow-gate-bad-input make flow-gate-fails
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails
step routed make check-routed
step routed-bad-input make check-routed-fails
step clocks make check-clocks
step clocks-bad-input make check-clocks-fails
step scan make check-scan
step scan-bad-input make check-scan-fails
step reset make check-reset
step reset-bad-input make check-reset-fails
step equivalence make equivalence
step early make early

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
