#!/usr/bin/env bash
# usage: trunk_offenders.sh DATABASE LIST
set -euo pipefail

database=$1
list=$2
log=${list%.txt}.log
rm -f "$list"

# the check fails on the start database, which is why the ECO runs; it must still give its result line
CHECK_DB=$database CHECK_OFFENDERS=$list openroad -exit -no_splash scripts/check_clock_layers.tcl > "$log" 2>&1 || true
grep "^check_clock_layers:" "$log" || { echo "trunk_offenders: no result line in $log" >&2; exit 1; }
[ -s "$list" ] || { echo "trunk_offenders: no trunk net below M6 in $database" >&2; exit 1; }
echo "trunk_offenders: $(wc -l < "$list") trunk nets to route again"
