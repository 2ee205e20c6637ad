Full sign-off run: make signoff from a clean checkout
=====================================================

``make signoff`` ran in a clean clone of commit c770960 with ``build/`` empty: synthesis (with
``-nofsm``), floorplan, placement, scan, clock tree, global and detailed routing, fill and the final
stage, then ``signoff run signoff/aci.toml --record`` (build/signoff/aci) and the own checks on the
same 6_final.odb. The stages through routing were built while the clone stood at fd3d85a and
8229239, whose flow inputs for those stages are the same as c770960's (only flow/eco.tcl and the
Makefile's eco and signoff targets changed). ``make views`` then wrote the hand-off views. The clone
was outside the project's folder, so the lock check had no lock to compare (N/A); it passes in the
project's own checkout. An earlier run of the same flow on the fourth placement (RTL 32314de,
commit 02e5d20) is summarised at the end.

Flow
----

Synthesis took 12 minutes, placement 20, the clock tree with repair 16, global routing with repair
26 and detailed routing 112 on 8 threads (peak 37 GB), ending with 0 violations. After the clock
tree the flow read -16.2 ps of setup; after repair at global route -30.0 ps over 372 endpoints.
Wire length is 607,748 um (M2 125,534, M3 204,290, M4 156,349, M5 57,969, M6 62,943, M7 663).

Verdicts
--------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 94 s
   PASS  placement    4 of 4 items passed, 113 s
   PASS  structure    6 of 6 items passed, 122 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  bench        17 of 17 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 411 s
   PASS  crossings    13 of 13 items passed, 447 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  grid         7 of 7 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 811 s
   PASS  macros       11 of 11 items passed, 981 s
   PASS  parasitics   3 of 3 items passed, 1027 s
   OPEN  electrical   16 of 19 items passed, 1027 s
   OPEN  slack        50 of 63 items passed, 1039 s
   PASS  corners      14 of 14 items passed, 1041 s
   PASS  power        6 of 6 items passed, 1150 s
   PASS  gatesim      22 of 22 items passed, 1853 s
   PASS  ir           2 of 2 items passed, 1865 s
   PASS  constrained  26 of 26 items passed, 2154 s
   PASS  exceptions   3 of 3 items passed, 2155 s
   OPEN  clocks       18 of 21 items passed, 2155 s
   PASS  sdc          32 of 32 items passed, 2156 s
   PASS  routing      5 of 5 items passed, 2539 s
   PASS  drc          3 of 3 items passed, 2672 s
   PASS  mutants      2 of 2 items passed, 2735 s
   OPEN  rtl          5 of 6 items passed, 2743 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aci (not signed off): 23 passed; open: rtl, slack, clocks, electrical; not applicable: 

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
     - -0.0056 (14 endpoints, -0.032 in all)
     - +0.2046
     - +0.2655
     - -0.0295 (1)
     - -0.0316 (1)
     - -0.0327 (3)
   * - narrow
     - +0.0768
     - +0.2223
     - +0.3048
     - -0.0295 (1)
     - -0.0316 (1)
     - -0.0327 (3)
   * - shift
     - +0.6143
     - +0.6688
     - +0.6998
     - -0.1761 (57)
     - -0.1419 (188)
     - -0.1272 (315)

The worst setup path in ``wide`` runs from the ADC sample register into the down-mixer. The hold
miss in ``wide`` and ``narrow`` is one path from ``scan_in[0]`` to a scan input. In ``shift`` both
trees hang on ``scan_clk``; the FIFO pointer synchronizers between them miss hold by up to 176 ps,
and 59 to 66 of 81 outputs miss output hold by up to 56 ps. runs/eco.rst gives the causes and the
stage that repairs them.

Clocks, electrical, power and supply
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``core`` insertion, wide, slow / typical / fast (checks/clock_tree, SPEF)
     - 369.6 / 291.8 / 250.4 ps
   * - register skew, wide, slow / typical / fast
     - 56.5 / 51.2 / 49.9 ps
   * - ``bb_clk`` insertion and skew, slow
     - 165.4 ps, 24.4 ps
   * - ``scan_clk`` in shift, slow: insertion, skew over both trees
     - 492.7 ps, 232.3 ps
   * - clock slew over 60 ps (TT)
     - 50 of 15,885 pins, worst 107.6 ps, on leaves that carry an SRAM
   * - data slew over 320 ps
     - 8 pins at 320.8 ps (FF)
   * - power, workload, wide, TT
     - 112.8 mW (SRAMs 72.8, sequential 17.1, combinational 15.8, clock 7.0, leakage 1.5)
   * - static IR drop
     - 1.96% (13.7 mV)
   * - SLVT share, utilization (checks/layout)
     - 10.1% of 118,716 cells, 58.8% (54.0% at synthesis)
   * - DRC, LVS
     - drc and lvs pass; the deck ran on 94 of 468 windows

The own checks on the final database: scan shift passes through 8 chains of 15,791 flops (2,148 or
2,149 a core chain, 751 on ``bb_clk``); four-state reset passes in 4 runs; the clock switch on the
netlist with SDF completes within 6.26 ``adc_n`` cycles (limit 8) with no clipped pulse; the
keep-out holds (0 cells, 0 SRAMs, 0 wires below M5). checks/clock_tree fails on insertion at the
slow corner (369.6 ps against 350) and on ``shift``. The LMS loop measures 8 cycles (limit 9) and
the RTL clock switch test passes.

RTL comparison
--------------

With ``-nofsm`` the state registers keep the RTL's encoding, and ``rtl`` passes 5 of 6 items
against 4 of 6 on the fourth placement: the coefficient SRAM inputs now match, and 577 of 17,323
registers are left (4,084 before). Of those, 350 sit in the mixers, whose sine and cosine tables
absorb the phase registers, and the rest are constant or merged sign and carry registers in the
adder trees and the Booth multipliers (312 RTL registers have no partner). The list is in
build/signoff/aci/rtl/points.txt of the run.

Fourth placement, for comparison
--------------------------------

The same flow without ``-nofsm`` on RTL 32314de (commit 02e5d20, build/aci3) failed rtl, slack,
clocks, electrical and crossings (the crossing entries were written after it): wide setup
-27.3 ps over 78 endpoints, hold -19.5 to -22.2 ps on ``scan_in[0]`` and -128 to -185 ps in
``shift``, 49 to 55 data pins up to 389 ps of slew, 38 clock pins up to 98.1 ps, insertion 378.8 ps.
