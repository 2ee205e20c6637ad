Release run
===========

``make signoff`` ran from a clean checkout of commit 768b8de with an empty build folder, every flow
stage on 8 threads, from 19:46 to 22:55 (3 hours 9 minutes). It runs the flow to the routed database,
the ECO stage, ``make views``, ``signoff run signoff/aci.toml -D variant=eco --record``, the LMS loop
measurement, the clock switch in RTL and checks/run_all.sh. The run's commit differs from the
previous whole run (40a1501 with the ECO of 92613ab) in three places:

- rtl/async_fifo.v: the flush is the last gate in front of each FIFO pointer register, so that the
  final netlist no longer carries an X-pessimistic form of the clear;
- constraints/flow.sdc: ``set_max_fanout 32`` for repair_design;
- flow/shift_balance.tcl: the shift delay chain stops on the mean of the late and early gaps, as
  near zero as one stage allows (runs/clock_tree.rst).

Checks before the run
---------------------

Two sessions decided the run's changes. The shift tree arrivals of 40a1501's routed database, read
with its SPEF, decided the chain's stopping rule (runs/clock_tree.rst). For the FIFO clear, the RTL of
c6a2998 was synthesized alone (``make synth`` into a separate build folder) and checks/xprop ran on
that netlist and on the synthesized netlist of 40a1501:

.. code-block:: text

   XPROP PASS 2 of 2 runs clean (netlist, wide and narrow starts), 3599 output samples ...; 1_2_yosys
   XPROP FAIL 0 of 2 runs clean (netlist, wide and narrow starts), 0 output samples ...; old_1_2_yosys

Flow
----

