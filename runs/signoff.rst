Sign-off of the fifth placement
===============================

``make signoff`` ran on the fifth placement (runs/fifth_placement.rst): RTL of commit 6f41f01
(update window copies, basis power copies, carry-select power), the clock tree stage of dfd7f93
(SRAM leaves, shift delay chain) and the final stage's net rename of 524a231. Synthesis,
floorplan and placement ran with build/ empty; every stage ran on 8 threads. Then
``signoff run signoff/aci.toml --record`` (build/signoff/aci) and the own checks on the same
6_final.odb. The first sign-off run on this database stopped in equiv, power, ir and gatesim:
its Yosys could not read the netlist, in which the delay-chain buffer ``scan_delay14145`` and a
net shared one name (insert_buffer numbers both from one counter). The final stage now renames
such nets (9 of them), and only that stage was run again.

Flow
----

Synthesis counted 113,671 cells. Global placement took 4.5 minutes, the clock tree with repair
10.1, global routing with repair 11.4, detailed routing 55.7 on 8 threads (peak 37.6 GB, 0
violations after the fourth pass: 25,051, 2,323, 1,183, 25, 0) and the final stage 5.3. Setup in
``wide`` read -52.2 ps after the tree, -23.1 ps after repair (TNS -46.4 ps, 8,400 hold buffers),
-44.1 ps at global route and -35.1 ps after its repair (148 endpoints, 439 more hold buffers).
Global routing had no overflow (M2 57.4%, M3 44.5%, M4 32.5% of the adjusted capacity). Wire
length is 613,913 um (M2 128,138, M3 207,933, M4 157,903, M5 56,100, M6 62,825, M7 1,014).

Verdicts
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  bench        17 of 17 items passed, 141 s
   PASS  crossings    13 of 13 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  parasitics   3 of 3 items passed, 646 s
   FAIL  electrical   19 of 20 items passed, 647 s
   FAIL  slack        57 of 64 items passed, 652 s
   PASS  corners      14 of 14 items passed, 653 s
   PASS  macros       11 of 11 items passed, 750 s
   PASS  power        6 of 6 items passed, 795 s
   PASS  gatesim      22 of 22 items passed, 1225 s
   PASS  ir           2 of 2 items passed, 1276 s
   PASS  constrained  26 of 26 items passed, 1299 s
   FAIL  clocks       21 of 22 items passed, 1300 s
   PASS  exceptions   3 of 3 items passed, 1300 s
   PASS  sdc          32 of 32 items passed, 1300 s
   OPEN  rtl          5 of 6 items passed, 1515 s
   PASS  drc          3 of 3 items passed, 1576 s
   PASS  mutants      2 of 2 items passed, 1666 s
   PASS  routing      5 of 5 items passed, 1702 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL aci (not signed off): 24 passed; failed: slack, clocks, electrical; open: rtl

