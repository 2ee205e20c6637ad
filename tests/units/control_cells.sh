#!/bin/sh
# Usage: tests/units/control_cells.sh [unit ...]
# Synthesizes each control unit alone onto the ASAP7 RVT cells and prints its cell count.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/units/cells
lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$build"

for group in AO OA SIMPLE INVBUF; do
    file=$(ls "$lib"/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib.gz | head -n 1)
    [ -s "$build/$group.lib" ] || gunzip -c "$file" > "$build/$group.lib"
done
sequential=$lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
gates=$lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib

sources() {
    case $1 in
        config_parser) echo config_parser packet_tracker packet_decoder register_file flush_guard async_fifo sync_2ff clock_gate ;;
        output_packer) echo output_packer flush_guard async_fifo sync_2ff ;;
        coefficient_store) echo coefficient_store sram_256x128 ;;
        capture_buffer) echo capture_buffer sram_256x64 clock_gate ;;
    esac
}

units=${*:-config_parser output_packer coefficient_store capture_buffer}
result=0
for unit in $units; do
    files=""
    for module in $(sources "$unit"); do
        files="$files $root/rtl/$module.v"
    done
    log=$build/$unit.log
    yosys -q -l "$log" -p "
        read_liberty -lib $gates
        read_liberty -lib $lib/fakeram_256x64.lib
        read_liberty -lib $lib/fakeram_256x128.lib
        read_verilog $files
        synth -top $unit -flatten
        dfflibmap -liberty $sequential
        abc -liberty $build/AO.lib -liberty $build/OA.lib -liberty $build/SIMPLE.lib -liberty $build/INVBUF.lib -liberty $sequential
        opt_clean
        tee -o $build/$unit.stat stat
    " > /dev/null 2>&1
    if [ $? -ne 0 ] || [ ! -s "$build/$unit.stat" ]; then
        echo "$unit: synthesis FAIL, log $log"
        result=1
        continue
    fi
    cells=$(awk '/cells$/ {print $1; exit}' "$build/$unit.stat")
    flops=$(grep -E -o '[0-9]+ +DFF[A-Za-z0-9_]*' "$build/$unit.stat" | awk '{n += $1} END {print n + 0}')
    gates_count=$(grep -E -o '[0-9]+ +ICG[A-Za-z0-9_]*' "$build/$unit.stat" | awk '{n += $1} END {print n + 0}')
    macros=$(grep -E -o '[0-9]+ +fakeram[A-Za-z0-9_]*' "$build/$unit.stat" | awk '{n += $1} END {print n + 0}')
    echo "$unit: $cells cells, $flops flops, $gates_count clock gates, $macros macros"
done
exit $result
