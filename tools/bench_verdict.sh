#!/usr/bin/env bash
# ============================================================================
# bench_verdict.sh: judges one poppy run of a testbench
# ============================================================================

set -euo pipefail

log=$1
status=$2

if (( status != 0 )) || grep -Eq '^ERROR:|BENCH FAIL' "$log"; then
    echo "FAIL $log"
    exit 1
fi

last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
if [[ $last != "BENCH PASS" ]]; then
    echo "FAIL $log: no BENCH PASS"
    exit 1
fi
echo "PASS $log"
