#!/usr/bin/env bash
# usage: clock_trunk.sh START_BUILD ECO_BUILD
set -euo pipefail

start=$1
eco=$2
mkdir -p "$eco/logs" "$eco/reports"
run() {
    local name=$1
    shift
    echo "clock_trunk: $name"
    if ! env TRUNK_DIR="$eco" TRUNK_START="$start" "$@" > "$eco/logs/trunk_$name.log" 2>&1; then
        tail -n 20 "$eco/logs/trunk_$name.log"
        echo "clock_trunk: $name failed, see $eco/logs/trunk_$name.log" >&2
        exit 1
    fi
    grep "^clock_trunk:" "$eco/logs/trunk_$name.log" || true
}
openroad="openroad -exit -no_splash"

# the nets to route again are those that the check names on the start database
rm -f "$eco/offenders.txt"
env CHECK_DB="$start/6_final.odb" CHECK_OFFENDERS="$eco/offenders.txt" $openroad scripts/check_clock_layers.tcl \
    > "$eco/logs/trunk_offenders.log" 2>&1 || true
grep "^check_clock_layers:" "$eco/logs/trunk_offenders.log" \
    || { echo "clock_trunk: check_clock_layers gave no result line" >&2; exit 1; }
[ -s "$eco/offenders.txt" ] || { echo "clock_trunk: no trunk net to route" >&2; exit 1; }

run prepare env TRUNK_STEP=prepare $openroad eco/clock_trunk.tcl
run hold env TRUNK_STEP=hold $openroad eco/clock_trunk.tcl
batches=$(awk '{ if ($1 > n) n = $1 } END { print n }' "$eco/batches.txt")
for batch in $(seq 1 "$batches"); do
    run "batch_$batch" env TRUNK_STEP=route TRUNK_BATCH=$batch $openroad eco/clock_trunk.tcl
done
run repair env TRUNK_STEP=repair $openroad eco/clock_trunk.tcl
run apply env TRUNK_STEP=apply $openroad eco/clock_trunk.tcl
