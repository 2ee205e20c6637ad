Sign-off runs
=============

Clean run of 70e8fbc (branch gpl-timing)
----------------------------------------

``make signoff`` ran from a clean checkout of 70e8fbc with an empty build folder, every flow stage
on 8 threads, from 19:12 to 22:00 (2 hours 48 minutes). 70e8fbc is 1f1c677 with
a5ab68a merged (the rtl fix, runs/rtl_matching.rst), the global placement timed without the shift
budgets (flow/gpl_timing.tcl, runs/placement.rst) and twelve ECO rounds. It stands on the branch
``gpl-timing``, with its views committed after it (03b1037); the main line does not hold it.

Setup in ``wide`` at SS: -60.6 ps after the tree's repair, -42.8 ps and TNS -4,167.2 ps at global
route (558 hold buffers, no overflow), -21.9 ps routed (0 router violations), and in the ECO -11.9,
-9.9, -9.3 and +0.06 ps over four rounds of swaps. Sign-off with the committed views of 3f17405
(so ``rebuilt`` fails on them):

.. code-block:: text

   FAIL  rebuilt      0 of 12 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 574 s
   PASS  slack        63 of 63 items passed, 577 s
   PASS  rtl          7 of 7 items passed, 708 s
   FAIL  clocks       18 of 21 items passed, 1156 s
           fail slew/wide/TT: 66.411 ps (at most 60),
             u_config_parser.u_decoder.g_staging[3].word[31]$_DFF_P_/CLK; 9 of 16358 pins over
   SIGNOFF FAIL aci (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: frozen,
     antenna, levels, faults, record

Every other item passed (lock, placement, size, structure, grid, design, equiv, bench, coverage,
lvs, macros, parasitics, corners, power, crossings, gatesim, ir, constrained, exceptions, sdc, drc,
routing, mutants, goals); the clock slew item fails alike in ``narrow`` and ``shift``. Figures:
setup +0.064 ps and hold +0.15 ps (at FF, an estimate), power 113.41 mW, cell area 17,273 um2,
1.1425e+05 cells at synthesis (sign-off's rounded figure). The LMS loop measured 8 cycles, the clock switch and the scan, xprop and
switch-SDF checks passed, but checks/clock_tree failed: insertion 360.5 ps at SS in ``narrow``
against 350 (TT 284.0, FF 243.4), skew 62.0 ps; checks/run_all.sh passed 5 of 6.

The nine pins hang on ``clknet_3_5__leaf_u_config_parser.u_decoder.g_staging[3].u_gate.gated_clk``,
a BUFx12 leaf of 10 registers over 27.6 by 11.1 um whose routing runs 15.3 um outside its pins on
M1 to M4, fed from the staging gate's ICGx3 at 58.2 ps of slew (make clock-nets at TT with
sign-off's SPEF). The latest register at SS stands under ``clknet_5_10_0_core_regs``, a level-5 net
of 105 um (make clock-breakdown on the tree before repair: 382.2 ps by the placement estimate,
against 376.2 on 3f17405). Neither could be changed on the routed database by a swap, so the run
ends here; the views were committed on the branch only.

Read-back of the rtl pending row
--------------------------------

The rtl row of signoff/pending was reworded after the runs above. ``signoff run signoff/aci.toml
--only rtl -D variant=eco`` on 3f17405's final database (the same as da1ce96's) with the reworded
row read ``OPEN  rtl 5 of 6 items passed`` (the same two registers) and ``SIGNOFF PARTIAL ... open:
rtl``, so the row still covers the miss.

Clean run of 3f17405
--------------------

``make signoff`` ran from a clean checkout of commit 3f17405 with an empty build folder, every flow
stage on 8 threads, from 12:06 to 15:04 (2 hours 58 minutes). 3f17405 is da1ce96 (below) with that
run's views committed, the three emptied pending rows removed, the ECO's guard for output-port
endpoints, and records.

The flow repeated da1ce96's run: the floorplan, placed, tree and scan-chain databases have the same
checksums, the global-route log differs only in its times, and the ECO went the same way (setup in
``wide`` at SS -18.9, -9.5, -6.3 and +0.01 ps in four rounds). The synthesized netlist differs from
da1ce96's only in the numbering of three buffers; the floorplan databases are equal all the same. Every sign-off
item reads as in the sign-off of da1ce96's database with 0c30171's views below, apart from folder
names, and runs/signoff.csv came out unchanged, so the figures of that section stand for this run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      12 of 12 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  bench        17 of 17 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  crossings    13 of 13 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 352 s
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  electrical   19 of 19 items passed, 586 s
   PASS  slack        63 of 63 items passed, 594 s
   PASS  corners      14 of 14 items passed, 595 s
   PASS  power        6 of 6 items passed, 640 s
   PASS  macros       11 of 11 items passed, 823 s
   PASS  gatesim      22 of 22 items passed, 939 s
   PASS  ir           2 of 2 items passed, 1019 s
   PASS  constrained  26 of 26 items passed, 1170 s
   PASS  clocks       21 of 21 items passed, 1170 s
   PASS  sdc          32 of 32 items passed, 1171 s
   PASS  exceptions   3 of 3 items passed, 1171 s
   PASS  routing      5 of 5 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 1344 s
   PASS  mutants      2 of 2 items passed, 1396 s
   OPEN  rtl          5 of 6 items passed, 1427 s
           fail registers: 2 of 16731 registers' next states differ from the RTL:
             u_band_splitter.u_down_mix.g_minus.u_minus_q.pair_q[24], u_band_splitter.u_down_mix.u_plus_i.pair_q[24]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aci (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels,
     faults, record

The LMS loop measured 8 cycles, the clock switch passed in RTL and on the netlist at SS and FF
(completion at most 6.22 and 6.33 ``adc_n`` cycles), and checks/run_all.sh passed 6 of 6 (clock
tree: insertion 347.0 ps at SS in ``narrow``, skew 74.6 ps; scan: 8 chains, core chains 2,216 or
2,217 flops, chain 7 751 on ``bb_clk``).

Full run of a5ab68a
-------------------

The flow of a5ab68a (branch ``rtl-matching``, the fifth RTL trial of runs/rtl_matching.rst) ran from
a clean checkout with an empty build folder to global route (the flow's ``grt`` target, 8 threads),
16:27 to 17:09, to judge the new netlist's closure before a full run:

.. list-table::
   :header-rows: 1

   * - figure
     - 3f17405
     - a5ab68a
   * - cells at synthesis
     - 114,178
     - 114,252
   * - setup after the tree's repair, WNS / TNS (ps)
     - -24.5 / -3,020.5
     - -46.9 / -6,561.0
   * - hold after the tree's repair (ps)
     - +5.2
     - +4.6
   * - setup at global route, WNS / TNS (ps)
     - -39.4 / -3,859.9
     - -57.8 / -6,331.1
   * - hold buffers at global route
     - 376
     - 480
   * - global-route overflow
     - 0
     - 0
   * - tree before repair, ``narrow`` at SS, placement estimate: registers median / latest, SRAM
       pins latest (ps, ``make clock-breakdown``)
     - 326.3 / 376.2, 364.9
     - 341.4 / 366.7, 372.8

On 3f17405 the routed database read -18.9 ps in ``wide`` at SS before the ECO, 20.5 ps better than
at global route, and the ECO closed it in four rounds. a5ab68a starts 18.4 ps further behind, so its
closure was not assured. Its tree's register spread is narrower (47 ps against 69 ps from first to
latest), with the whole tree about 15 ps later at the median.

The same build folder was then taken on with ``make signoff`` in that checkout (17:33 to 19:35; the
stages up to global route were left as they were). Detailed routing ended with 0 violations. The ECO
(eight rounds at the time) read:

.. list-table::
   :header-rows: 1

   * - ECO round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - setup in ``wide`` at SS (ps)
     - -29.2
     - -27.0
     - -26.2
     - -25.7
     - -23.8
     - -19.8
     - -12.5
     - -11.7
   * - cells swapped faster for setup
     - 225
     - 6
     - 3
     - 1
     - 1
     - 1
     - 1
     - (last round, timing only)

From the fourth round on, each round swapped one launch register of the square rows from LVT to
SLVT; every other cell of those paths was SLVT already, and three paths had no cell left to swap
(``eco: no cell to swap on the max path``). One register, ``u_capture_buffer.g_bank[1].replay_data[5]``,
drove a pin over its slew limit and had no faster flavor.

Sign-off of that database with the committed views (3f17405's, so ``rebuilt`` fails on them):

.. code-block:: text

   FAIL  rebuilt      0 of 12 items passed, 0 s
   FAIL  electrical   16 of 19 items passed, 557 s
           fail slew/wide/SS: 3 pins over; worst _114183_/B2 0.3328 ns (at most 0.32),
             u_capture_buffer.g_bank[1].replay_data[12]$_SDFF_PN0_/SI 0.3246 ns (at most 0.32)
   FAIL  slack        62 of 63 items passed, 560 s
           fail setup/wide/SS: -0.01168 ns (at least 0),
             u_lms_engine.u_basis.g_power[0].square_rows_q1[36]$_DFFE_PP_/QN to
             u_lms_engine.u_basis.u_product_rows_i_q.g_bit[36].g_live.held_q$_DFFE_PP_/D;
             3 of 33503 endpoints miss, by 0.01638 ns in all
   PASS  rtl          7 of 7 items passed, 600 s
   FAIL  clocks       18 of 21 items passed, 1023 s
           fail slew/wide/TT: 69.712 ps (at most 60),
             u_config_parser.u_decoder.g_staging[4].word[51]$_DFF_P_/CLK; 5 of 16358 pins over
   PASS  mutants      2 of 2 items passed, 1246 s
   SIGNOFF FAIL aci (not signed off): 25 passed; failed: slack, clocks, electrical, rebuilt;
     not applicable: frozen, antenna, levels, faults, record

The electrical and clock slew items fail in ``narrow`` and ``shift`` too, with the same pins. Every
other item passed, among them lvs, drc, routing, crossings, gatesim, power and ir. Hold at FF read
+0.09 ps (``hold_slack_ns``, into an SRAM pin, an estimate). The LMS loop measured 8 cycles, the
clock switch passed, and the scan bench passed 8 chains (16,264 flops); checks/clock_tree failed on
insertion, 355.2 ps at SS in ``narrow`` against 350 (skew 59.0 ps), so checks/run_all.sh passed 5 of 6. The rtl fix of a5ab68a thus
passes rtl through the flow, but its layout misses setup by 11.7 ps and two slew limits. The cause
of the setup miss is the placement of the LMS basis (runs/placement.rst).

Stopped run of c89374b
----------------------

``make signoff`` on a clean checkout of c89374b, the third RTL trial of runs/rtl_matching.rst (the
mixer's fixed bits wired, the estimator's arrays as indexed vectors, the rtl pending row removed),
started at 14:04 beside the clean run of 3f17405 and was stopped at 15:41 in detailed routing, once
``.ci/run`` on the same commit had shown that sign-off's mutants check fails on that RTL. Its
figures up to then, against the clean run of 3f17405 at the same stages (placement estimate after
the tree, global-route estimate after repair, setup at SS):

.. list-table::
   :header-rows: 1

   * - figure
     - 3f17405
     - c89374b
   * - cells at synthesis
     - 114,178
     - 115,329
   * - setup after the tree's repair, WNS / TNS (ps)
     - -24.5 / -3,020.5
     - -21.0 / -1,584.3
   * - hold after the tree's repair (ps)
     - +5.2
     - +6.0
   * - setup at global route, WNS / TNS (ps)
     - -39.4 / -3,859.9
     - -25.9 / -1,991.2
   * - hold buffers at global route
     - 376
     - 252
   * - cells after global route
     - 119,321
     - 120,869

The synthesized netlist changed throughout: its count of each cell type differs from 3f17405's, as
that of the first trial did, whose RTL only loads constants into registers that synthesis removes
anyway. So these figures show how far an RTL change moves the closure, not what the change itself
gains. Five leaves were split at an SRAM, as on 3f17405, but other ones.

Closing run (da1ce96)
---------------------

``make signoff`` ran from a clean checkout of commit da1ce96 with an empty build folder, every flow
stage on 8 threads, from 07:35 to 10:41 (3 hours 5 minutes). Against the earlier closing run
(02972ad, below) it changes, each at a cause read on that run's database:

- flow/leaf_split.tcl, called from flow/cts_post.tcl: a leaf's registers that its driver cannot reach
  without crossing an SRAM move to a buffer of their own, fed one level up. The clock slew miss was a
  leaf that global routing took 22 um round SRAM 1 of the coefficient store on M1 to M4
  (runs/clock_tree.rst). Five leaves were split.
- constraints/flow.sdc: the flow's minimum input delay on ``scan_in[*]`` is 40 ps earlier than
  sign-off's, for the placement estimate's over-reading of the port wires (65.1 ps against 27.3 ps
  routed on the one failing path), so that the flow repairs those hold paths (runs/clock_tree.rst).
- flow/eco_timing.tcl and flow/eco_swap.tcl: a setup path that its own cells leave short takes a
  faster capture register where hold allows (runs/eco.rst).
- flow/shift_balance.tcl: the delay chain's nets take a name apart from their buffers, which removes
  the STA-1652 warnings of the ECO's SPEF reads.

Flow
~~~~

Synthesis, floorplan and placement gave the same databases as the earlier closing run (equal
checksums from the floorplan on). The clock tree stage took 13.0 minutes: the five leaves split, seven
delay stages on the baseband selector, repair to -24.5 ps of setup on the flow's estimate and hold to
+5.2 ps. Global routing with repair took 10.7 minutes (setup -39.4 ps on the global-route estimate,
376 hold buffers, no overflow); detailed routing 57.5 minutes (peak 36.4 GB; violations 25,586,
2,420, 1,208, 26, 1, 1 and 0). The ECO ran four rounds of timing: setup in ``wide`` at SS went -18.9,
-9.5, -6.3 and +0.01 ps, with 97 cells made faster, 20 of them capture registers, and no cell made
slower. No hold path failed in any round. Sign-off took 29.8 minutes and the own checks 15. The
routed block has 119,325 placed cells, 620,043 um of wire and 1,128,895 vias.

Verdicts
~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      0 of 12 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  bench        17 of 17 items passed, 172 s
   PASS  crossings    13 of 13 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  macros       11 of 11 items passed, 418 s
   PASS  power        6 of 6 items passed, 774 s
   PASS  parasitics   3 of 3 items passed, 1000 s
   PASS  electrical   19 of 19 items passed, 1002 s
   FAIL  slack        63 of 65 items passed, 1011 s
           fail pending/hold/shift/*: nothing fails under the pending row aci:slack:hold/shift/*: remove the row
           fail pending/setup/wide/SS: nothing fails under the pending row aci:slack:setup/wide/SS: remove the row
   PASS  corners      14 of 14 items passed, 1012 s
   PASS  gatesim      22 of 22 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1271 s
   OPEN  rtl          5 of 6 items passed, 1507 s
   FAIL  clocks       21 of 22 items passed, 1600 s
           fail pending/slew/*: nothing fails under the pending row aci:clocks:slew/*: remove the row
   PASS  constrained  26 of 26 items passed, 1601 s
   PASS  exceptions   3 of 3 items passed, 1601 s
   PASS  sdc          32 of 32 items passed, 1601 s
   PASS  drc          3 of 3 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 1706 s
   PASS  routing      5 of 5 items passed, 1787 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL aci (not signed off): 25 passed; failed: slack, clocks, rebuilt; open: rtl; not
     applicable: frozen, antenna, levels, faults, record

Every timing item and the clock slew now pass. Slack and clocks fail only on the three pending rows
under which nothing fails any more, and rebuilt only because the committed views were the earlier
closing run's; a run's own views can be committed only after it. rtl stays open under its pending row
(2 of 16,731 registers, as before). The LMS loop measured 8 cycles, the clock switch in RTL passed,
and checks/run_all.sh passed 6 of 6.

Sign-off on the same database with its views and rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the run's views committed (``make views-update``) and the three pending rows removed (0c30171),
``signoff run signoff/aci.toml -j 8 -D variant=eco --record --out build/signoff/post`` read the same
final database, 10:34 to 11:04:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  bench        17 of 17 items passed, 219 s
   PASS  crossings    13 of 13 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  macros       11 of 11 items passed, 381 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  parasitics   3 of 3 items passed, 704 s
   PASS  electrical   19 of 19 items passed, 704 s
   PASS  slack        63 of 63 items passed, 712 s
   PASS  corners      14 of 14 items passed, 712 s
   PASS  power        6 of 6 items passed, 783 s
   PASS  ir           2 of 2 items passed, 1139 s
   PASS  gatesim      22 of 22 items passed, 1146 s
   PASS  constrained  26 of 26 items passed, 1359 s
   PASS  clocks       21 of 21 items passed, 1360 s
   PASS  exceptions   3 of 3 items passed, 1360 s
   PASS  sdc          32 of 32 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1608 s
   OPEN  rtl          5 of 6 items passed, 1627 s
   PASS  routing      5 of 5 items passed, 1748 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aci (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels,
     faults, record

SIGNOFF OPEN: everything that fails stands on the pending list, and the only such item is rtl. This
is a sign-off of the clean run's database with files committed after that run, not a clean run of
0c30171 itself. The flow repeated the earlier closing run's databases exactly up to the clock tree
stage, so a clean run of 0c30171 is expected to rebuild this database and these views; that run has
not been made.

Slack
~~~~~

Worst slack in ps with the extracted parasitics of the final layout. Paths that touch an SRAM rest on
the typical-only fakeram model with 10% derates, so their slow and fast figures are estimates. No
endpoint fails; TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``wide``
     - +0.01 / +177.0 / +243.7
     - +24.3 / +14.1 / +2.8
   * - ``narrow``
     - +32.6 / +201.9 / +295.0
     - +24.3 / +14.1 / +2.8
   * - ``shift``
     - +610.9 / +666.5 / +698.1
     - +24.3 / +14.1 / +2.8

Setup in ``wide`` at SS closes by 0.01 ps, from ``u_lms_engine.u_tap_registers.upper_taps[2]`` into
the canceller's first tap multiplier; 39 endpoints lie within 5 ps. The ECO stops once no path fails,
so this figure has no margin of its own. The hold figure at FF is into SRAM bank 2's ``wd_in[7]`` (an
estimate). ``scan_in[2]`` into chain 2's first flop, the earlier closing run's miss, now reads +41.0 ps
at FF. Data slew is 281.8 ps worst at SS against 320.

Clocks
~~~~~~

checks/clock_tree on the final database with its SPEF, without derates: insertion at SS 346.0 ps in
``wide`` and 347.0 ps in ``narrow`` (limit 350), 462.7 ps in ``shift`` (reported); register skew
74.6 ps at SS, 67.0 ps at TT and 64.4 ps at FF (limit 80); ``bb_clk`` 176.0 ps and 18.9 ps at SS. The
latest SRAM clock pin is capture bank 0 at 336.2 ps in ``narrow`` (estimate). Sign-off's clock slew at
TT is 52.97 ps worst (``u_capture_buffer.capture_index[8]``), no pin over 60.

flow/clock_breakdown.tcl in ``narrow`` at SS with the SPEF on both closing runs' final databases: the
latest register was the far end of ``clknet_leaf_12_core_regs`` at 342.8 ps on 02972ad (32.3 ps of
leaf wire, the detour). On da1ce96 it is a register of ``clknet_leaf_45_core_regs`` at 347.0 ps,
behind ``clknet_5_10_0_core_regs``, the level-5 net that also feeds SRAM bank 0's own buffer: 39.5 ps
of wire over 108.4 um, against 33.9 ps on the release run. ``make clock-nets`` reads 126.1 ps of slew
at TT at that net's far sinks, leaf buffer inputs that the clock slew limit does not cover. So the
insertion delay and the skew now rest on that net, with 3.0 ps and 5.4 ps of margin.

Other figures
~~~~~~~~~~~~~

Static IR drop 2.00% on ``VDD`` (14.0 mV, at SRAM bank 6) and 1.98% on ``VSS`` (13.9 mV), estimates;
power 113.2 mW in the workload in ``wide`` at TT, of which the SRAMs 72.8 mW (estimate); 114,178 cells
at synthesis and 119,325 placed, 12,172 of them SLVT (10.2%); die 259.20 x 173.34 um (44,930 um2);
utilization 54.1% at synthesis and 58.5% routed; 0 router violations, drc and lvs pass; port skew
18.1 ps for ``core`` and 10.0 ps for ``bb_clk`` in ``wide`` at SS, 17.8 ps for ``scan_clk``.

Earlier closing run (02972ad)
-----------------------------

``make signoff`` ran from a clean checkout of commit 02972ad with an empty build folder, every flow
stage on 8 threads, from 02:32 to 05:54 (3 hours 22 minutes). It runs the flow to the routed
database, the ECO stage, ``make views``, ``signoff run signoff/aci.toml -D variant=eco --record``,
the LMS loop measurement, the clock switch in RTL and checks/run_all.sh. Against the release run
(768b8de) it changes:

- constraints/flow.sdc: once the tree is built, ``core_scan``, a clock generated from ``scan_clk`` on
  the mux output, carries ``scan_clk`` on to the core registers, so the flow times and repairs the
  paths between the two trees in ``shift``; the budgets of the ports the tester drives or reads count
  from the core registers' mean arrival, as sign-off's all-register mean does; paths from
  ``core_scan`` into ``scan_clk`` registers get 25 ps of hold uncertainty instead of 8, for the
  estimate's measured bias (runs/clock_tree.rst);
- flow/shift_balance.tcl: the delay chain stops with the estimate's mean gap nearest 14 ps instead of
  zero (seven stages instead of eight);
- Makefile: eight ECO rounds instead of five (runs/eco.rst).

A first attempt on c78d70d stopped at the clock tree stage on CTS-0114, because ``core_scan`` was
then created before the tree (runs/clock_tree.rst); 02972ad creates it after.

Flow
~~~~

Synthesis counted 114,178 cells in 4.7 minutes; placement took 8.1 minutes. The clock tree stage took
18.2 minutes: seven delay stages on the baseband selector (+16.7 ps on the estimate's mean gap), then
repair from -1,358.4 ps of setup over all the flow's clocks (``scan_en`` into the scan enables, now
timed) to -24.5 ps, and hold to +5.2 ps with 3,226 hold buffers. Global routing with repair took 14.8
minutes (setup -40.6 ps on the global-route estimate, 311 hold buffers, no overflow); detailed routing
65.4 minutes (peak 37.3 GB; violations 25,433, 2,372, 1,199, 9 and 0 over five passes). The ECO stage
ran four rounds of timing and changed the flavor of 80 cells (1 slower for hold, 79 faster for
setup), then found no cell left to swap (runs/eco.rst). The views took about 14 minutes, sign-off 32
and the own checks 13. The routed block has 119,309 placed cells, 620,203 um of wire and 1,128,880
vias.

Verdicts
~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      0 of 12 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 64 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  bench        17 of 17 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  crossings    13 of 13 items passed, 530 s
   PASS  macros       11 of 11 items passed, 699 s
   PASS  parasitics   3 of 3 items passed, 735 s
   PASS  electrical   19 of 19 items passed, 736 s
   FAIL  slack        60 of 63 items passed, 742 s
   PASS  corners      14 of 14 items passed, 742 s
   PASS  power        6 of 6 items passed, 789 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  gatesim      22 of 22 items passed, 1195 s
   PASS  constrained  26 of 26 items passed, 1504 s
   FAIL  clocks       18 of 21 items passed, 1504 s
   PASS  exceptions   3 of 3 items passed, 1504 s
   PASS  sdc          32 of 32 items passed, 1504 s
   PASS  routing      5 of 5 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 1589 s
   PASS  mutants      2 of 2 items passed, 1629 s
   OPEN  rtl          5 of 6 items passed, 1935 s
   SIGNOFF FAIL aci (not signed off): 25 passed; failed: slack, clocks, rebuilt; open: rtl; not
     applicable: frozen, antenna, levels, faults, record

Rebuilt fails as in the release run: the committed views were those of the release database. Slack
fails on three items, each on one endpoint:

.. code-block:: text

   fail setup/wide/SS: -0.000206 ns (at least 0), u_canceller.u_basis.g_power[0].square_rows_q1[35]$_DFF_P_/QN
        to u_canceller.u_basis.u_product_rows_i_q.g_bit[177].g_live.held_q$_DFF_P_/D; 1 of 33505 endpoints miss
   fail hold/shift/TT: -0.002897 ns (at least 0), scan_in[2]
        to u_band_splitter.u_desired.u_sum.u_partial_q.g_bit[48].g_live.held_q$_DFF_P_/SI; 1 of 33502 endpoints miss
   fail hold/shift/FF: -0.007134 ns (at least 0), scan_in[2]
        to u_band_splitter.u_desired.u_sum.u_partial_q.g_bit[48].g_live.held_q$_DFF_P_/SI; 1 of 33502 endpoints miss

Clocks fails on clock slew at TT, the same ten pins in every mode:

.. code-block:: text

   fail slew/wide/TT: 103.76 ps (at most 60), u_coefficient_store.load_data1[104]$_SDFF_PN0_/CLK; 10 of 16359 pins over

Slack
~~~~~

Worst slack in ps with the extracted parasitics of the final layout. Paths that touch an SRAM rest on
the typical-only fakeram model with 10% derates, so their slow and fast figures are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - setup TNS
     - hold SS / TT / FF
     - hold TNS
   * - ``wide``
     - -0.2 / +179.4 / +246.3
     - -0.2 at SS (1 endpoint), else 0
     - +20.9 / +12.1 / +0.7
     - 0
   * - ``narrow``
     - +35.8 / +205.8 / +299.4
     - 0
     - +20.9 / +12.1 / +0.7
     - 0
   * - ``shift``
     - +611.3 / +666.8 / +698.3
     - 0
     - +0.7 / -2.9 / -7.1
     - -2.9 at TT, -7.1 at FF (1 endpoint each)

Against the release run, hold in ``shift`` went from 2, 133 and 112 failing endpoints (-11.9, -12.9
and -11.8 ps) to none at SS and one at TT and FF: every path between the two trees and every path
from ``cfg_data`` into the config FIFO words now passes. The one left is a port path: ``scan_in[2]``
through ``scan_input_buffer_2`` to chain 2's first flop, which hangs on a leaf 47 ps later than the
tester's reference register. The placement estimate gave the wire from the buffer to the flop 65.1 ps
at FF and routing 27.3 ps, so the flow saw +30.9 ps and repaired nothing, and the ECO had already
slowed the buffer to the slowest flavor (``make report-path`` on the globally routed and the final
database, runs/eco.rst). Setup in ``wide`` at SS lost 2.0 ps against the release run; its endpoint
was also the worst of the core_scan trial before the ECO, and the ECO found no faster flavor left on
it. Hold in ``wide`` and ``narrow`` at FF is +0.7 ps, into an SRAM address pin (an estimate).

Clock slew
~~~~~~~~~~

The ten pins over the clock slew limit are the far end of one leaf net, ``clknet_leaf_12_core_regs``:
30 registers from x = 24.0 to 52.9 um, its BUFx12 driver at x = 29.5 um, the ten over the limit at
x = 51 to 53 um. The leaf had the same sinks, spread and driver in the release run's final database,
where the worst clock slew was 52.7 ps. The difference is the net's routing: in the TT SPEF of the
views it carries 16.5 fF of wire and 5,201 ohm summed over 112 resistors, against 9.9 fF and 3,086
ohm over 85 in the release run's. Where the router took the longer way was not read. No ECO step
changes a clock net.

Other figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - data slew
     - 0 pins over 320 ps; worst 262.3 ps at SS, 226.5 ps at TT and 222.4 ps at FF
   * - capacitance
     - 0 pins over; worst 18.4 fF at FF against 23.0
   * - port skew against the mean arrival, SS
     - ``core`` 19.0 ps (limit 41.7 in ``wide``), ``bb_clk`` 8.8 ps (62.5), ``scan_clk`` 18.6 ps (250)
   * - power, workload in ``wide`` at TT
     - 113.2 mW, of which SRAMs 72.8 mW (estimate), clock 7.2, leakage 1.5
   * - static IR drop
     - 2.00% on VDD (14.0 mV), 1.98% on VSS (13.9 mV), both at SRAMs (estimate)
   * - rtl
     - 2 of 16,731 registers differ, the same two down-mix bits as before
   * - DRC, LVS, routing
     - 0 violations
   * - size
     - 114,178 cells at synthesis, 119,309 placed; die 259.20 x 173.34 um (44,930 um2); utilization
       58.5% routed, 54.1% at synthesis

Own checks
~~~~~~~~~~

checks/run_all.sh on the ECO's final database passed all six checks. The LMS loop measurement (8
cycles, limit 9) and the clock switch in RTL pass.

.. code-block:: text

   SCAN PASS 8 chains, 16265 flops, lengths 2216 2216 2216 2217 2216 2216 2217 751, core chains within
     0.0%, chain 7 on bb_clk 751
   XPROP PASS 4 of 4 runs clean (rtl netlist, wide and narrow starts), 7198 output samples
   SWITCH SDF PASS 187 of 187 cases (slow), 198 of 198 (fast); worst completion 6.22 and 6.33 adc_n cycles
   CLOCK TREE PASS slow insertion 342.8 ps (narrow core, limit 350; typical 273.1, fast 236.3), shift
     insertion 458.7 ps (reported), worst register skew 70.4 ps (slow wide core, limit 80), largest
     sram offset 45.7 ps
   LAYOUT PASS slvt 10.3% (12,260 of 119,309 cells, limit 32%), utilization 58.5%, 54.1% at synthesis,
     keep-out 0 cells, 0 srams, 0 wires below M5
   CHECKS PASS 6 of 6

Insertion at SS is 341.8 ps in ``wide`` and 342.8 ps in ``narrow``; ``bb_clk`` 174.5 ps with 17.2 ps of
skew. In ``shift`` the register skew of 70.4 ps covers both trees and is the core tree's own.

Views
~~~~~

``make views`` built every view from the ECO's final database and read each back (VIEWS CHECK PASS):
aci.gds 147.2 MB, aci.lef 31.7 kB, aci.v 15.4 MB, the SPEF at each corner 166.1 MB, the three mode
SDCs, nine Liberty models (150 to 151 kB) and the scan chains (DEF 1.4 MB, table 0.6 kB). The SDCs and
Liberty models are committed under views/ (``make views-update``).

Follow-up on 02972ad's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``make views-update`` (the closing run's SDCs and Liberty models into views/) and the shift
hold row rewritten, ``signoff run signoff/aci.toml -D variant=eco --only rebuilt,slack --out
build/signoff/post`` on the same database, from the commit that holds them (76ed8ef's views and
pending rows):

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   FAIL  slack        60 of 63 items passed, 393 s
           fail setup/wide/SS: -0.000206 ns (at least 0), ... 1 of 33505 endpoints miss
           fail hold/shift/TT: -0.002897 ns (at least 0), scan_in[2] to ... [open: ...]
           fail hold/shift/FF: -0.007134 ns (at least 0), scan_in[2] to ... [open: ...]

The hold misses in ``shift`` stood under their pending row; setup in ``wide`` had no row yet and
failed. Once rows for setup in ``wide`` at SS and for the clock slew were added, with their figures
and causes and the note that neither has had an attempt of its own, ``signoff run signoff/aci.toml -D
variant=eco --only slack,clocks --out build/signoff/post2`` on the same database gave:

.. code-block:: text

   OPEN  slack        60 of 63 items passed, 409 s
   OPEN  clocks       18 of 21 items passed, 865 s
   SIGNOFF PARTIAL aci (not signed off): 0 passed; open: slack, clocks

Release run (768b8de)
---------------------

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
~~~~~~~~~~~~~~~~~~~~~

Two sessions decided the run's changes. The shift tree arrivals of 40a1501's routed database, read
with its SPEF, decided the chain's stopping rule (runs/clock_tree.rst). For the FIFO clear, the RTL of
c6a2998 was synthesized alone (``make synth`` into a separate build folder) and checks/xprop ran on
that netlist and on the synthesized netlist of 40a1501:

.. code-block:: text

   XPROP PASS 2 of 2 runs clean (netlist, wide and narrow starts), 3599 output samples ...; 1_2_yosys
   XPROP FAIL 0 of 2 runs clean (netlist, wide and narrow starts), 0 output samples ...; old_1_2_yosys

Flow
~~~~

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
~~~~~~~~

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
~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~

``make views`` built every view from the same database and read each back: the GDS (230 cells, the
SRAM cells empty as the kit has no layout for them, 259.20 x 173.34 um), the LEF (189 signal pins,
the keep-out obstructed on M1 to M9), the netlist with the SPEF at each corner (setup 1.8 ps and hold
17.2 ps with the wide SDC at SS), each Liberty model linked in OpenSTA, and the scan table (8 chains,
3 inverted). The boundary reports that the Liberty read-back prints (wide at SS setup +19.0 ps and
hold -6.9 ps; shift at SS hold -229.3 ps) time the models against their SDC reduced to port
constraints. They only show that the model reads; they were not compared with sign-off's port
paths, and that difference is not explained.

Follow-up
~~~~~~~~~

On the same database, after ``make views-update`` and the pending rows rewritten:

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        60 of 63 items passed
