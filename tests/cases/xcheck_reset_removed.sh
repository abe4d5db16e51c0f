#!/usr/bin/env bash
# a copy of the RTL whose issue channel has no reset of its live bits; xcheck.sh must fail it
# usage: xcheck_reset_removed.sh TARGET_DIR
set -euo pipefail

target=$1
rm -rf "$target"
mkdir -p "$target"
cp rtl/*.v "$target"/
sed -i '/iss_live <= 2.b00;/d' "$target/vdp_out.v"
if cmp -s rtl/vdp_out.v "$target/vdp_out.v"; then
    echo "case: rtl/vdp_out.v has no reset of iss_live to remove" >&2
    exit 1
fi
echo "case: reset of iss_live removed from $target/vdp_out.v"
