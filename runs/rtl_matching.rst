RTL register matching
=====================

Sign-off's ``rtl`` check pairs every register of the netlist with one of the RTL and proves that
their next states agree. A register that synthesis folds into other logic, or removes because it
holds a constant or is never read, leaves its RTL twin without a partner, and the registers
downstream of it then differ as well. The RTL was changed so that it declares only the registers
that synthesis keeps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``mixer``, ``band_splitter``
     - The cosine and sine values are registered from the next phase (``mix_phase_next``,
       ``remix_phase_next`` and the next conjugate flag) instead of being looked up after the
       phase register. Synthesis had made the table a ROM whose read port took in the phase
       register. The products see the same values in the same cycles.
   * - ``trimmed_register``
     - A pipeline register that wires the bits fixed at elaboration and registers only the rest.
   * - ``weighted_sum``
     - The fixed bits of the partial rows and of the high sums are derived from the row layout
       along the ``carry_save_tree`` schedule (a fixed sum bit needs three fixed inputs, a fixed
       carry two that agree).
   * - ``complex_multiplier``
     - The Booth correction row fixes sum bits 28 to 31 and carry bits 0 to 3, 5 and 29 to 31 of
       every first-stage pair. A multiplier without a rounding carry (``ROUNDED`` 0) keeps
       neither the taps nor the carries.
   * - ``complex_fir``, ``lms_engine``, ``canceller``
     - ``ROUNDED_TAPS`` gives the taps that take a rounding carry: the newest tap in the LMS
       engine and none in the canceller.
   * - ``third_order_basis``
     - The product rows register only the Booth fields and the last digit's sign of the
       correction row. The rounding row and the rest of the correction row are wired.

Results
-------

Each figure is ``signoff run --only rtl`` on the synthesized netlist (``1_synth.odb`` of
``make synth``), against the RTL that was synthesized.

.. list-table::
   :header-rows: 1

   * - RTL
     - registers not matched
     - without a match
     - differing
     - RTL registers without a partner
     - netlist registers without a partner
   * - before (29cc22e)
     - 577 of 17,819
     - 540
     - 37
     - 308
     - 47
   * - mixer tables (529b324)
     - 201 of 17,866
     - 190
     - 11
     - 308
     - 0
   * - trimmed registers (cad6006)
     - 2 of 16,877
     - 2
     - 0
     - 144
     - 0
   * - multipliers without rounding (8831bc0)
     - 2 of 16,735
     - 2
     - 0
     - 48
     - 0

The check-cases, unit, band splitter, datapath, model-trace and LMS tests pass on the last RTL,
the LMS loop measures 8 cycles, and the sign-off bench, coverage and mutants pass. The undecided
registers (17 to 21 per run) are points whose proof ran out of time, and their list changes from
run to run.

What remained after 8831bc0
---------------------------

The two registers that still differed were ``pair_q[24]`` of the down-mix outputs ``u_plus_i`` and
``g_minus.u_minus_q``. They were read then as two bits of the down-mix sine
products (``pair_qs_q[23]`` and ``[24]``) that synthesis merges with equal registers; the section
below corrects that reading.

The 48 RTL registers without a partner are bits that synthesis proves constant or equal to another
register, beyond what the row layout shows. They are listed in the table below and are left as
they are.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
   * - sum rows of the ``mixer_output`` pairs and of the ``complex_fir`` pairs
     - 0 and 1 (20 bits)
   * - down-mix sine products, also named as rows of the minus outputs
     - 23 and 24 of ``pair_qs_q`` (8 bits)
   * - remix products
     - 28 (4 bits)
   * - canceller tap products, one whenever the product is not cleared
     - 30 and 31 (16 bits)

The last two registers
----------------------

The two registers that still differed, ``pair_q[24]`` of the down-mix outputs ``u_plus_i`` and
``g_minus.u_minus_q``, were read again on the RTL of 3f17405. The earlier reading, that synthesis
merges the sine pair's bits 23 and 24 with equal registers, was wrong: they hold constants.

