`verilator_config

// testbench model of the library ICG cell
lint_off -rule DECLFILENAME -file "*/tests/units/icg_model.v"
lint_off -rule LATCH -file "*/tests/units/icg_model.v"

// low bits dropped by rnd(), and high bits that the value ranges leave unused
lint_off -rule UNUSEDSIGNAL -file "*/rtl/complex_fir.v" -match "*sum_*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mixer_output.v" -match "*sum*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/weighted_sum.v" -match "*sum*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/third_order_basis.v" -match "*square_pair*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/third_order_basis.v" -match "*low_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/third_order_basis.v" -match "*product_*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/estimator.v" -match "*power_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/estimator.v" -match "*_step*"

// the rounding of o reads bits 15:3 of each component only
lint_off -rule UNUSEDSIGNAL -file "*/rtl/third_order_basis.v" -match "*reference_*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/estimator.v" -match "*reference_data*"

// Booth rows and constant-coefficient rows wider than the product, and terms a coefficient lacks
lint_off -rule UNUSEDSIGNAL -file "*/rtl/booth_rows.v" -match "*row*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/weighted_sum.v" -match "*added*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/weighted_sum.v" -match "*subtracted*"

// bits fixed at elaboration are wired, so their data inputs, and the clock and enable of an
// all-fixed register, go unread
lint_off -rule UNUSEDSIGNAL -file "*/rtl/trimmed_register.v" -match "*data*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/trimmed_register.v" -match "*enable*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/trimmed_register.v" -match "*clk*"

// a multiplier without rounding carries reads neither its taps nor its carries
lint_off -rule UNUSEDSIGNAL -file "*/rtl/complex_multiplier.v" -match "*tap_*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/complex_multiplier.v" -match "*carry_*"

// the block count is TRAIN_CYCLES / 2048
lint_off -rule UNUSEDSIGNAL -file "*/rtl/training_control.v" -match "*train_cycles*"

// a port of the unit boundary that the engine does not need, the capture buffer sequences the passes
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lms_engine.v" -match "*two_passes*"

// carry-in bit of the tap update adder
lint_off -rule UNUSEDSIGNAL -file "*/rtl/tap_update.v" -match "*carried_*"

// the remainder of the shifted step enters only the candidates that take the step off
lint_off -rule UNUSEDSIGNAL -file "*/rtl/tap_update.v" -match "*remainder_*"
