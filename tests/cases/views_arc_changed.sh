#!/usr/bin/env bash
# a copy of one corner's views whose Liberty model has one setup arc 1 ps larger; compare_views.tcl must fail it
# usage: views_arc_changed.sh VIEWS_DIR CORNER TARGET_DIR
set -euo pipefail

views=$1
corner=$2
target=$3
rm -rf "$target"
mkdir -p "$target"
ln -s "$(realpath "$views/vdp.spef")" "$target/vdp.spef"

# the rise constraint of the first agu_ input's setup arc
awk -v out="$target/vdp_$corner.lib" '
    /^ *pin\("/ { match($0, /"[^"]*"/); pin = substr($0, RSTART + 1, RLENGTH - 2) }
    /timing_type : / { setup = ($0 ~ /setup_rising/) }
    !done && setup && pin ~ /^agu_/ && /rise_constraint\(scalar\)/ { armed = 1 }
    armed && /values\("/ {
        match($0, /"[^"]*"/)
        old = substr($0, RSTART + 1, RLENGTH - 2)
        new = sprintf("%.5f", old + 1)
        sub(/"[^"]*"/, "\"" new "\"")
        armed = 0
        done = 1
        printf "case: setup of %s, rise, changed from %s to %s ps in %s\n", pin, old, new, out
    }
    { print > out }
    END { if (!done) { print "case: no setup arc of an agu_ input in the model"; exit 1 } }
' "$views/vdp_$corner.lib"
