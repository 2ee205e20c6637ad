#!/bin/sh
# Usage: tests/units/coefficient_store/run.sh [rtl directory]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
build=$root/build/units/coefficient_store
mkdir -p "$build"

if ! iverilog -g2005 -o "$build/tb.vvp" -s tb_coefficient_store \
    "$root/tests/units/common/fakeram_models.v" \
    "$root/tests/units/coefficient_store/tb_coefficient_store.v" \
    "$rtl/coefficient_store.v" \
    "$rtl/sram_256x128.v" \
    > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "COEFFICIENT_STORE FAIL (compile)"
    exit 1
fi

log=$build/run.log
vvp -n "$build/tb.vvp" > "$log" 2>&1
grep -v -e '\$finish called' "$log" | head -60
grep -q "^COEFFICIENT_STORE PASS" "$log"