electrical, clocks and one item of slack failed only on pending rows under which nothing failed
any more: data slew (``aci:electrical:slew/*``), clock slew (``aci:clocks:slew/*``) and output
hold in ``shift`` (``aci:slack:output_hold/shift/*``). Those rows are removed, so clocks and
electrical pass, and slack fails only on the setup and hold items that signoff/pending lists. The
run was not repeated with the updated list.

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
     - -0.0051 (8 endpoints, -0.025 in all)
     - +0.1572
     - +0.2288
     - +0.0085
     - +0.0045
     - -0.0059 (15)
   * - narrow
     - +0.1078
     - +0.2510
     - +0.3244
     - +0.0085
     - +0.0045
     - -0.0059 (15)
   * - shift
     - +0.6105
     - +0.6665
     - +0.6981
     - -0.0345 (486)
     - -0.0241 (492)
     - -0.0167 (466)

The worst setup path in ``wide`` runs inside the LMS engine's tap registers (``active_taps`` to
``active_digits``). The hold misses in ``wide`` and ``narrow`` at FF run from ``cubic_delay`` into
scan inputs of ``writeback_taps``. In ``shift``, 473 of the 486 slow-corner misses are config FIFO
words written from ``cfg_data``, which the tester drives against ``scan_clk``: the flow's SDC times
``cfg_data`` against ``bb_clk`` only, so the flow never saw that hold. The other 13 are first
stages of the pointer and flush synchronizers between the two trees, which the flow's crossing
exceptions hide from it. Output hold in ``shift`` now passes (+59.8 ps at FF, against -56.4 ps on
the previous run), as does the scan input hold in ``wide`` (+8.5 ps, against -29.5 ps).

Clocks, electrical, power and supply
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``core`` insertion, wide, slow / typical / fast (checks/clock_tree, SPEF)
     - 416.9 / 331.3 / 286.1 ps, at the SRAM of capture bank 0
   * - register skew, wide, slow / typical / fast
     - 80.5 / 68.5 / 63.4 ps
   * - SRAM clock against neighbouring registers, slow
     - -13.8 to +63.9 ps (banks 0 and 1: +63.9 and +49.9, 51 um from their leaf drivers)
   * - ``bb_clk`` insertion and skew, slow
     - 156.6 ps, 13.5 ps
   * - ``scan_clk`` in shift, slow: insertion, skew
     - 537.9 ps, 80.5 ps (232.3 ps before the delay chain)
   * - clock slew (TT), signoff
     - 54.2 ps worst, 0 of 16,359 pins over 60 ps
   * - data slew, signoff
     - 0 pins over 320 ps; worst 305.9 ps (FF)
   * - port skew, signoff
     - 30.0 ps core (limit 41.7), 7.4 ps bb_clk, 32.9 ps scan_clk
   * - power, workload, wide, TT
     - 113.0 mW (SRAMs 72.8, sequential 17.3, combinational 15.7, clock 7.2, leakage 1.6)
   * - static IR drop
     - 2.03% VDD (14.2 mV), 1.98% VSS
   * - SLVT share, utilization (checks/layout)
     - 11.3% of 119,497 cells, 58.6% (54.0% at synthesis)
   * - DRC, LVS
     - drc (258 rules, 0 violations) and lvs pass

Moving the SRAMs off the register leaves fixed clock slew (107.6 ps before), but banks 0 and 1
now sit 51 um from the driver of the nearest free leaf, and their BUFx12 beside that driver reaches
them over that wire: they are clocked 64 and 50 ps after their neighbours and set the insertion.
Insertion rose from 369.6 ps to 416.9 ps and register skew from 56.5 ps to 80.5 ps. A buffer next
to the SRAM, fed over the branch net, is the next step; it was not tried.

The own checks on the final database: scan shift passes through 8 chains of 16,265 flops (2,216
or 2,217 a core chain, 751 on ``bb_clk``); four-state reset passes in 4 runs; the clock switch on
the netlist with SDF completes within 6.26 ``adc_n`` cycles (limit 8) with no clipped pulse; the
keep-out holds (0 cells, 0 SRAMs, 0 wires below M5). checks/clock_tree fails on insertion (416.9 ps
in ``wide`` at the slow corner, 537.9 ps in ``shift``) and on register skew (80.5 ps against 80).
The LMS loop measures 8 cycles (limit 9) and the RTL clock switch test passes.

RTL comparison
--------------

``rtl`` reads 577 of 17,815 registers unmatched, as before: 540 without a match, 37 differing and
18 undecided, with 316 RTL registers and 47 netlist registers without a partner. The list is in
build/signoff/aci/rtl/points.txt of the run; runs/fifth_placement.rst gives the trial that takes it
to 201.

Fourth placement, for comparison
--------------------------------

The same flow without ``-nofsm`` on RTL 32314de (commit 02e5d20, build/aci3) failed rtl, slack,
clocks, electrical and crossings (the crossing entries were written after it): wide setup
-27.3 ps over 78 endpoints, hold -19.5 to -22.2 ps on ``scan_in[0]`` and -128 to -185 ps in
``shift``, 49 to 55 data pins up to 389 ps of slew, 38 clock pins up to 98.1 ps, insertion 378.8 ps.

Clean-checkout run of c770960, for comparison
---------------------------------------------

The previous ``make signoff``, from a clean clone of commit c770960 (RTL 32314de), ended SIGNOFF
OPEN with 23 checks passing: wide setup -5.6 ps over 14 endpoints, hold -29.5 to -32.7 ps on
``scan_in[0]`` in ``wide`` and ``narrow`` and -127 to -176 ps in ``shift``, output hold in ``shift``
down to -56.4 ps, 8 data pins at 320.8 ps and 50 clock pins over 60 ps (worst 107.6 ps),
insertion 369.6 ps and register skew 56.5 ps. Its detailed routing took 112 minutes.
