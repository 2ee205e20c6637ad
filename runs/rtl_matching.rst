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

What remains
------------

The two registers that still differ are ``pair_q[24]`` of the down-mix outputs ``u_plus_i`` and
``g_minus.u_minus_q``. Synthesis proves two bits of the down-mix sine products
(``pair_qs_q[23]`` and ``[24]``) equal to other registers and merges them, so the output rows fed
by them no longer have the RTL's form. This follows from the values in the sine table and is left
as it is.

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
