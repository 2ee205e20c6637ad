#!/bin/sh
# Usage: tests/units/control_lint.sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
stubs=$root/tests/units/lint
result=0

lint() {
    unit=$1
    shift
    files=""
    for module in "$@"; do
        files="$files $root/rtl/$module.v"
    done
    if verilator --lint-only -Wall --top-module "$unit" "$stubs/waivers.vlt" $files \
        "$stubs/ICGx1_ASAP7_75t_SL.v" "$stubs/fakeram_256x64.v" "$stubs/fakeram_256x128.v" \
        > /dev/null 2> "$root/build/units/lint_$unit.log"; then
        echo "$unit: lint clean"
    else
        grep -v '^ ' "$root/build/units/lint_$unit.log" | head -20
        echo "$unit: lint FAIL"
        result=1
    fi
}

mkdir -p "$root/build/units"
lint config_parser config_parser packet_tracker packet_decoder register_file flush_guard async_fifo sync_2ff clock_gate
lint output_packer output_packer flush_guard async_fifo sync_2ff
lint coefficient_store coefficient_store sram_256x128
lint capture_buffer capture_buffer sram_256x64 clock_gate
exit $result
