#!/usr/bin/env bash
# usage: eco_run.sh PINS_FILE SEED_FILE COMMAND...
set -euo pipefail

pins=$1
seed=$2
shift 2
rm -f "$pins" "$pins".attempt*.log
# the list starts from the pins that earlier rounds were seen to leave without an access point
[ -f "$seed" ] || { echo "eco_run: no pin list $seed" >&2; exit 1; }
grep -v '^[[:space:]]*\(#\|$\)' "$seed" > "$pins" || true

# A pin left without an access point is listed and the round runs again, at most three more times.
# The log of a stopped attempt is kept beside the list, and only the last attempt's goes to the stage log.
for attempt in 1 2 3 4; do
    log=$pins.attempt$attempt.log
    if ECO_BLOCKED_PINS=$pins "$@" > "$log" 2>&1; then
        cat "$log"
        exit 0
    fi
    pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ] || grep -qxF -- "$pin" "$pins" 2>/dev/null; then
        cat "$log"
        echo "eco_run: attempt $attempt failed" >&2
        exit 1
    fi
    echo "$pin" >> "$pins"
    echo "eco_run: attempt $attempt stopped on $pin without an access point ($log), running again"
done
echo "eco_run: no route after four attempts" >&2
exit 1
