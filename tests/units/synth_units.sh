#!/bin/sh
# Quick generic-cell count of each datapath unit alone, for relative size.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/units/synth
mkdir -p "$out"
taps=${TAPS:-6}

count() {
    top=$1
    shift
    files=""
    for name in "$@"; do
        files="$files $root/rtl/$name.v"
    done
    yosys -q -l "$out/$top.log" -p "read_verilog -lib $root/tests/units/icg_model.v; read_verilog $files; chparam -set TAPS $taps $top; synth -flatten -top $top; stat" > /dev/null 2>&1 ||
        yosys -q -l "$out/$top.log" -p "read_verilog -lib $root/tests/units/icg_model.v; read_verilog $files; synth -flatten -top $top; stat" > /dev/null
    cells=$(grep -E '^ +[0-9]+ +cells$' "$out/$top.log" | tail -1 | awk '{print $1}')
    flops=$(sed -n '/^ *[0-9]* cells$/h; /^ *[0-9]* cells$/!H; ${x; p}' "$out/$top.log" | grep -E '[$]_[A-Z]*DFF' | awk '{sum += $1} END {print sum + 0}')
    test -n "$cells"
    printf '%-16s %8s cells %7s flops\n' "$top" "$cells" "$flops"
}

arithmetic="booth_encoder booth_rows carry_save_tree trimmed_register"
count adc_input adc_input
count backoff backoff
count band_splitter band_splitter halfband_decimator channel_filter weighted_sum mixer mixer_product mixer_output $arithmetic
count estimator estimator $arithmetic
count canceller canceller third_order_basis complex_fir complex_multiplier $arithmetic
count lms_engine lms_engine training_control tap_registers lms_step tap_update third_order_basis complex_fir complex_multiplier clock_gate $arithmetic
