#!/bin/sh
# Usage: tests/units/output_packer/run.sh [rtl directory]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
build=$root/build/units/output_packer
mkdir -p "$build"

if ! iverilog -g2005 -o "$build/tb.vvp" -s tb_output_packer \
    "$root/tests/units/output_packer/tb_output_packer.v" \
    "$rtl/output_packer.v" \
    "$rtl/flush_guard.v" \
    "$rtl/async_fifo.v" \
    "$rtl/sync_2ff.v" \
    "$rtl/reset_sync.v" \
    > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "OUTPUT_PACKER FAIL (compile)"
    exit 1
fi

result=0
for period in 833 1666; do
    log=$build/core_$period.log
    vvp -n "$build/tb.vvp" +core_period=$period > "$log" 2>&1
    echo "core period $period ps"
    grep -e FAIL -e PASS "$log" | head -20
    if ! grep -q "^OUTPUT_PACKER PASS" "$log"; then
        result=1
    fi
done
exit $result
