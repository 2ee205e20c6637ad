#!/bin/sh
# Usage: tests/units/capture_buffer/run.sh [rtl directory]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
build=$root/build/units/capture_buffer
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

if ! iverilog -g2005 -o "$build/tb.vvp" -s tb_capture_buffer \
    "$root/tests/units/common/slvt_cells.v" \
    "$root/tests/units/common/fakeram_models.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$root/tests/units/capture_buffer/tb_capture_buffer.v" \
    "$rtl/capture_buffer.v" \
    "$rtl/sram_256x64.v" \
    "$rtl/clock_gate.v" \
    > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "CAPTURE_BUFFER FAIL (compile)"
    exit 1
fi

log=$build/run.log
vvp -n "$build/tb.vvp" > "$log" 2>&1
grep -v -e '\$finish called' "$log" | head -60
grep -q "^CAPTURE_BUFFER PASS" "$log"
