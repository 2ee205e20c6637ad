First placement
===============

The whole design at ``TAPS`` = 4, with the datapath RTL as it stood between commits c483de4 and
c29c4a2, went through synthesis, the floorplan, the power grid, scan swap,
global placement with scan stitching, and detailed placement (``make place``, 8 threads). The
outline came out at 254.0 x 170.1 um from 14,667 um2 of cells and 8,427 um2 of SRAM at 54%, and
the placed design holds 111,549 cells at 57.8% utilization. Global placement took 12.8 minutes.
The floorplan check passed: keep-out empty, pins on their edges, macros R0 or MY, M2 to M7.

Scan gave 15,144 scan flops in eight chains. The seven ``core`` chains hold 2,056 or 2,057 flops
each, and the ``bb_clk`` chain 751. Because no chain may cross between the two trees, the eight
chains cannot be balanced within 10%.

Timing in ``wide`` at the slow corner, with the placed parasitics and ideal clocks
(``constraints/wide.sdc``, OpenROAD after ``estimate_parasitics -placement``)::

   worst slack max -113.82
   tns max -91445.79

   u_lms_engine.u_fir.g_tap[0].u_multiplier.pair_qi_q[16]$_DFF_P_/D   780.35  894.17 -113.82 (VIOLATED)
   u_lms_engine.u_fir.g_tap[0].u_multiplier.pair_qi_q[6]$_DFF_P_/D    785.17  898.44 -113.27 (VIOLATED)

The worst path starts at the training reference select in the LMS engine, which fans out through
five buffers to the Booth digits of every tap multiplier, and then runs through the first
multiplier stage. The baseband paths have 118 ps to spare. The target for this stage is a WNS no
worse than -42 ps in ``wide``, so the placed timing is open. The select needs its own register copy
per multiplier, and the first multiplier stage one compression level less, before the next
placement.

In ``narrow`` (``constraints/narrow.sdc``, same database and setting) the worst slack over all
groups is +74.4 ps, which is the group of bounded crossings into the configuration decoder. The
``core`` paths have +549 ps in ``narrow``.

The CI target, run on a clean checkout of the later RTL with an empty home folder, rebuilt the flow
through detailed placement. It gave a die of 257.5 x 172.3 um and 15,273 scan flops in chains of
2,074 or 2,075 (core) and 751 (``bb_clk``), and the floorplan and constraint checks passed. Its
synthesis counted 115,049 cells (15.8% SLVT) and placement 117,621. Timing after detailed
placement, per clock (slow corner, ideal clocks, no timing repair yet):

.. list-table::
   :header-rows: 1

   * - mode, clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - wide, core
     - -106.4
     - -70,252
     - 1,868
   * - wide, bb_clk
     - +109.0
     - 0
     - 0
   * - wide, adc_w (ADC inputs)
     - +683.7
     - 0
     - 0
   * - crossing and asynchronous-input bounds
     - +109.4
     - 0
     - 0
   * - narrow, core
     - +549.0
     - 0
     - 0

The failing endpoints lie in the canceller (759), the LMS engine (602), the output packer (237),
the configuration parser (226) and the band splitter (44). The worst path now runs from the
canceller's reference select (``upper_pipe[0]``) into the first stage of the tap-0 multiplier, a
high-fanout select in the same stage as the Booth digits. The flow part of ``make ci`` took 34.5
minutes, over the 20-minute aim.
