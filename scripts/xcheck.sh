#!/usr/bin/env bash
# usage: xcheck.sh RTL_DIR WORK_DIR
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 RTL_DIR WORK_DIR" >&2
    exit 2
fi
rtl=$1
work=$2

for tool in iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "xcheck: FAIL $tool not found"
        exit 1
    fi
done
sources=("$rtl"/*.v)
for file in "${sources[0]}" "$rtl/vdp.v" tests/xcheck_tb.v sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v; do
    if [ ! -f "$file" ]; then
        echo "xcheck: FAIL missing $file"
        exit 1
    fi
done
mkdir -p "$work"

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb tests/xcheck_tb.v "${sources[@]}" \
        sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "xcheck: FAIL compile error in $rtl"
    exit 1
fi

timeout 300 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
grep '^xcheck:' "$work/xcheck.log"
if [ $status -eq 124 ]; then
    echo "xcheck: FAIL time-out after 300 s"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "xcheck: FAIL vvp exited with $status, see $work/xcheck.log"
    exit 1
fi
if ! grep -q '^xcheck: ok' "$work/xcheck.log"; then
    grep -q '^xcheck: FAIL' "$work/xcheck.log" || echo "xcheck: FAIL no result line, see $work/xcheck.log"
    exit 1
fi