Cause
~~~~~

A simulation of ``mixer_product`` alone over all 4,096 coefficients, 64 random data words each,
gave the same fixed bits in every product pair, whatever the operands:

.. list-table::
   :header-rows: 1

   * - mixer
     - always one
     - always zero
   * - down-mix, 12-bit data (pair of 2 x 25 bits)
     - sum bits 23 and 24
     - carry bits 0 to 3, 5 and 24
   * - remix, 16-bit data (pair of 2 x 29 bits)
     - sum bit 28
     - carry bits 0 to 3 and 5

They follow the pattern that ``complex_multiplier`` attributes to the Booth correction row. In the
down-mix, synthesis removes all of them from the four pair registers (read in the netlist of
3f17405); in the remix, sum bit 28 was among the RTL registers without a partner. The rtl check reported no difference from the other
fixed bits, but found no partner for the sine pair's bits 23 and 24, so the output rows fed by them
differed.

Trials
~~~~~~

Each trial is ``make synth`` and ``signoff run signoff/aci.toml --only rtl`` on its netlist, on
scratch copies of 3f17405; the last two also ``signoff run --only mutants``.

.. list-table::
   :header-rows: 1

   * - RTL
     - rtl
     - what it showed
   * - the fixed bits loaded as constants into the same registers
     - OPEN: 2 of 16,735 registers differ, the same two
     - a register loaded with a constant still has no partner
   * - the fixed bits wired through ``trimmed_register`` (``PAIR_FIXED``, ``PAIR_VALUE``)
     - FAIL: registers 16,662 of 16,679 proved and 17 on random runs; the random runs gave 60
       differences in cycle 0, the first five on ``u_estimator.envelope_decayed``
     - every register's next state proved; the five differences named are bits of
       ``envelope_decayed``, computed from the two-word array ``envelope`` (the other 55 are not
       named in the report)
   * - as above, and the estimator's ``short_power``, ``floor_power``, ``envelope`` and ``packet``
       as vectors read and written with an indexed part select (``[current*24 +: 24]``) (c89374b)
     - PASS: 7 of 7 items, registers 16,661 of 16,678 proved, 17 on random runs with 0 differences
     - mutants ERROR: with no mutant on, the training test fails on the RTL as Yosys reads it
       (wide_training word 2811, 10 errors); the bench on the RTL itself passes. Found by
       ``.ci/run`` on c89374b; with only the estimator change the same error, with only the mixer
       change mutants pass
   * - as above, with each vector's halves selected by the tag (``current ? x[47:24] : x[23:0]``,
       and an ``if (tag_4)`` around the writes) (a5ab68a)
     - PASS: 7 of 7 items, registers 16,661 of 16,678 proved, 17 on random runs with 0 differences
     - mutants PASS, 2 of 2; 114,252 cells at synthesis (114,178 on 3f17405)

On the last two trials 36 RTL registers have no partner, against 48: the sum rows' bits 0 and 1 of
the ``mixer_output`` and ``complex_fir`` pairs (20 bits) and the canceller's tap product bits 30 and
31 (16 bits), as in the table above; the down-mix and remix rows of that table are gone.

The 17 points on random runs are the same multiplier bits as before (``square_rows_q1[28]`` and
``[56]``, ``product_i[62]`` and ``[63]``, ``square_rows[29]``). The reason for the cycle-0
differences of the second trial was not found: the registers item proved ``envelope_decayed``'s
next state from matched states, so they can only come from start states that the random runs set
apart. That reasoning was not checked against the tool. Why Yosys's reading of the indexed part
select fails the training test was not found either; the explicit form avoids the question.

