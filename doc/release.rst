Releases
========

Release 1.2 (930af09) is the current release. Release 1.1 has four faults that the main line has
mended since in 4fa9276: a ``PLAN`` write with a data bit above bit 3 was ignored, a packet that
stayed present started one training after another, a clock switch asked for just after another took
up to 8.47 ``adc_n`` cycles, and a core reset between the two SRAM words of a set write left the set
torn (runs/mends.rst, runs/clock_switch.rst). Release 1.1 should not be integrated.

Release 1.2
-----------

Release 1.2 of ``aci`` is commit 930af09. The block is **signed off**: SIGNOFF PASS in ``wide``,
``narrow`` and ``shift`` at SS, TT and FF, with the own checks passing in the same run. 930af09 holds
the RTL of 4fa9276, which mends the four faults of release 1.1 (runs/mends.rst), the clock tree
stage of f3a96fe (SRAM taps, and the shift delay chain judged by skew) and the ECO of 6c8582b. The
commits after it are record commits, and nothing that the flow reads changed in them. Integration
receives the views of the release run, built from its final database; its SDCs and Liberty models
equal those committed under ``views/`` byte for byte. Release 1.1 is superseded.

``make signoff`` ran from a clean clone of 930af09 with an empty build folder beside the
specification's lock, every flow stage on 8 threads, on 27 December 2026 from 17:57 to 20:35,
exit 0. It repeated the layout of 59ac61e stage for stage: the floorplan, placement, tree,
global-route, routed and final databases have the same checksums, so the ECO made the same swaps,
and the GDS differs only in its timestamps. The record is runs/signoff.rst (Clean
make signoff of 930af09, and Layout of 59ac61e for the figures), and runs/runs.rst has its row.

.. list-table:: Stages of the release run
   :header-rows: 1

   * - stage
     - from
     - to
   * - synthesis
     - 17:57
     - 18:01
   * - floorplan and placement
     - 18:01
     - 18:08
   * - clock tree
     - 18:08
     - 18:22
   * - global route
     - 18:22
     - 18:32
   * - detailed route (0 violations)
     - 18:32
     - 19:24
   * - ECO, fill and final
     - 19:24
     - 19:41
   * - views
     - 19:42
     - 19:59
   * - sign-off with ``--record``
     - 20:00
     - 20:19
   * - LMS loop, clock switch in RTL, checks/run_all.sh
     - 20:19
     - 20:35

.. list-table:: Figures of the release run (runs/signoff.rst, doc/integration.rst)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS / TT / FF
     - ``wide`` +0.02 / +195.3 / +246.8 ps, ``narrow`` +38.3 / +206.2 / +285.1 ps, ``shift`` +618.0 /
       +672.6 / +703.1 ps (the worse of setup and output setup)
   * - hold WNS, SS / TT / FF
     - +22.6 / +13.6 / +1.38 ps in every mode; the FF figure is into SRAM bank 7's write-data pin (an
       estimate)
   * - insertion delay, SS (checks/clock_tree)
     - ``wide`` 330.6 ps, ``narrow`` 331.4 ps (limit 350); ``shift`` 440.2 ps, reported
   * - register skew (checks/clock_tree)
     - 66.1 ps in ``wide`` and ``narrow`` at SS, 70.8 ps in ``shift`` over both trees at FF (limit 80)
   * - clock slew, TT
     - 42.6 ps (limit 60)
   * - data slew, SS
     - 238.2 ps (limit 320)
   * - clock switch, netlist with SDF
     - 6.42 ``adc_n`` cycles worst at SS, 6.34 at FF (limit 8); RTL 6.47
   * - power, workload, ``wide``, TT
     - 115.0 mW (estimate)
   * - static IR drop
     - 2.01% on ``VDD``, 1.98% on ``VSS`` (estimate, limit 3%)
   * - cells
     - 114,541 at synthesis, 119,875 placed; SLVT 10.2%
   * - die
     - 259.20 x 173.34 um, 44,930 um²

Known weaknesses of the release are those of the README (Status): setup in ``wide`` at SS closes by
+0.02 ps and hold at FF by +1.38 ps, the desired-tone miss stays in signoff/pending, the Liberty
views read negative boundary slack, 17 compare points of sign-off's rtl check rest on random
cycles, capture mode is not timed, and no sign-off mode times ``scan_en``.

Release 1.1
-----------

