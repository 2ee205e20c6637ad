Release 1.0
===========

Release 1.0 of ``aci`` is commit 768b8de. The block is **not signed off**: hold in ``shift`` and the
rtl register match stay open, each with its figure and cause below. Integration receives the views
of the release run, built from its final database and committed under ``views/`` where they are
small text.

The run
-------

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
-----------------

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
----------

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

Weaknesses seen and left: ``scan_en`` reaches the farthest scan enable through up to 37 buffer
stages (22 on the previous layout, before the fanout bound of 32), about 4.1 ns at SS on the
placement estimate, and no sign-off mode times that net (doc/integration.rst gives the tester's
wait); the core tree's register skew rose from 49.9 to 70.1 ps against the previous layout,
because the latest register leaf shares a level-5 net with an SRAM's feed 117 um away
(runs/clock_tree.rst); capture mode is not timed; the margins are thin (+1.8 ps of setup in ``wide`` at SS,
+1.7 ps of hold at FF).
