#!/bin/sh
# Usage: tests/units/control_mutants.sh
# Each mutant breaks one rule in a copy of rtl/, and its unit testbench must fail on it.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/units/mutants
result=0

mutant() {
    name=$1
    unit=$2
    file=$3
    edit=$4
    copy=$build/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$root"/rtl/*.v "$copy"/
    sed -e "$edit" "$root/rtl/$file" > "$copy/$file"
    if cmp -s "$root/rtl/$file" "$copy/$file"; then
        echo "$name: FAIL, edit did not apply"
        result=1
        return
    fi
    if "$root/tests/units/$unit/run.sh" "$copy" > "$copy/run.log" 2>&1; then
        echo "$name: FAIL, $unit testbench passed a broken copy"
        result=1
    else
        echo "$name: caught, $(grep -m 1 FAIL "$copy/run.log")"
    fi
}

mutant no_guard_cfg config_parser config_parser.v 's/assign cfg_ready = fifo_ready & link_open;/assign cfg_ready = fifo_ready;/;s/assign fifo_write = cfg_valid & link_open;/assign fifo_write = cfg_valid;/'
mutant no_length config_parser packet_tracker.v 's/remaining <= length;/remaining <= 8'"'"'d0;/'
mutant plan_above_11 config_parser register_file.v 's/if (data\[3:0\] <= 4'"'"'d11) begin/if (data[3:0] <= 4'"'"'d15) begin/'
mutant plan_all_bits config_parser register_file.v 's/if (data\[3:0\] <= 4'"'"'d11) begin/if (data <= 32'"'"'d11) begin/'
mutant no_stall config_parser packet_decoder.v 's/assign word_ready = ~set_write_valid;/assign word_ready = 1'"'"'b1;/'
mutant no_guard_smp output_packer output_packer.v 's/assign fifo_ready = link_open & (queue_count != 2'"'"'d3);/assign fifo_ready = queue_count != 2'"'"'d3;/;s/if (bb_flush || !link_open) begin/if (bb_flush) begin/'
mutant odd_first output_packer output_packer.v 's/packed_word <= {residual, first_sample};/packed_word <= {first_sample, residual};/'
mutant full_second_pass capture_buffer capture_buffer.v 's/localparam LAST_SHORT_RECORD = 10'"'"'d1007;/localparam LAST_SHORT_RECORD = 10'"'"'d1023;/'
mutant abort_keeps_flags capture_buffer capture_buffer.v '/replay flags: bus_/,/end else begin/s/if (reset || training_abort) begin/if (reset) begin/'
mutant load_before_write coefficient_store coefficient_store.v 's/end else if (write_pending) begin/end else if (write_pending \&\& !load_pending) begin/'
mutant load_before_writeback coefficient_store coefficient_store.v 's/if (writeback_pending) begin/if (writeback_pending \&\& !load_pending) begin/'
mutant late_training_abort coefficient_store coefficient_store.v 's/load_request <= load_event | in_use_write;/load_request <= load_event;/'
mutant torn_write coefficient_store coefficient_store.v 's/assign sram_select = sram_enable & {2{~reset | second_word}};/assign sram_select = sram_enable;/'

exit $result