Release 1.1 of ``aci`` is commit e7ec661. The block is **signed off**: SIGNOFF PASS in ``wide``,
``narrow`` and ``shift`` at SS, TT and FF, with the own checks passing in the same run. e7ec661
holds the RTL, constraints and flow of f447304 (the closing run of runs/signoff.rst) and one
testbench run added for a surviving mutant (runs/mutants.rst). The commits after it are record
commits, and nothing that the flow reads changed in them: cbabc4d commits the release run's views,
and the commit that adds this section updates the records. Integration receives the views of the
release run, built from its final database and committed under ``views/`` where they are small
text. Release 1.0 is superseded.

The run
~~~~~~~

``make signoff`` from a clean clone of e7ec661 with an empty build folder beside the specification's
lock, every flow stage on 8 threads, on 26 December 2026 from 11:31 to 14:35 (3 hours 3 minutes),
exit 0. The target runs the flow to the routed database, the ECO stage, ``make views``, ``signoff
run signoff/aci.toml -j 8 -D variant=eco --record``, the LMS loop measurement, the clock switch in
RTL and checks/run_all.sh on the ECO's final database. The record is runs/signoff.rst, and
runs/runs.rst has its row.

The run repeated the closing run of f447304 stage for stage: the same floorplan, placement and tree
databases by their checksums, the same ECO swaps, and every figure of the own checks and of
sign-off's report, wire length and vias included. Only the mutant score differs, because the new
bench run catches one more mutant, and the bench's simulation time. ``--record`` left
runs/signoff.csv as it was, and the views equal the closing run's byte for byte.

.. list-table:: Stages of the release run
   :header-rows: 1

   * - stage
     - from
     - to
   * - synthesis
     - 11:31
     - 11:37
   * - floorplan and placement
     - 11:37
     - 11:46
   * - clock tree
     - 11:46
     - 12:02
   * - global route
     - 12:02
     - 12:18
   * - detailed route (0 violations)
     - 12:18
     - 13:20
   * - ECO, fill and final
     - 13:20
     - 13:38
   * - views
     - 13:38
     - 13:57
   * - sign-off with ``--record``
     - 13:57
     - 14:21
   * - LMS loop, clock switch in RTL, checks/run_all.sh
     - 14:21
     - 14:35

