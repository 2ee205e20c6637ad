Fifth placement: copies per consumer, carry-select power, SRAM leaves and the shift chain
========================================================================================

Timing is at the slow corner with the mode's SDC, OCV and uncertainty, read with
``make place-timing`` (ideal clocks, placement parasitics) unless a row says otherwise. Paths were
read with ``make place-paths`` (the three worst of each group and the worst 80 endpoints). Clock
figures come from checks/clock_tree on the tree before repair (4_1_tree.odb), placement
parasitics, no derates. Each RTL step below was synthesized, floorplanned and placed from scratch
on 8 threads; the carry-select step was also placed on 4 threads, with the same slack to 0.1 ps.

RTL steps
---------

Update window copies
   On the fourth placement the worst path started at a step register of the LMS update window
   (``linear_window``), whose bits each fed an adder input in all four candidates of both lanes of
   the tap update: 172 ps went in the register and its fanout buffers. Each candidate now reads a
   copy of its own (``g_window[0..3]``), kept apart by ``keep``. The window paths left the worst
   list, and the worst path moved to the LMS engine's third-order basis.

Basis power copies
   The basis path ran from the registered square rows through the 3:2 step, the 25-bit sum and the
   Booth row select into the product rows: 896 ps, of which about 210 ps were the buffers of
   ``power``, whose bits each feed twelve rows of both products. Each product now forms ``power``
   from its own copy of the square rows (``g_power[0..1]``). The worst path was then the sum itself:
   626 ps from the square rows to the last sum bit through a carry chain of 15 cells.

Carry-select power
   Only bits 23 to 11 of the sum are used. Both upper sums (with and without the carry) are now
   formed while the carry out of the lower 11 bits settles, and that carry selects between them.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth placement (32314de)
     - window copies
     - basis power copies (ee27fbb)
     - carry-select power
   * - wide ``core`` WNS
     - -71.8 ps
     - -116.4 ps
     - -50.6 ps
     - -2.0 ps
   * - wide ``core`` TNS
     - -11,869 ps
     - -9,048.6 ps
     - -2,804.7 ps
     - -2.6 ps
   * - failing endpoints
     - 534
     - 153 (80 in the LMS basis)
     - 196 (LMS basis 46, canceller 23, band splitter 4, tap registers 7)
     - 2 (canceller estimate, bit 22)
   * - worst path
     - update window step into the tap update
     - LMS basis, square rows to product rows
     - LMS basis, square rows to product rows
     - canceller FIR, pair register to estimate
   * - narrow ``core`` WNS
     - +545.5 ps
     - +552.9 ps
     - +529.9 ps
     - +494.3 ps
   * - hold, ideal clocks
     - +29.6 ps
     - +29.8 ps
     - +30.1 ps
     - +30.8 ps

The window copies alone made the worst path worse (-116.4 ps) but cut the failing endpoints from
534 to 153: the basis path, which had been hidden behind the window path, is placement-sensitive,
and in that placement its q product lay farther from its square rows. The LMS, datapath and
model-trace unit tests and the LMS loop measurement (8 cycles) pass on each step; ``make bench``
(bench, coverage and mutants) passed on the window copies and on the carry-select RTL.

With the carry-select power the specification's bar for placed timing (WNS no worse than -42 ps in
``wide``, met in ``narrow``) is met: -2.0 ps over 2 endpoints in ``wide``, +494.3 ps in ``narrow``.

Clock tree stage
----------------

Three changes went into ``flow/cts_post.tcl`` and the new ``flow/shift_balance.tcl``, from causes
found on the routed databases (runs/eco.rst):

- Each SRAM is a leaf of its own: a BUFx12 beside the driver of the nearest register leaf, fed from
  that driver's input. A first try put the BUFx12 on the leaf itself; the SRAMs then came 22.6 to
  86.7 ps after their neighbouring registers (on the basis-copies placement, after repair), and the
  latest SRAM set the insertion (519.1 ps, placement estimate). As leaves of their own they came
  7.5 ps before to 35.8 ps after them on the same placement.
- In ``shift`` a chain of BUFx4 on the scan input of the baseband clock selector delays the
  ``bb_clk`` tree until the mean arrivals of the two trees are within 20 ps: 9 stages took the gap
  from 245.6 ps (slow) and 145.1 ps (fast) to 9.7 ps and 21.9 ps on the basis-copies placement.
- insert_buffer stopped with ``[ERROR EST-0104] inconsistent parasitics state`` on an SRAM pin
  that odb had connected behind the estimate. A session on the saved database showed the same
  stop, and that it clears when the estimate is made again before the first insertion.

The flow SDC now budgets ``scan_in[0..6]`` against ``core`` and ``scan_in[7]`` against ``bb_clk``
as ``wide.sdc`` does, so the flow repairs the scan input hold that sign-off found in ``wide``, and
repair_design over-fixes slew and capacitance by 20% (SLEW_MARGIN, CAP_MARGIN) against the 8 pins
that routed at 320.8 ps.

On the basis-copies placement the tree and repair gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - wide setup before and after repair
     - -72.9 ps, then -40.8 ps (TNS -4,358.5 ps)
   * - hold before and after repair
     - -345.2 ps, then +3.4 ps, with 8,217 hold buffers (10,040 with the SRAM buffers on the leaf)
   * - ``core`` insertion and register skew, wide, slow
     - 462.2 ps (at the SRAM of capture bank 0), 92.1 ps
   * - ``scan_clk`` in shift, slow
     - 672.4 ps, register skew 101.0 ps; 212.8 ps from the pin to the scan clock gate

These are placement estimates, which read higher than the extracted figures: on the fourth
placement the estimate was 511.0 ps and the routed tree 369.6 ps. That placement was not routed:
the carry-select placement replaced it.

RTL comparison trials, not landed
---------------------------------

``signoff run --only rtl`` on the synthesized netlist (a copy of signoff/aci.toml with ``odb`` set
to 1_synth.odb) read the same 577 registers as the sign-off run of the fourth placement. Two RTL
changes were tried in a separate checkout, each synthesized and checked the same way:

- Mixer tables registered from the next phase: the band splitter passes ``mix_phase_next`` and
  ``remix_phase_next`` (and the next conjugate flag) to the mixers, which register the cosine and
  sine values from constant tables indexed by that phase, instead of looking up a ``case`` table
  after the phase register. Synthesis had made the case table a ROM whose read port took in the
  register, and the registers it made had no RTL counterpart. With the change, 201 of 17,866
  registers differ (577 before) and 308 RTL registers have no partner (312). ``make bench``
  (bench, coverage, mutants), the band splitter, datapath and model-trace tests pass on it, and
  placed timing in ``wide`` read -31.8 ps over 39 endpoints, none in the band splitter (the
  worst were the canceller residual and the LMS engine's sign and tap registers, placement
  noise against -2.0 ps).
- ``keep`` on the always blocks of the carry-save pipeline registers (weighted sums, complex
  multipliers and FIR, mixer outputs, basis product rows) on top of the first change: 204 differ
  and 274 have no partner. Synthesis still removes the constant and unread bits under ``keep``,
  so this was dropped.

Neither change is in the RTL of this run: the first needs a full flow run before it can stand in a
sign-off, and the remaining registers, constant or unread bits of carry-save rows and tap copies
that a tap never reads (the LMS engine's taps 1 to 3 take no rounding carry), need RTL that does
not declare them.
