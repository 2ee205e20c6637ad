#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/switch/fifo
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

iverilog -g2005 -o "$build/tb_async_fifo.vvp" -s tb_async_fifo \
    "$root/tests/switch/slvt_cells.v" \
    "$root/tests/fifo/tb_async_fifo.v" \
    "$root/tests/fifo/fifo_traffic.v" \
    "$root/rtl/async_fifo.v" \
    "$root/rtl/clock_mux.v" \
    "$root/rtl/reset_sync.v" \
    "$root/rtl/sync_2ff.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q -i "error" "$build/compile.log"; then
    cat "$build/compile.log"
    echo "FIFO FAIL"
    exit 1
fi

# extra arguments are plusargs (+seed=N, +core_reset_ps=N, +bb_reset_ps=N, or +no_flag to see it fail)
log=$build/fifo.log
vvp -n "$build/tb_async_fifo.vvp" "$@" > "$log" 2>&1
grep -v -e '\$finish called' "$log"
if tail -n 2 "$log" | grep -q "^FIFO PASS"; then
    exit 0
fi
if ! grep -q "^FIFO FAIL" "$log"; then
    echo "FIFO FAIL"
fi
exit 1
