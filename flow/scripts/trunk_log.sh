#!/usr/bin/env bash
# usage: trunk_log.sh LOG...
set -euo pipefail

scripts/check_flow_log.sh "$@"

# the DEF reader reports a rejected rule as a warning and goes on without it
status=0
for log in "$@"; do
    if grep -En "\[WARNING ODB-(0387|0149)\]" "$log" >&2; then
        echo "trunk_log: $log has DEF reader errors" >&2
        status=1
    fi
done
exit $status
