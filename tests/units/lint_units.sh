#!/bin/sh
# Lint each datapath module on its own with every Verilator warning enabled, against the
# waivers in lint_waivers.vlt.
root=$(cd "$(dirname "$0")/../.." && pwd)
status=0
for name in adc_input backoff band_splitter halfband_decimator channel_filter weighted_sum mixer mixer_product \
            mixer_output estimator canceller lms_engine training_control tap_registers lms_step tap_update \
            third_order_basis complex_fir complex_multiplier booth_encoder booth_rows carry_save_tree \
            trimmed_register; do
    if verilator --lint-only -Wall --top-module "$name" -y "$root/rtl" "$root/tests/units/lint_waivers.vlt" \
        "$root/tests/units/icg_model.v" "$root/rtl/$name.v" > "$root/build/units/lint_$name.log" 2>&1; then
        echo "clean   $name"
    else
        echo "WARN    $name"
        grep '%' "$root/build/units/lint_$name.log" | head -20
        status=1
    fi
done
exit $status
