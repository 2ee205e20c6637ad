# timing that global placement weights its nets by. Its timing-driven mode weights the nets of the worst
# paths, scaled from the worst slack. Before the tree the shift budgets count from scan_clk with ideal
# clocks, and the scan enable's paths into the baseband registers read about -2 ns there: on a5ab68a the
# placer reported a worst slack of -2e-09 in both of its timing-driven iterations, while its worst
# functional path after placement read -90.4 ps, and the LMS basis's product rows went 130 um from
# the square rows that feed them (runs/placement.rst). Shift runs on its own 5 ns clock and is repaired
# once the tree is built, where core_scan carries it to the core registers (constraints/flow.sdc), so
# it is left out here, in this stage's session only; the placer then reported -5e-10.
set_false_path -from [get_clocks scan_clk]
set_false_path -to [get_clocks scan_clk]