Verdict, with the check lines of sign-off and a few of its notes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  bench        18 of 18 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 318 s
   PASS  crossings    13 of 13 items passed, 460 s
   PASS  macros       11 of 11 items passed, 506 s
   PASS  parasitics   3 of 3 items passed, 555 s
   PASS  electrical   19 of 19 items passed, 556 s
   PASS  slack        63 of 63 items passed, 559 s
   PASS  corners      14 of 14 items passed, 559 s
   PASS  power        6 of 6 items passed, 593 s
   PASS  rtl          7 of 7 items passed, 663 s
           note: not a full proof: 17 of 50447 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 855 s
   PASS  ir           2 of 2 items passed, 944 s
   PASS  clocks       21 of 21 items passed, 1118 s
   PASS  constrained  26 of 26 items passed, 1119 s
   PASS  exceptions   3 of 3 items passed, 1119 s
   PASS  sdc          32 of 32 items passed, 1119 s
   PASS  drc          3 of 3 items passed, 1275 s
   PASS  mutants      2 of 2 items passed, 1301 s
           note: survivor 6 (all): rtl/output_packer.v:36: u_output_packer.first_sample[18]
             inverted (Yosys's $dff, pin Q, bit 18 of 32)
           note: survivor 15 (all): rtl/mixer_output.v:31: 'rounded[WIDTH-SHIFT-1:OUT_WIDTH-1] ==
             {(WIDTH-SHIFT-OUT_WIDTH+1){rounded[WIDTH-SHIFT-1]}}' stuck at 1, in the logic of
             u_band_splitter.u_down_mix.g_minus.u_minus_i.result
           note: survivor 102 (control): rtl/coefficient_store.v:120: 'active_step == 2'd2'
             inverted, in the logic of u_coefficient_store.last_step
   PASS  routing      5 of 5 items passed, 1404 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aci: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS / TT / FF
     - ``wide`` +0.07 / +184.5 / +247.5 ps, ``narrow`` +71.4 / +232.5 / +313.2 ps, ``shift`` +620.0 /
       +673.6 / +703.7 ps
   * - setup TNS
     - 0 in every mode and corner
   * - hold WNS, SS / TT / FF
     - +24.2 / +12.3 / +0.39 ps in every mode; the FF figure is into SRAM bank 1's write-data pin (an
       estimate)
   * - hold TNS
     - 0 in every mode and corner
   * - insertion delay, SS (checks/clock_tree)
     - ``wide`` 325.2 ps, ``narrow`` 327.8 ps (limit 350), at SRAM 0 of the coefficient store (an
       estimate); ``shift`` 437.4 ps, reported
   * - insertion delay, TT / FF
     - ``wide`` 261.3 / 229.4 ps, ``narrow`` 263.1 / 230.8 ps, ``shift`` 349.7 / 306.0 ps
   * - register skew
     - ``wide`` and ``narrow`` 54.1 ps at SS (limit 80); ``shift`` 73.5 ps at FF over both trees;
       sign-off's clock_skew figure 69.7 ps
   * - clock slew, TT
     - 48.6 ps (limit 60)
   * - data slew
     - 313.6 ps worst at SS (limit 320)
   * - SLVT share
     - 9.0% (10,955 of 122,256 cells, limit 32%)
   * - static IR drop
     - 2.02% on VDD, 1.98% on VSS (limit 3%, estimate)
   * - DRC, LVS, routing
     - pass; 0 router violations
   * - power
     - 115.0 mW, workload in ``wide`` at TT; SRAMs 72.8 mW (estimate), clock 8.9 mW
   * - cells
     - 114,252 at synthesis, 122,256 placed
   * - die
     - 259.20 x 173.34 um, 44,930 um2; utilization 54.1% at synthesis, 59.2% routed
   * - mutants and coverage
     - mutants 28 of 30 (bar 26) and 19 of 20 in control (bar 14); lines 99.57%, branches 98.39%
   * - LMS loop latency
     - 8 cycles (limit 9)
   * - clock switch
     - netlist with SDF 187 of 187 cases (SS) and 198 of 198 (FF), worst completion 6.22 and 6.33
       ``adc_n`` cycles; RTL 736 of 736 cases from the narrow start and from the wide start, worst 6.42 cycles (limit 8)
   * - CI
     - ``.ci/run`` on a clean clone of e7ec661 with an empty HOME: pass, 16.8 minutes beside the
       release run's synthesis and placement; on a31787d, with the views and records, 16.1 minutes

What is delivered
~~~~~~~~~~~~~~~~~

``make views`` built each view from the ECO's ``6_final.odb`` of the release run and read each back
as integration would (flow/views_check.py, doc/integration.rst). ``make views-update`` then copied
the SDCs and Liberty models to ``views/`` (cbabc4d). The SDCs equal 3fdaf40's, and the Liberty
models differ from them in the last digits of a few values. ``signoff run --only lock,rebuilt`` on
the release run's build passed 12 of 12 on the committed views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - read back
   * - layout
     - ``aci.gds``
     - 149.1 MB
     - KLayout: top cell ``aci``, 225 cells, 1,491,559 instances, 45 layers, 259.20 x 173.34 um;
       the SRAM cells are empty, since the kit has no layout for them
   * - abstract
     - ``aci.lef``
     - 31.7 kB
     - OpenROAD: block 259.200 x 173.340 um, 189 signal pins, keep-out obstructed on M1 to M9
   * - netlist
     - ``aci.v``
     - 15.6 MB
     - OpenSTA with each SPEF, every loaded driver annotated: ``wide`` SDC at SS setup +0.1 ps and
       hold +24.2 ps, ``narrow`` at TT +238.8 and +12.3 ps, ``shift`` at FF +708.3 and +8.1 ps
   * - parasitics
     - ``aci_SS.spef``, ``aci_TT.spef``, ``aci_FF.spef``
     - 168.9 MB each, one extraction
     - read with the netlist, above
   * - constraints
     - ``aci_wide.sdc``, ``aci_narrow.sdc``, ``aci_shift.sdc``
     - 7.3, 7.3 and 3.4 kB
     - read by each Liberty and netlist session; committed under ``views/``
   * - timing models
     - ``aci_MODE_CORNER.lib``, nine
     - 150 to 151 kB each
     - OpenSTA: cell ``aci`` linked, a boundary report against its SDC; committed under ``views/``
   * - scan
     - ``aci_scan_chains.def``, ``aci_scan_chains.tsv``
     - 1.4 MB and 0.6 kB
     - 8 chains, 16,264 flops, 2 chains inverted at their output