The mixer outputs of both mixers were compared with those of 3f17405's RTL in a 100,000-cycle
simulation with random data and phases and full-scale inputs every thousandth cycle: equal. On
c89374b, ``make check-cases`` and ``make unit-tests``, the datapath, model-trace and LMS-loop tests
(8 cycles) and the Verilator lint of the units passed; on a5ab68a the datapath, model-trace and
LMS-loop tests (8 cycles) and the lint passed again, and ``.ci/run`` on a clean clone passed
(16.8 minutes).

The change stands as commit a5ab68a on the branch ``rtl-matching``, not on the main line. It changes
the netlist (a different mapping throughout, as any RTL change does here), and two full runs of that
RTL passed rtl, 7 of 7, through the flow, but neither signed off (runs/signoff.rst):

- a5ab68a itself missed setup in ``wide`` at SS by 11.7 ps after the ECO, with data slew at
  332.8 ps against 320 and clock slew at 69.7 ps at TT against 60, and the own clock-tree check
  failed on insertion (355.2 ps against 350). The setup miss came from the
  placement of the LMS basis's I product rows (runs/placement.rst).
- 70e8fbc (branch ``gpl-timing``), the same RTL with the global placement timed without the shift
  budgets, closed setup (+0.06 ps) and every sign-off item but the clock slew (66.4 ps at TT on 9
  register clock pins behind a configuration staging gate), and the own clock-tree check failed on
  insertion (360.5 ps at SS in ``narrow`` against 350).

- 0c16531 (branch ``tree-buffers``), 70e8fbc with the clock tree's buffer list, gate drive and
  gated leaves changed (runs/clock_tree.rst), closed the clock slew and insertion; its ECO stopped
  at -2.06 ps of setup on a launch register held by the ECO's hold guard. With the guard at 10 ps
  (53de7c9) the ECO, run again on the same routed database, closed setup, and sign-off on that
  database passed rtl with every other item (runs/signoff.rst, runs/eco.rst).

The fix reached the main line with that run, and the rtl pending row was removed. Its code:

.. code-block:: verilog

   // rtl/mixer.v
   localparam [WIDTH-1:0] SUM_FIXED = (IN_WIDTH == 12) ? {2'b11, {(WIDTH-2){1'b0}}} :
                                      (IN_WIDTH == 16) ? {1'b1, {(WIDTH-1){1'b0}}} : {WIDTH{1'b0}};
   localparam [WIDTH-1:0] CARRY_FIXED = (IN_WIDTH == 12) ? {1'b1, {(WIDTH-7){1'b0}}, 6'b101111} :
                                        (IN_WIDTH == 16) ? {{(WIDTH-6){1'b0}}, 6'b101111} : {WIDTH{1'b0}};
   localparam [2*WIDTH-1:0] PAIR_FIXED = {CARRY_FIXED, SUM_FIXED};
   localparam [2*WIDTH-1:0] PAIR_VALUE = {{WIDTH{1'b0}}, SUM_FIXED};
   // each of pair_ic_q, pair_qs_q, pair_qc_q, pair_is_q becomes a wire, held by
   trimmed_register #(.WIDTH(2*WIDTH), .FIXED(PAIR_FIXED), .VALUE(PAIR_VALUE)) u_pair_qs_q (
       .clk(clk), .enable(1'b1), .data(pair_qs), .held(pair_qs_q)
   );

   // rtl/estimator.v: reg [47:0] short_power, floor_power; reg [23:0] envelope; reg [1:0] packet;
   assign short_old = current ? short_power[47:24] : short_power[23:0];
   // in the update, under valid_4
   if (tag_4) begin
       short_power[47:24] <= short_power[47:24] + short_step[23:0];
       // floor_power[47:24] likewise unless hold_floor; envelope[23:12]; packet[1]
   end else begin
       short_power[23:0] <= short_power[23:0] + short_step[23:0];
       // floor_power[23:0], envelope[11:0], packet[0]
   end

A ``make signoff`` on c89374b (the third trial) was started before its mutants error was known and
stopped in detailed routing once it was (runs/signoff.rst).
