#!/bin/sh
# Usage: tests/units/config_parser/run.sh [rtl directory]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
build=$root/build/units/config_parser
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

if ! iverilog -g2005 -o "$build/tb.vvp" -s tb_config_parser \
    "$root/tests/units/common/slvt_cells.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$root/tests/units/config_parser/tb_config_parser.v" \
    "$rtl/config_parser.v" \
    "$rtl/packet_tracker.v" \
    "$rtl/packet_decoder.v" \
    "$rtl/register_file.v" \
    "$rtl/flush_guard.v" \
    "$rtl/async_fifo.v" \
    "$rtl/sync_2ff.v" \
    "$rtl/reset_sync.v" \
    "$rtl/clock_gate.v" \
    > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "CONFIG_PARSER FAIL (compile)"
    exit 1
fi

result=0
for period in 833 1666; do
    log=$build/core_$period.log
    vvp -n "$build/tb.vvp" +core_period=$period > "$log" 2>&1
    echo "core period $period ps"
    grep -e FAIL -e PASS -e "bb_clk edges" "$log"
    if ! grep -q "^CONFIG_PARSER PASS" "$log"; then
        result=1
    fi
done
exit $result
