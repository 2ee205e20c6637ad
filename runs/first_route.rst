First route
===========

The second placement (RTL of commit 40e878c, flow of commit 5719402)
was taken through the clock tree, repair and global routing with the committed flow, and into
detailed routing, which was in its third pass when the session ended. No GDS and no sign-off run came
of it.

Clock tree and repair took 34 minutes. Setup repair went from WNS -164.9 ps to -28.6 ps in 280
iterations and then stalled there over the next 180 iterations, with 5% of the failing endpoints
in its scope. Hold repair inserted 7,328 buffers, most of them in front of the SRAM inputs (about
860 pins with the model's 50 ps hold) and the ADC inputs, which are timed against the clock at the
pin and need about the insertion delay on each input path. After the final legalization the
estimate read setup WNS -19.1 ps, TNS -714.5 ps, and hold +6.5 ps.

Global routing found no overflow, at 18.8% of the capacity, and its repair took another 47
minutes: setup from -66.0 ps (the global-route parasitics read 47 ps worse than the placement
estimate) to -32.5 ps with TNS -1,722 ps over 508 endpoints, and 819 more hold buffers. The layers
were unevenly used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              814296        346192           42.51%             0 /  0 /  0
   M3             1132867        388307           34.28%             0 /  0 /  0
   M4              870578        144656           16.62%             0 /  0 /  0
   M5              981590         32776            3.34%             0 /  0 /  0
   M6              707507         76116           10.76%             0 /  0 /  0
   M7              757424          1172            0.15%             0 /  0 /  0

The first pass of detailed routing took 38 minutes at 8 threads (32 GB) and ended with 29,502
violations, almost all on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   1642      0    200      0     57
   Metal Spacing      121      0    724      0   1386      0     34
   Recheck             27      0   6958      0   4057      0    557
   Short                0      2   2661     72    417     11     36
   eolKeepOut           0      0   9153      0    672      0    241

The second pass took 46 minutes and brought the count to 3,317 (1,332 end-of-line keep-out and
376 rechecks on M2, 433 spacing on M3); the third pass was running when the session ended.

The stock layer adjustment of 0.25 on every layer is the cause to answer first: it leaves the
cheap lower layers full while M5 to M7 stand nearly empty. flow/fastroute.tcl holds M2 back at
0.6, M3 at 0.5 and M4 at 0.3, with 0.15 above, and is read before global routing
(PRE_GLOBAL_ROUTE_TCL) so that placement keeps the stock figures. Tried at global route only, on
the same clock-tree database without repair, it moved demand up with no overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - demand, stock
     - demand, grt_layers.tcl
   * - M2
     - 346,192 (42.5%)
     - 222,579 (56.0% of the reduced capacity)
   * - M3
     - 388,307 (34.3%)
     - 331,323 (44.0%)
   * - M4
     - 144,656 (16.6%)
     - 231,501 (29.7%)
   * - M5
     - 32,776 (3.3%)
     - 90,387 (8.2%)
   * - M6
     - 76,116 (10.8%)
     - 107,194 (13.3%)

Whether it shortens detailed routing is for the next run to show.

An earlier attempt on the first placement (tree e3 of runs/clock_tree.rst, hold repair only) had
inserted 10,495 hold buffers and was stopped at half of the first detailed-routing pass (6,097
violations) to free memory for this run.

Not run: detailed routing to the end, fill, the final report, GDS, `signoff run` in any mode, and
the own checks on a routed database.
