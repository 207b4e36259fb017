#!/bin/bash
# Usage: scripts/expect_failure.sh CASE LOG COMMAND...
# Runs a check on one bad input. It passes only if the check fails and prints the line that the
# case names on its "Expected:" line (after # or //).
set -uo pipefail

case_file=$1
log=$2
shift 2

expected=$(sed -n -E 's@^(#|//) Expected: @@p' "$case_file" | head -n 1)
if [[ -z $expected ]]; then
    echo "FAIL $case_file: no Expected line"
    exit 1
fi
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
    echo "FAIL $case_file: the check passed"
    exit 1
fi
if ! grep -qE -- "^$expected" "$log"; then
    echo "FAIL $case_file: no line matching '$expected' in $log"
    exit 1
fi
echo "PASS $case_file: $(grep -m1 -E -- "^$expected" "$log")"
