Second placement: RTL timing fixes
==================================

The first placement of the committed RTL failed 1,868 ``core`` endpoints in ``wide`` at the slow
corner, in five units. The paths fell into three kinds, each fixed in the RTL without changing a
latency or an output bit.

The core reset left the last stage of its synchronizer as one net for the whole core and entered
the enable logic of wide register banks, so the output packer's FIFO storage (-32.4 ps) and the
configuration parser's staging words (-62.8 ps) failed on reset fanout. The last stage is now
duplicated once per unit, all copies release on the same edge, and the staging words have no
reset (they are read only with ``set_write_valid``).

In the canceller a reference select with a fanout of 58 fed the operand multiplexers in front of
the Booth encoders (-106.4 ps). Both references' taps are now encoded first and only the digits
are selected, by 32 copies of a select loaded one cycle ahead. The LMS engine takes its digits
from registers, its error signs are registered per tap, and the first stage of the multipliers and
of the square tree is one level shallower. In the band splitter the phase select of the halfband
folds is copied per lane and the final add of the channel filter is split at the rounding point.

Each unit placed alone (``make unit-place``, ``make unit-timing``) met 833 ps before the block was
placed again: canceller WNS +61.1 ps (was -36.9), LMS engine +62.2 ps (was -21.3), band splitter
+115.4 ps.

The block, commit 40e878c, placed with ``make place`` and timed at the slow corner with ideal
clocks and placement parasitics (build/report_modes.tcl, not committed):

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (committed RTL)
     - second placement (40e878c)
   * - wide ``core`` WNS
     - -106.4 ps
     - -105.0 ps
   * - wide ``core`` TNS
     - -70,252 ps
     - -10,521 ps
   * - failing endpoints
     - 1,868
     - 332 (LMS engine 306, canceller 26)
   * - narrow ``core`` WNS
     - +549.0 ps
     - +530.5 ps
   * - hold, ideal clocks
     - not run
     - +29.9 ps
   * - cells at synthesis
     - 115,049
     - 106,840
   * - placed cells, utilization
     - 117,621, 57.8%
     - 104,016, 56.7%
   * - SLVT share after placement
     - 8.8%
     - 8.1%

The remaining paths all start at a replay select of the capture buffer (``g_bank[*].selected``)
and end in the LMS engine's square tree (``u_basis.square_rows_q1``) or tap-0 multiplier. About
265 ps of the 890 ps go in leaving the SRAM row: the select drives 16 fF and the replay multiplexer
output 16 fF of wire to the LMS engine. Placed alone, the same paths met with their 80 ps port
budget. The fix that keeps the loop at 7 cycles moves the operand rounding and saturation ahead of
the capture write, so that the replayed word is already the multiplier operand; it was not made
in this run.