Synthesis counted 114,178 cells (105,293 logic cells, 16,383 registers) in 5.7 minutes. Placement
took 7.0 minutes; its timing-driven repair fixed 450 fanout violations. The clock tree with its repair
took 10.9 minutes (eight delay stages on the baseband selector; setup in ``wide`` -460.6 ps before
repair, -24.8 ps after; hold +5.2 ps with 5,562 hold buffers), global routing with repair 13.4 minutes
(setup -36.3 ps, TNS -1.9 ns on 391 endpoints; 388 more hold buffers; no overflow), detailed routing
67.4 minutes (peak 37.2 GB; violations 25,810, 2,211, 1,240, 56, 9, 9 and 0 over seven passes). The
ECO stage took 16 minutes: four rounds changed the flavor of 65 cells (46 slower for hold, 19 faster
for setup), and a fifth found nothing left to swap. The views took 23 minutes, sign-off 27 and the
own checks 16. The routed block has 118,856 placed cells, 619,241 um of wire and 1,126,027 vias.

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      0 of 12 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  bench        17 of 17 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  crossings    13 of 13 items passed, 352 s
   PASS  parasitics   3 of 3 items passed, 628 s
   FAIL  electrical   19 of 20 items passed, 628 s
           fail pending/slew/*: nothing fails under the pending row aci:electrical:slew/*: remove the row
   OPEN  slack        60 of 63 items passed, 635 s
   PASS  corners      14 of 14 items passed, 637 s
   PASS  power        6 of 6 items passed, 729 s
   PASS  macros       11 of 11 items passed, 741 s
   PASS  gatesim      22 of 22 items passed, 877 s
   PASS  ir           2 of 2 items passed, 1008 s
   OPEN  rtl          5 of 6 items passed, 1131 s
   PASS  exceptions   3 of 3 items passed, 1188 s
   PASS  constrained  26 of 26 items passed, 1189 s
   PASS  clocks       21 of 21 items passed, 1189 s
   PASS  sdc          32 of 32 items passed, 1189 s
   PASS  drc          3 of 3 items passed, 1327 s
   PASS  mutants      2 of 2 items passed, 1427 s
   PASS  routing      5 of 5 items passed, 1494 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL aci (not signed off): 25 passed; failed: electrical, rebuilt; open: rtl, slack

Two of the failures are bookkeeping that the run itself resolves. Electrical fails only on the
pending row for data slew, which has nothing left under it: every slew and capacitance item passes.
Rebuilt fails because the committed views were those of the previous database. After the run the
views were copied (``make views-update``), the slew row was removed and the shift hold row rewritten,
and ``signoff run signoff/aci.toml -D variant=eco --only rebuilt,electrical,slack --out
build/signoff/post`` on the same database gave rebuilt 12 of 12 and electrical 20 of 20 (result below,
under Follow-up). Slack and rtl stay open under their rows.

Slack
-----

Worst slack in ps with the extracted parasitics of the final layout; TNS is the sum of the negative
endpoint slacks in sign-off's timing tables. Paths that touch an SRAM rest on the typical-only
fakeram model with 10% derates, so their slow and fast figures are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
     - hold TNS SS / TT / FF
     - output hold SS / TT / FF
   * - ``wide``
     - +1.8 / +190.3 / +256.1
     - +21.6 / +13.4 / +1.7
     - 0 / 0 / 0
     - +119.5 / +81.2 / +58.7
   * - ``narrow``
     - +94.5 / +247.6 / +314.0
     - +21.6 / +13.4 / +1.7
     - 0 / 0 / 0
     - +119.5 / +81.2 / +58.7
   * - ``shift``
     - +611.0 / +666.6 / +698.2
     - -11.9 / -12.9 / -11.8
     - -12.7 / -262.1 / -210.9 (2, 133 and 112 endpoints)
     - +129.6 / +90.5 / +66.0

Setup TNS is 0 in every mode and corner. Setup in ``wide`` at SS ends on the tap registers (from
``active_taps[65]`` to ``lower_taps[69]``); before the ECO it was -10.3 ps. The ``shift`` hold
misses end on the config FIFO words fed by ``cfg_data`` (125 of the 133 at TT), on the
core-to-baseband synchronizer first stages and on the two flush synchronizers:

.. code-block:: text

   fail hold/shift/SS: -0.011947 ns (at least 0), u_config_parser.u_guard.core_flushing$_SDFF_PN1_/QN
        to u_config_parser.u_guard.u_flush_sync.stage_0$_DFF_P_/D; 2 of 33502 endpoints miss

After extraction the baseband tree runs about 32 ps behind the core mean in ``shift`` (runs/clock_tree.rst),
so the paths into it from the core tree and from the ports lost that much hold; the ECO found no cell
left to swap on them. The earlier misses ran the other way, from the baseband tree into the core tree,
by -64.8 ps.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - data slew
     - 0 pins over 320 ps; worst 261.4 ps at SS, 250.8 ps at TT, 246.7 ps at FF
   * - capacitance
     - 0 pins over; worst 18.3 fF at FF against 23.0
   * - clock slew, TT
     - 52.7 ps, 0 of 16,359 clock pins over 60 ps
   * - port skew against the mean arrival, SS
     - ``core`` 18.2 ps (limit 41.7 in ``wide``), ``bb_clk`` 9.2 ps (62.5), ``scan_clk`` 39.1 ps (250)
   * - power, workload in ``wide`` at TT
     - 113.1 mW, of which SRAMs 72.8 mW (estimate), sequential 17.3, combinational 15.8, clock 7.2,
       leakage 1.5
   * - static IR drop
     - 2.00% on VDD (14.0 mV), 1.98% on VSS (13.9 mV), both at SRAMs (estimate)
   * - rtl
     - 2 of 16,731 registers differ, the same two down-mix bits as before
   * - DRC, LVS, routing
     - 0 violations; the metal and vias were traced to the cells' pins, and the SRAMs stand as their
       LEF pins
   * - size
     - 114,178 cells at synthesis, 118,856 placed; die 259.20 x 173.34 um (44,930 um2); utilization
       58.4% routed, 54.1% at synthesis

Own checks
----------

checks/run_all.sh on the ECO's final database passed all six checks. The LMS loop measurement
(8 cycles, limit 9) and the clock switch in RTL pass.

.. code-block:: text

   SCAN PASS 8 chains, 16265 flops, core chains 2216 or 2217, chain 7 on bb_clk 751
   XPROP PASS 4 of 4 runs clean (rtl netlist, wide and narrow starts), 7198 output samples
   SWITCH SDF PASS 187 of 187 cases (slow), 198 of 198 (fast); worst completion 6.22 and 6.33
     adc_n cycles
   CLOCK TREE PASS slow insertion 343.1 ps (narrow core, limit 350; typical 271.6, fast 233.6),
     shift insertion 458.1 ps (reported), worst register skew 70.1 ps (slow wide core, limit 80),
     largest sram offset 49.0 ps
   LAYOUT PASS slvt 9.9% (11,786 of 118,856 cells, limit 32%), utilization 58.4%, 54.1% at
     synthesis, keep-out 0 cells, 0 srams, 0 wires below M5

The four-state reset now passes on the netlist: the flush clear of each FIFO pointer is one gate on
the flush and the held or advanced value. The register skew of 70.1 ps is the core tree's, in every
mode: in ``shift`` the baseband registers now fall inside the core tree's spread (153.8 ps before).
It is 20 ps more than on the previous layout (49.9 ps); the latest register leaf shares a
level-5 net with SRAM bank 0's feed (runs/clock_tree.rst).

Views
-----

``make views`` built every view from the same database and read each back: the GDS (230 cells, the
SRAM cells empty as the kit has no layout for them, 259.20 x 173.34 um), the LEF (189 signal pins,
the keep-out obstructed on M1 to M9), the netlist with the SPEF at each corner (setup 1.8 ps and hold
17.2 ps with the wide SDC at SS), each Liberty model linked in OpenSTA, and the scan table (8 chains,
3 inverted). The boundary reports that the Liberty read-back prints (wide at SS setup +19.0 ps and
hold -6.9 ps; shift at SS hold -229.3 ps) time the models against their SDC reduced to port
constraints. They only show that the model reads; they were not compared with sign-off's port
paths, and that difference is not explained.

Follow-up
---------

On the same database, after ``make views-update`` and the pending rows rewritten:

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        60 of 63 items passed
