Full sign-off run: routed fourth placement
==========================================

The fourth placement (RTL of 32314de, flow of 8f7af1f, build/aci3) was routed with the committed
flow and signed off whole with ``signoff run signoff/aci.toml --record -j 8 -D work=build/aci3``
(build/signoff/aci). The own checks ran on the same 6_final.odb (``checks/run_all.sh``), with the
LMS loop measurement and the RTL clock switch test, and ``make views`` wrote the hand-off views.

Routing
-------

Detailed routing took 88 minutes on 8 threads (peak 36 GB) and ended with 0 violations. Its first
pass left 24,662, mostly end-of-line keep-out and rechecks on M2 and M3, against 29,502 with the
stock layer adjustments on the second placement. Wire length is 612,391 um (M2 126,645, M3 206,029,
M4 158,903, M5 56,208, M6 63,943, M7 663), with 1,122,066 vias.

Verdicts
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 89 s
   PASS  placement    4 of 4 items passed, 98 s
   PASS  structure    6 of 6 items passed, 110 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  bench        17 of 17 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 516 s
   PASS  lvs          7 of 7 items passed, 643 s
   FAIL  crossings    2 of 4 items passed, 768 s
   PASS  grid         7 of 7 items passed, 988 s
   PASS  power        6 of 6 items passed, 1064 s
   PASS  macros       11 of 11 items passed, 1294 s
   PASS  gatesim      22 of 22 items passed, 1297 s
   PASS  parasitics   3 of 3 items passed, 1410 s
   FAIL  electrical   10 of 19 items passed, 1411 s
   PASS  corners      14 of 14 items passed, 1418 s
   FAIL  slack        50 of 63 items passed, 1418 s
   PASS  ir           2 of 2 items passed, 1553 s
   PASS  constrained  26 of 26 items passed, 2486 s
   FAIL  clocks       18 of 21 items passed, 2486 s
   PASS  exceptions   3 of 3 items passed, 2486 s
   PASS  sdc          32 of 32 items passed, 2486 s
   PASS  routing      5 of 5 items passed, 2638 s
   PASS  drc          3 of 3 items passed, 2688 s
   PASS  mutants      2 of 2 items passed, 2833 s
   FAIL  rtl          4 of 6 items passed, 2970 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL aci (not signed off): 23 passed; failed: rtl, crossings, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack
-----

Worst slack in ns, with the extracted parasitics of the final layout. Paths that touch an SRAM rest
on the typical-only fakeram model with 10% derates, so their slow and fast figures are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - wide
     - -0.0273 (78 endpoints, -0.440 in all)
     - +0.1706
     - +0.2602
     - -0.0195 (1)
     - -0.0211 (1)
     - -0.0222 (2)
   * - narrow
     - +0.0948
     - +0.2270
     - +0.2995
     - -0.0195 (1)
     - -0.0211 (1)
     - -0.0222 (2)
   * - shift
     - +0.6126
     - +0.6677
     - +0.6990
     - -0.1847 (145)
     - -0.1457 (265)
     - -0.1283 (454)

The setup misses in ``wide`` end at the LMS digit registers (worst from
``u_coefficient_store.load_word`` to ``active_digits[308]``) and in the third-order basis products.
The hold miss in ``wide`` and ``narrow`` is one path from ``scan_in[0]`` to a scan input. In
``shift`` both trees hang on ``scan_clk``, and paths between them, such as the output FIFO's
pointer synchronizers, miss hold by up to 185 ps; 65 of 81 outputs also miss output hold there.

Clocks, electrical, power and supply
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``core`` insertion, wide, slow / typical / fast (checks/clock_tree, SPEF)
     - 378.8 / 296.4 / 253.0 ps
   * - register skew, wide, slow / typical / fast
     - 58.4 / 50.4 / 48.0 ps
   * - ``bb_clk`` insertion and skew, slow
     - 163.8 ps, 18.5 ps
   * - clock slew over 60 ps (TT)
     - 38 of 15,892 pins, worst 98.1 ps
   * - data slew over 320 ps
     - 49 to 55 pins, worst 388.6 ps (SS)
   * - port skew, ``core`` and ``bb_clk`` (SS)
     - 25.4 ps and 9.0 ps, within their limits
   * - power, workload, wide, TT
     - 113.0 mW (SRAMs 72.8, sequential 17.2, combinational 16.0, clock 7.1, leakage 1.5)
   * - static IR drop
     - VDD 1.96% (13.7 mV), VSS 1.92% (13.4 mV), at the capture SRAMs
   * - SLVT share, utilization (checks/layout)
     - 8.8% of 120,057 cells, 59.0%
   * - DRC, LVS
     - 0 violations of 258 rules; no short, no open, 0 of 191 ports unlabelled

The own checks on the final database: scan shift passes through 8 chains of 15,798 flops (2,149 or
2,150 a core chain, 751 on ``bb_clk``); four-state reset passes; the clock switch on the netlist
with SDF completes within 6.26 ``adc_n`` cycles with no clipped pulse at the mux or its 659 leaves;
the keep-out holds (no cell, SRAM or wire below M5). checks/clock_tree fails on insertion at the
slow corner and on ``shift``. The LMS loop measures 8 cycles and the RTL clock switch test passes.

Crossings and RTL comparison
----------------------------

The configuration listed no crossing, so all 9,702 crossings were unlisted. Entries for the FIFO
pointers and words, the resets and flush flags, the mode pin and the clock mux's own synchronizers
were written after this run, and ``--only crossings`` on the same database then passed 13 of 13
items (build/signoff/cross). The entry for the mode pin into the branch synchronizers during the
core reset is static, taken on its reason and not verified by the check.
``rtl`` did not match 4,084 of 17,304 registers and 15 coefficient SRAM inputs between the final
netlist and the RTL, while ``equiv`` (final netlist against synthesis) and the gate-level bench on
both netlists pass; the unmatched points were not read.
