Third and fourth placements: replay repeater, tap update, SRAM leaves
=====================================================================

Timing is at the slow corner with the mode's SDC, OCV and uncertainty, read with
``make place-timing`` (ideal clocks, placement parasitics) unless a row says otherwise. Clock
figures come from checks/clock_tree on the tree before repair (4_1_tree.odb), placement
parasitics, no derates.

Replay repeater (commit ba1262b)
--------------------------------

On the second placement every failing path ran from a capture-buffer replay select to the LMS
engine's square tree or tap-0 multiplier, with about 265 ps in wire leaving the SRAM row. The LMS
loop budget of the specification has two spare cycles, one of which may take a repeater on the
replay bus. The capture buffer now registers the bank multiplexer's output once more, behind its
own clock gate, and delays the replay flags and ``replay_done`` alike. The taps in use still lag
the updates by six records, so the outputs are bit-exact and the bench passes unchanged. The LMS
loop is 8 cycles (tests/units/lms_loop), and the capture buffer's unit test holds the read to
replay latency at 3 cycles; on the RTL before the change that test fails at 2.

The third placement (build/aci2) moved the worst paths from the replay bus to the tap update:

.. list-table::
   :header-rows: 1

   * - figure
     - second placement (40e878c)
     - third placement (ba1262b)
   * - wide ``core`` WNS
     - -105.0 ps
     - -114.7 ps
   * - wide ``core`` TNS
     - -10,521 ps
     - -39,767 ps
   * - failing endpoints
     - 332
     - 798 (LMS engine 643, canceller 97, band splitter 54, estimator 4)
   * - narrow ``core`` WNS
     - +530.5 ps
     - +545.5 ps

The worst path ran from a registered error sign (``same_sign_q``) through the step select, the
negation, the 18-bit add, saturation, the load and start multiplexer and the Booth encoder into
``active_digits``: 887 ps, of which 303 ps came before the adder.

Tap update with the signs last (commit 32314de)
-----------------------------------------------

The four sums of each lane (sum or difference step, added or taken off) and their Booth digits
are now formed without the error signs, and the two sign registers select among them at the end.
The load and start values have their own encoders. The arithmetic is unchanged; the bench, the
unit tests, the LMS unit test and the model trace comparison pass.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth placement (32314de, build/aci3)
   * - wide ``core`` WNS
     - -71.8 ps
   * - wide ``core`` TNS
     - -11,869 ps
   * - failing endpoints
     - 534 (LMS engine 363, canceller 137, band splitter 29, estimator 5)
   * - narrow ``core`` WNS
     - +545.5 ps
   * - ``bb_clk`` WNS
     - +101.5 ps
   * - hold, ideal clocks
     - +29.6 ps
   * - cells at synthesis
     - 111,929

The worst path now starts at a step register of the update window (``linear_window``), whose bits
each feed eight adders: 172 ps go in the register and its fanout buffers before the first adder
cell. The specification's bar of -42 ps is not met.

Clock tree on the third placement
---------------------------------

The committed tree on the third placement (build/aci2, before repair) had 511.0 ps of insertion
and 140.9 ps of register skew at the slow corner. The latest sinks were the SRAM of capture bank 0
(511.0 ps) and the address registers of banks 0 and 1 (504 ps): the four SRAMs of the first half
had all been hung on one leaf (``clknet_leaf_43_core_regs``), up to 50.6 um from its buffer. Each
idea was tried as a tree of its own from the same placement, stopped before repair:

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - insertion, slow (ps)
     - register skew, slow (ps)
   * - aci2
     - committed flow
     - 511.0
     - 140.9
   * - x2
     - LMS clock gate moved beside the mux before the tree
     - 515.3
     - 148.9
   * - x3
     - BUFx24 and BUFx16f in the buffer list
     - 515.5
     - 133.3
   * - x4
     - ``-sink_clustering_levels 2``
     - same tree as aci2 (419 register-tree buffers, 6 a path)
     - not measured
   * - SRAM buffers
     - each SRAM on a buffer of its own, driven by the parent of its nearest leaf
     - 544.4
     - 180.9
   * - x5
     - each SRAM on the nearest leaf that has none yet
     - 463.3
     - 91.9

x5 went into the flow (commit 8f7af1f). Its fast corner reads 333.7 ps and 85.4 ps, the typical
corner 378.9 ps and 87.6 ps. The SRAMs still come 10 to 41 ps after the registers on their leaves.
The register tree has six buffers a path below the three of the tree that feeds the clock gates,
nine in all between the mux and a register, and that depth is what keeps insertion above the
specification's 350 ps.

After repair, the third placement's tree (with the SRAMs on shared leaves) gave wide WNS -39.4 ps,
TNS -10,366 ps and hold +5.3 ps, with 8,473 hold buffers (placement parasitics, propagated
clocks, 4_1_cts.log).

Tree, repair and global route of the fourth placement
-----------------------------------------------------

The fourth placement (build/aci3) took the committed tree. Repair at both corners after the tree
brought wide setup from -106.3 ps to -38.5 ps (TNS -9,892 ps) and hold from -340.6 ps to +3.1 ps,
with 8,329 hold buffers, most of them on the SRAM inputs and the ADC inputs. checks/clock_tree on
the repaired tree (4_1_cts.odb, placement parasitics):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core`` insertion, wide (ps)
     - register skew (ps)
     - ``bb_clk`` insertion (ps)
   * - slow
     - 467.6
     - 103.0
     - 204.0
   * - typical
     - 381.2
     - 97.0
     - 161.0
   * - fast
     - 335.6
     - 95.0
     - 139.5

On this placement the SRAM of capture bank 0 still came last (467.6 ps): its nearest free leaf was
50 um away. Letting SRAMs share a leaf at a cost of 25 um for each SRAM already on it (x7, before
repair) put banks 0 and 1 on one leaf and read 478.9 ps and 115.3 ps of register skew, against
467.6 ps and 103.0 ps, so the flow keeps one SRAM a leaf.

Global route with the layer adjustments had no overflow. Its repair took wide setup from -62.8 ps
to -28.7 ps (TNS -3,821 ps over 691 endpoints) and added 453 hold buffers, in 25 minutes. The
worst endpoints are in the canceller's and the LMS engine's third-order basis products
(``u_basis.product_rows_q_q``) and the LMS digit registers.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              408795        233975           57.24%             0 /  0 /  0
   M3              771324        346660           44.94%             0 /  0 /  0
   M4              796774        263897           33.12%             0 /  0 /  0
   M5             1132246        100958            8.92%             0 /  0 /  0
   M6              819626        114211           13.93%             0 /  0 /  0
   Total          4816641       1060802           22.02%             0 /  0 /  0

Route of the second placement
-----------------------------

Global route of the second placement was run again with the layer adjustments of flow/grt_layers.tcl
and repair: no overflow, setup WNS -28.2 ps and TNS -1,299 ps after repair (-50.8 ps before), 418 hold buffers. Its
detailed route was stopped in pin access, to free the memory for the fourth placement's route.
