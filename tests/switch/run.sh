#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/switch
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
clock_mux=$root/rtl/clock_mux.v

# --clock-mux FILE runs the bench on another clock_mux, into a build folder of its own
if [ "${1:-}" = "--clock-mux" ]; then
    clock_mux=$(cd "$(dirname "${2:?no file after --clock-mux}")" && pwd)/$(basename "$2")
    build=$root/build/switch_$(basename "$2" .v)
    shift 2
fi
if [ ! -s "$clock_mux" ]; then
    echo "no file $clock_mux"
    echo "SWITCH FAIL"
    exit 1
fi
mkdir -p "$build"

iverilog -g2005 -o "$build/tb_switch.vvp" -s tb_switch \
    "$root/tests/switch/slvt_cells.v" \
    "$root/tests/switch/tb_switch.v" \
    "$clock_mux" \
    "$root/rtl/clock_select.v" \
    "$root/rtl/reset_sync.v" \
    "$root/rtl/sync_2ff.v" \
    "$root/rtl/adc_input.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q -i "error" "$build/compile.log"; then
    cat "$build/compile.log"
    echo "SWITCH FAIL"
    exit 1
fi

# extra arguments go to every run as plusargs (+seed=N, or +naive and +no_feedback to see it fail);
# every case leaves a line in the log, and the failed ones are shown
result=0
for start in narrow wide scan; do
    log=$build/$start.log
    timeout 600 vvp -n "$build/tb_switch.vvp" +start=$start "$@" > "$log" 2>&1
    grep -e ': FAIL' "$log" | head -n 10
    grep -v -e '^VCD' -e '\$finish called' -e '^case ' -e '^    completion' "$log"
    if ! tail -n 3 "$log" | grep -q "^SWITCH PASS"; then
        result=1
    fi
done

if [ $result -eq 0 ]; then
    echo "SWITCH PASS"
else
    echo "SWITCH FAIL"
fi
exit $result