The GDS, LEF, netlist, SPEF and scan DEF are rebuilt by ``make views`` and are not committed.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing that sign-off checks is open. The project's own desired-tone test stays a listed miss.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - desired tone
     - -22.6 dB at +140 MHz
     - the channel filter's transition from 120 to 200 MHz offset overlaps the desired channel's
       outer 40 MHz (doc/plan.rst)

Weaknesses seen and left, with figures from the release run:

* The margins are thin: setup +0.07 ps in ``wide`` at SS, hold +0.39 ps at FF into an SRAM
  write-data pin (an estimate), and data slew 313.6 ps against 320. Flat hold at a top reads 4 to
  6 ps worse than the block alone, so chip integration should time the block flat at FF
  (doc/integration.rst). That was not done here.
* ``scan_en`` reaches the 16,264 scan enables through up to 36 buffer stages. On the release
  run's final database at SS (``make scan-en-timing``) the latest arrives at 5,014.2 ps from the
  ``scan_clk`` edge and meets the flow's 2000 ps budget by 174.1 ps. No sign-off mode times
  that net, and doc/integration.rst gives the tester's wait.
* The Liberty read-back's boundary reports show negative slack (``wide`` at SS setup -1.6 ps and
  hold -11.2 ps, ``shift`` at SS hold -245.1 ps). They time each model against its SDC's port
  budgets. They were not compared with sign-off's port paths, which pass, and the difference is
  not explained.
* 17 of 50,447 compare points of sign-off's rtl check rest on 20,000 random cycles rather than a
  proof (squares' rows of the canceller's basis).
* Three mutants survive, each with its reason in runs/mutants.rst.
* Capture mode (``scan_en`` at 0 with ``test_mode`` at 1) is not timed.
* The two delay buffers at the head of the register tree stay, and the driver of
  ``clknet_5_10_0_core_regs`` stands east of the coefficient store's SRAM 1 with its leaves to the
  west (runs/clock_tree.rst).

Release 1.0 (superseded)
------------------------

Release 1.1 supersedes this release, which was never signed off. Do not integrate it.

Release 1.0 of ``aci`` is commit 768b8de. The block is **not signed off**: hold in ``shift`` and the
rtl register match stay open, each with its figure and cause below. Integration receives the views
of the release run, built from its final database and committed under ``views/`` where they are
small text.

The run
~~~~~~~

``make signoff`` from a clean checkout of 768b8de with an empty build folder, on 8 threads per flow
stage, 3 hours 9 minutes in all. The target runs the flow to the routed database, the ECO stage,
``make views``, ``signoff run signoff/aci.toml -D variant=eco --record``, the LMS loop measurement, the
clock switch in RTL and checks/run_all.sh on the ECO's final database. The record is
runs/signoff.rst; runs/runs.rst has its row.

Verdict: SIGNOFF FAIL, 25 checks passed; slack and rtl open under their pending rows; electrical
failed only on a pending row for data slew with nothing left under it; rebuilt failed because the
committed views were those of the previous database. After ``make views-update`` and the pending rows
rewritten, ``signoff run --only rebuilt,electrical,slack`` on the same database gave rebuilt 12 of 12,
electrical passed and slack open. The own checks passed six of six, the LMS loop measured 8 cycles
(limit 9) and the clock switch in RTL passed.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS / TT / FF
     - ``wide`` +1.8 / +190.3 / +256.1 ps, ``narrow`` +94.5 / +247.6 / +314.0 ps, ``shift`` +611.0 /
       +666.6 / +698.2 ps; setup TNS 0 in every mode and corner
   * - hold WNS, SS / TT / FF
     - ``wide`` and ``narrow`` +21.6 / +13.4 / +1.7 ps, TNS 0; ``shift`` -11.9 / -12.9 / -11.8 ps,
       TNS -12.7 / -262.1 / -210.9 ps on 2 / 133 / 112 endpoints
   * - insertion delay, SS (checks/clock_tree)
     - ``wide`` 342.1 ps, ``narrow`` 343.1 ps (limit 350); ``shift`` 458.1 ps, reported
   * - insertion delay, TT / FF
     - ``wide`` 270.8 / 232.9 ps, ``narrow`` 271.6 / 233.6 ps, ``shift`` 360.4 / 308.9 ps
   * - register skew
     - 70.1 ps at SS in every mode (limit 80), ``shift`` over both trees; 62.8 ps at TT, 59.9 ps at FF
   * - clock slew, TT
     - 52.7 ps (limit 60)
   * - data slew
     - 261.4 ps worst at SS (limit 320)
   * - SLVT share
     - 9.9% (11,786 of 118,856 cells, limit 32%)
   * - static IR drop
     - 2.00% on VDD, 1.98% on VSS (limit 3%, estimate)
   * - DRC, LVS, routing
     - pass; 0 router violations
   * - power
     - 113.1 mW, workload in ``wide`` at TT, SRAMs 72.8 mW (estimate)
   * - cells
     - 114,178 at synthesis, 118,856 placed
   * - die
     - 259.20 x 173.34 um, 44,930 um2; utilization 54.1% at synthesis, 58.4% routed
   * - clock switch
     - netlist with SDF 187 of 187 cases (SS) and 198 of 198 (FF), worst completion 6.22 and 6.33
       ``adc_n`` cycles; RTL worst 6.42 cycles (limit 8)

