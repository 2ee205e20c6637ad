Clock tree
==========

The first tree was built on the first placement's database (build/aci_r1, RTL of 456748c) with
stock settings and SLVT buffers. Its register latencies, read at the slow corner with placement
parasitics and clock wires on M5, ran from 625 to 808 ps against a 350 ps insertion budget, with
182 ps of skew. The clock path of a canceller register showed where the time went:

.. code-block:: text

     1   24.3  264.7  109.5  159.7 ^ u_clock_mux.u_gate_wide/GCLK (ICGx1_ASAP7_75t_SL)
     2    9.0   59.4   67.5  227.2 ^ u_clock_mux.u_or/Y (OR3x2_ASAP7_75t_SL)
     1    4.3   16.6   33.1  260.3 ^ delaybuf_18_core/Y (BUFx12_ASAP7_75t_SL)
     1    4.4   13.3   24.6  284.9 ^ delaybuf_19_core/Y (BUFx12_ASAP7_75t_SL)

The placer had put the wide ICG and the OR3 apart, so the ICG drove 24 fF of wire, and the builder
added two buffers between the ``adc_w`` pin and the ICG. Below the OR3 it added delay buffers to
the register tree, to match the branches behind clock gates, and the register tree itself had
seven levels. The repair that followed ran 10 s an iteration over 3,172 failing endpoints and was
stopped at WNS -103 ps.

Each cause was answered in the flow and tried on the same placement, one tree each, before repair:

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - pin to OR3 (ps)
     - register latency, min / median / max (ps)
   * - stock
     - none
     - 201 to 227
     - 625 / not read / 808
   * - clk
     - mux cells fixed in one row beside the ADC pins, OR3x4, unit clock gates ICGx3
     - 80 to 92
     - 392 / 415 / 465
   * - e1
     - as clk, delay buffer derate 0
     - 80 to 92
     - identical to clk
   * - clkb
     - as clk, clusters of 40 within 80 um
     - 80 to 92
     - 374 / 387 / 456
   * - e3
     - as clk, clusters of 30 within 60 um
     - 80 to 92
     - 373 / 389 / 441
   * - e4
     - as e3, no insertion delay balancing
     - 80 to 92
     - 298 / 316 / 493

Latencies are the mean of early and late arrival at the slow corner (the figure that port budgets
use). Without balancing (e4) the free registers came at 316 ps, but the registers behind clock
gates arrived up to 177 ps later, so the balanced tree stays. The e3 clustering went into the
flow, and the two buffers that the builder still put between each ADC pin and its mux gate are
taken out after the tree, since the gate stands beside the pin.

Hanging each SRAM two levels above its nearest leaf, to clock it about 50 ps early against the
SRAM's input hold, was tried once on the second placement and made things worse: the SRAM pins
loaded mid-level nets over long wires, the SRAMs came at 588 to 630 ps, the registers under those
nets moved out to 533 ps, and setup fell to -315.6 ps. It was taken out again; the SRAMs hang on
their nearest leaf and their inputs get hold buffers.

On the second placement (commit 40e878c) the tree of the committed flow gave, before repair:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register latency, min / median / max
     - 338.5 / 352.5 / 399.8 ps
   * - register spread
     - 61.2 ps
   * - SRAM clock pins
     - 382.9 to 406.4 ps
   * - ``bb_clk`` registers
     - 162.2 to 172.6 ps
   * - setup WNS, hold WNS (wide, slow corner, placement parasitics)
     - -164.9 ps, -346.5 ps (ADC inputs, timed at the pin)

The remaining insertion above 350 ps is in the tree's six levels and the repeater that the builder
puts on the long wire from the OR3 at the south edge to the root of the register tree. Moving the
large clock gates next to the mux, so that gated branches share the trunk, is the next step; it
was not tried.