What is delivered
~~~~~~~~~~~~~~~~~

``make views`` built each view from the ECO's ``6_final.odb`` of the release run and read each back
(doc/integration.rst describes them):

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - read back
   * - layout
     - ``aci.gds``
     - 147.0 MB
     - KLayout: top cell ``aci``, 230 cells, 259.20 x 173.34 um; the SRAM cells are empty
   * - abstract
     - ``aci.lef``
     - 31.7 kB
     - OpenROAD: 189 signal pins, keep-out obstructed on M1 to M9
   * - netlist
     - ``aci.v``
     - 15.3 MB
     - OpenSTA with each SPEF and a mode SDC: ``wide`` at SS setup +1.8 ps, hold +17.2 ps
   * - parasitics
     - ``aci_SS.spef``, ``aci_TT.spef``, ``aci_FF.spef``
     - 165.7 MB each, one extraction
     - every loaded driver annotated
   * - constraints
     - ``aci_wide.sdc``, ``aci_narrow.sdc``, ``aci_shift.sdc``
     - 7.2, 7.2 and 3.4 kB
     - read by each Liberty and netlist session; committed under ``views/``
   * - timing models
     - ``aci_MODE_CORNER.lib``, nine
     - 150 to 151 kB each
     - OpenSTA: cell ``aci`` linked, a boundary report against its SDC; committed under ``views/``
   * - scan
     - ``aci_scan_chains.def``, ``aci_scan_chains.tsv``
     - 1.4 MB and 0.6 kB
     - 8 chains, 16,265 flops, chains 3, 6 and 7 inverted at their output

The GDS, LEF, netlist, SPEF and scan DEF are rebuilt by ``make views`` and are not committed.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - hold in ``shift``
     - -11.9 ps (SS), -12.9 ps (TT), -11.8 ps (FF) on 2 to 133 endpoints
     - ``cfg_data`` into the config FIFO words and the core-to-baseband synchronizer first stages.
       The baseband tree runs 32 ps behind the core mean after extraction: the delay chain is set on
       the placement estimate, which counts no wire between its stacked buffers. The flow's SDC times
       no path between the trees on ``scan_clk``, because ``core`` on the mux output stops it, and the
       ECO found no cell left to swap. A second clock on the mux output generated from ``scan_clk``
       closed the paths between the trees in a trial through detailed routing, leaving ``cfg_data``
       at -6.4 ps before any ECO (runs/clock_tree.rst); it needs a whole run.
   * - rtl
     - 2 of 16,731 registers differ
     - synthesis proves two down-mix sine-product bits equal to other registers and merges them
       (runs/rtl_matching.rst)
   * - desired tone
     - -22.6 dB at +140 MHz
     - the channel filter's transition from 120 to 200 MHz offset overlaps the desired channel's
       outer 40 MHz (doc/plan.rst)

Weaknesses seen and left: on this release's run ``scan_en`` reached the farthest scan enable through
up to 37 buffer stages (22 on the previous layout, before the fanout bound of 32), about 4.1 ns at
SS on the placement estimate, and no sign-off mode times that net (doc/integration.rst gives the
tester's wait); the core tree's register skew rose from 49.9 to 70.1 ps against the previous layout,
because the latest register leaf shares a level-5 net with an SRAM's feed 117 um away
(runs/clock_tree.rst); capture mode is not timed; the margins are thin (+1.8 ps of setup in ``wide``
at SS, +1.7 ps of hold at FF).
