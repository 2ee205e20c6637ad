ECO on the routed database
==========================

The ECO stage closes the last setup and hold misses of the routed database by threshold-voltage
swaps alone. ``make eco`` copies the base flow's results up to detailed routing into the flow
variant ``eco``, extracts the parasitics in a session that writes no database
(``flow/extract_spef.tcl``), runs rounds of timing and swaps (``flow/eco_rounds.sh``), and then runs
the flow's fill and final stages on the swapped database. ``make signoff`` runs it and signs off the
variant's ``6_final.odb``.

ASAP7's SLVT, LVT and RVT flavors of a cell share footprint and pin shapes. Their LEF macros differ
only in the implant layer of the obstruction (``RVTN`` against ``SLVTN``, say), so a swap moves no pin
and leaves every wire valid. The stage therefore needs no detailed routing, which is where both
earlier forms of the ECO failed (below).

How a round works
-----------------

1. Each of ``wide``, ``narrow`` and ``shift`` is timed at the slow and at the fast corner, six OpenROAD
   sessions side by side (``flow/eco_timing.tcl``). A session loads one corner's Liberty and one
   mode's SDC, as sign-off does, with the extracted SPEF, propagated clocks and the 10% SRAM derates.
   One mode a session is forced by the SDC helper, and one corner a session avoids the mixed latency
   of the generated clock ``core``. The kit's flop library is read from the copies that the views
   use, without the clock gate's arc condition, so that the core registers behind the scan branch and
   the unit gates are clocked in ``shift`` as sign-off clocks them.
2. Each session writes the worst setup and hold slack at every cell output, the drivers of pins over
   their slew limit, and for every failing endpoint the cells of its data path back to the launching
   register.
3. ``flow/eco_swap.tcl`` takes each failing endpoint at its worst mode and corner, worst first. On a
   hold path it moves cells one flavor slower (SLVT to LVT, LVT to RVT) where the cell's setup slack
   over all sessions exceeds 40 ps; on a setup path it moves cells one flavor faster where the hold
   slack exceeds 10 ps, and then the capture register. It counts about 3 ps a hold swap and 2 ps a
   setup swap, and moves each cell at most once a round. A path whose cells are all spent takes the
   leaf buffer on its launch register's clock (hold) or its capture register's clock (setup) one
   flavor slower, where that buffer drives registers only and each of them keeps 15 ps of setup at
   its output and 10 ps of hold at its inputs. A slew driver moves one flavor faster. Every swap is
   logged.
4. The rounds stop when nothing fails, when a round finds nothing to swap, or after twelve rounds
   (eleven of swaps). What is left is judged by sign-off.

The launching flops are candidates too: the scan flops are LVT, so an RVT swap slows their
clock-to-output.

Run on the routed database of 40a1501
-------------------------------------

``make final`` from an empty build folder on commit 40a1501, then ``make eco`` on commit 92613ab.
Figures from the stage's sessions in ps, failing endpoints in brackets. Sign-off of the result read
the same figures to within 0.4 ps (runs/signoff.rst).

.. list-table::
   :header-rows: 1

   * - round
     - wide setup, SS
     - wide and narrow hold, FF
     - shift hold, SS
     - shift hold, FF
     - slew
     - swaps
   * - 1 (routed database)
     - -10.6 (50)
     - -2.2 (8)
     - -89.6 (11)
     - -71.2 (65)
     - -55.8
     - 75 faster, 97 slower, 1 slew driver
   * - 2
     - -1.3 (3)
     - +0.2
     - -65.2 (9)
     - -62.9 (24)
     - -46.5
     - 3 faster, 6 slower
   * - 3
     - -0.5 (2)
     - +0.2
     - -65.2 (9)
     - -62.9 (22)
     - -46.5
     - 2 faster, 1 slower
   * - 4
     - +0.0
     - +0.2
     - -65.2 (9)
     - -62.9 (22)
     - -46.5
     - 2 slower
   * - 5
     - +0.0
     - +0.2
     - -65.2 (9)
     - -62.9 (22)
     - -46.5
     - stopped after four rounds of swaps

Against the routed database 184 cells changed flavor: 71 RVT or SLVT cells and 8 LVT cells faster
for setup, one placement buffer to SLVT for slew, and about 100 cells slower for hold, most of them in
the two FIFOs and the output packer on the ``shift`` paths and the flops of the capture buffer's SRAM
write data. The ``shift`` output hold into ``smp_data`` and the ``cfg_data`` hold into the config FIFO
closed this way (output buffers and the port input buffers to RVT). At the slow corner, hold in
``wide`` and ``narrow`` stayed at +20.9 ps, and setup at +45.5 ps (``narrow``) and +609.1 ps
(``shift``). The stage took 33 minutes: one minute of extraction, five rounds of about five minutes,
and six minutes of fill and final stage.

What the swaps could not close:

- Hold in ``shift`` on the synchronizer first stages from the baseband tree into the core tree
  (``rd_gray`` into ``u_read_pointer.stage_0``, ``wr_gray`` into ``u_write_pointer.stage_0``), about
  65 ps. The trees are clocked up to 154 ps apart in ``shift`` (runs/clock_tree.rst), and the paths
  hold only a flop and one inverter, which are RVT after the first round.
- The slew on ``place18407``'s net: SLVT took it from 376 to 366 ps at SS, against 320. The net has
  110 loads and needs a buffer tree.

Setup in ``wide`` is left at +0.002 ps and hold at FF at +0.25 ps: the stage swaps until nothing is
negative, with 2 ps of aim, and no more.

An earlier run of the stage on the same database, before its sessions read the library copies,
stopped after three rounds with nothing failing, because in ``shift`` it saw the baseband registers
alone (hold +20.9 ps at SS against sign-off's -89.2 ps). Sign-off of the base database found it.


Release run (768b8de)
---------------------

``make signoff`` from a clean checkout of 768b8de. Figures from the stage's sessions in ps, failing
endpoints not counted; round 4 swapped nothing, so the stage ended there.

.. list-table::
   :header-rows: 1

   * - round
     - wide setup, SS
     - wide and narrow hold, FF
     - shift hold, SS
     - shift hold, FF
     - swaps
   * - 1 (routed database)
     - -10.3
     - +1.7
     - -30.6
     - -17.2
     - 13 faster, 46 slower
   * - 2
     - -8.6
     - +1.7
     - -7.8
     - -9.6
     - 5 faster
   * - 3
     - -0.1
     - +1.7
     - -7.8
     - -9.6
     - 1 faster
   * - 4
     - +1.8
     - +1.7
     - -7.8
     - -9.6
     - none

From round 2 on, the 48 remaining ``shift`` hold paths had no cell left to swap: each cell on them was
already the slowest flavor, or slowing it would cost setup. They are ``cfg_data`` into the config
FIFO words, the core-to-baseband synchronizer first stages and the flush synchronizers, paths into
the baseband tree, which runs behind the core tree in ``shift`` (runs/clock_tree.rst). Sign-off read
them 2 to 4 ps worse than the stage's sessions (-11.9 ps at SS, -11.8 ps at FF) and read setup in
``wide`` the same (+1.8 ps).

The earlier closing run's ECO (02972ad)
---------------------------------------

``make signoff`` on 02972ad ran the ECO stage with eight rounds allowed. Worst slack per round in
ps, from the stage's timing sessions (flow/eco_timing.tcl on the extraction before the swaps):

.. list-table::
   :header-rows: 1

   * - round
     - setup ``wide`` SS
     - hold ``shift`` SS
     - hold ``shift`` FF
     - swaps after the round
   * - 1
     - -19.5 (63 paths)
     - -13.4 (1 path)
     - -10.7 (1 path)
     - 1 slower, 73 faster
   * - 2
     - -13.3 (16)
     - +0.2
     - -6.9 (1)
     - 4 faster
   * - 3
     - -7.5 (8)
     - +0.2
     - -6.9 (1)
     - 2 faster
   * - 4
     - -0.2 (1)
     - +0.2
     - -6.9 (1)
     - none: no cell left to swap

Two paths were left without a candidate. Setup in ``wide`` at SS into
``u_canceller.u_basis.u_product_rows_i_q.g_bit[177].g_live.held_q`` (-0.2 ps), the endpoint that was
also the worst in the core_scan trial's round 1 (-19.2 ps): no cell on it had a faster flavor with
15 ps of hold room. Hold in ``shift`` at FF from ``scan_in[2]`` through ``scan_input_buffer_2`` into
the SI pin of chain 2's first flop (-6.9 ps): the buffer is the only cell on the path and was already
swapped to the slowest flavor in round 1. On the globally routed database under the placement
estimate the same path read +30.9 ps at FF (``make report-path``): the estimate gave the wire from
the buffer to that flop 65.1 ps at a slew of 218.7 ps, and routing made it far faster.

The capture register
--------------------

The setup path that the earlier closing run's ECO (02972ad) left, into
``u_canceller.u_basis.u_product_rows_i_q.g_bit[177].g_live.held_q``, had only SLVT cells between its
registers, and its capture register was an LVT ``SDFHx1``. flow/eco_timing.tcl listed the cells that
drive the path, back to the launching register, so a capture register never took a faster flavor.
``make report-path`` on that run's final database with the SS SPEF (``wide``, SS):

.. code-block:: text

         54.8    0.2 1078.4 ^ u_canceller.u_basis.u_product_rows_i_q.g_bit[177].g_live.held_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                     1078.4   data arrival time
  ...
               -30.9 1078.2   library setup time
                     1078.2   data required time
                       -0.2   slack (VIOLATED)

In the kit's SS tables the ``SDFHx1`` setup time at D is 25.8 ps in LVT and 21.4 ps in SLVT, at the
smallest slews. Its hold time grows by about 4 ps. flow/eco_timing.tcl now also writes each
register's worst hold slack at its data inputs, and flow/eco_swap.tcl gives a setup path that its own
cells leave short a faster capture register, where both that slack and the slack at the register's
output keep the 15 ps guard.

On a copy of 02972ad's final database with its SPEF (eco_timing in ``wide`` at SS, ``wide``
at FF and ``shift`` at FF, then one eco_swap), the register took ``SDFHx1_ASAP7_75t_SL``. The worst setup
slack in ``wide`` at SS went from -0.2 to +0.07 ps, with no setup path failing. The hold slack at the
register's inputs went from 19.0 to 17.6 ps at FF. Hold in ``shift`` at FF stayed -7.1 ps, on the
``scan_in[2]`` path that the flow now repairs (runs/clock_tree.rst). The ``wide`` SS figure comes
from a complete session. The ``shift`` FF session stopped with an error when its script was edited
under it, after it had written the worst slacks and that register's line, so the two FF figures rest
on a session that did not finish. The swap on a database outside the flow is a trial; the next
``make signoff`` runs it in the ECO stage.

A setup path that ends at an output port has no capture register; the first form of the step looked
for an instance named ``.`` there and would have stopped on FLW-33. The step now skips such paths
(9119e7c). One eco_swap on a copy of 02972ad's final database, with the ``wide`` SS and ``shift`` FF
timing files and a made-up failing path to ``scan_out[4]``, swapped that path's launch register and
went on. The closing run's ECO met no failing path that ended at a port (85 path lines read), so this
guard has not acted in a full run.

The closing run's ECO (da1ce96)
-------------------------------

``make signoff`` on da1ce96 ran the ECO stage with the capture-register swap. Worst slack per round
in ps, from the stage's timing sessions on the extraction before the swaps; no hold path failed in
any mode at SS or FF in any round:

.. list-table::
   :header-rows: 1

   * - round
     - setup ``wide`` SS
     - hold, every mode, SS / FF
     - swaps after the round
   * - 1
     - -18.9 (65 paths)
     - +24.8 / +2.8
     - 93 faster, 20 of them capture registers
   * - 2
     - -9.5 (13)
     - +24.3 / +2.8
     - 3 faster
   * - 3
     - -6.3 (7)
     - +24.3 / +2.8
     - 1 faster
   * - 4
     - +0.01
     - +24.3 / +2.8
     - none: no path fails

Sign-off on the final database read the same figures: setup in ``wide`` at SS +0.01 ps, hold +2.8 ps
at FF (runs/signoff.rst). The 20 capture registers were all swapped in round 1: 16 in the canceller's basis
product rows, 3 in the LMS engine's and one tap register. The stage stops once no path fails, so it leaves no margin
of its own.

The ECO on the core_scan trial
------------------------------

The routed database of the core_scan trial (runs/clock_tree.rst) went through the ECO stage's steps
by hand: extraction, then flow/eco_rounds.sh with five rounds, as ``make eco`` ran them then (working
tree of the trial, 2 threads a session). Worst slack per round, in ps:

.. list-table::
   :header-rows: 1

   * - round
     - setup ``wide`` SS
     - hold ``shift`` SS
     - hold ``shift`` FF
     - swaps after the round
   * - 1
     - -19.2 (45 paths)
     - -6.4 (91 paths)
     - -6.2 (126 paths)
     - 21 slower, 45 faster
   * - 2
     - -13.3 (17)
     - +2.4
     - -1.5 (9)
     - 5 faster
   * - 3
     - -6.5 (10)
     - +2.4
     - -1.5 (9)
     - 3 faster
   * - 4
     - -2.0 (3)
     - +2.4
     - -1.5 (9)
     - 1 faster
   * - 5
     - -0.4 (1)
     - +2.4
     - -1.5 (9)
     - none (last round)

Each round moves a cell one flavor at most and stops on a path once the swaps are estimated to
cover it, so a path that needs several flavor steps takes several rounds; five rounds of timing
gave four of swaps and left one path. ``make eco`` now runs eight. The trial's ``shift`` hold paths
left at FF are ``cfg_data`` into the config FIFO words, whose flow budget the closing run corrects.

The hold guard (run of 0c16531)
-------------------------------

The clean run of 0c16531 (runs/signoff.rst) routed with -19.3 ps in ``wide`` at SS and -3.2 ps of
hold at FF. Its ECO took setup to -13.3, -11.6, -7.2 and -2.1 ps in five rounds of swaps (206 faster
for setup, 2 slower for hold, 1 for slew; hold +0.39 ps at FF from the second round on), and then
stopped: ``no cell to swap on the max path to
u_canceller.u_basis.u_product_rows_q_q.g_bit[66].g_live.held_q$_DFF_P_/D (-2.0631 ps)``, and the
next round swapped nothing.

Cause, read with ``make report-path`` at SS in ``wide`` on the ECO's database and SPEF: every cell
of the path was SLVT and so was its capture register, but the launch register,
``u_canceller.u_basis.g_power[1].square_rows_q1[39]``, was an LVT SDFHx1 (78.6 ps from clock to
QN). Its worst hold slack at FF through the register was 12.4 ps, and a faster flavor needs more
than the ECO's hold guard of 15 ps. The launch clock also came 74 ps after the capture clock (its
leaf behind ``clknet_5_7_0_core_regs``, 27.1 ps of wire), which is what left the path short.

Trial, on a copy of that database with the same SPEF and the ECO's own timing sessions: the launch
register swapped to SLVT by hand gave setup through it -2.06 to +13.7 ps at SS (15.8 ps) and hold
through it 12.4 to 6.9 ps at FF (5.5 ps). Setup in ``wide`` at SS moved to -0.18 ps, on the next path
from ``square_rows_q1[35]``, an LVT launch register with 19.8 ps of hold room, which the ECO would
take in its next round. With that register swapped as well, the same sessions read +0.07 ps in
``wide`` at SS and no failing path at FF. The worst hold at FF stayed +0.39 ps.

Fix (flow/eco_swap.tcl, 53de7c9): the hold guard is 10 ps, which covers a register's 5.5 ps and
leaves 4.5 ps; hold is timed again in every mode at FF in the next round, which makes any cell it
fails slower. The ECO was then run again on the same routed database (runs/signoff.rst):

.. list-table::
   :header-rows: 1

   * - round
     - guard 15 ps: ``wide`` SS setup (ps)
     - guard 10 ps: ``wide`` SS setup (ps)
     - FF hold, both (ps)
   * - 1
     - -19.3 (129 paths)
     - -19.3 (129 paths)
     - -3.2
   * - 2
     - -13.3
     - -13.3
     - +0.39
   * - 3
     - -11.6
     - -11.6
     - +0.39
   * - 4
     - -7.2
     - -7.2
     - +0.39
   * - 5
     - -2.1
     - -0.85
     - +0.39
   * - 6
     - -2.1, nothing to swap
     - +0.07, no failing path
     - +0.39

Swaps in all: 206 faster for setup with the old guard, 213 with the new, 2 slower for hold and one
driver for slew in both. Sign-off on the result passed slack in every mode and corner.

Seen and left: the one guard serves three places in flow/eco_swap.tcl, the cells of a setup path,
a faster capture register (against the hold room at its data inputs as well) and slew drivers. The
5.5 ps was measured for a launch register's clock-to-output change only; a capture register's
longer hold time under SLVT was not measured against the 10 ps. Each round times hold again in every
mode at FF, and sign-off's hold passed, but the guard is not derived per cell from the library.

Leaf clock buffers (4fa9276, 951aacd)
-------------------------------------

``make signoff`` on 4fa9276 ran the stage of that commit on its new routed database. After two
rounds of swaps hold at FF stood at -0.74 ps on four paths into capture bank 2's write-data pins
(``wd_in[0]``, ``[3]``, ``[4]`` and ``[7]``, an estimate on the typical-only SRAM model), and every
cell on them was RVT already: seven ``BUFx2`` hold buffers, one ``INVx1`` and the ``SDFHx1`` write-data
register. Setup in ``wide`` at SS stood at -9.5 ps after four rounds, on LMS basis product rows fed
from ``square_rows_q1[62]`` through a trunk of about 20 cells, with a third of each round's paths
left without a candidate. Three setup swaps on the worst path had gained 1.1 ps in round 2, against
the 18 ps the stage had counted on. That run was stopped in its fourth round.

The write-data registers of bank 2 hang on one leaf buffer (``BUFx16f``, SLVT) with nothing else on
it, and the product rows on leaves of about 30 registers each. A leaf buffer one flavor slower delays
its registers by about its own delay change, 5.3 ps at SS and 2.1 ps at FF for ``BUFx16f`` from SLVT
to LVT at 46 fF in the kit's tables. Since 951aacd a path whose cells are spent takes that swap: a
hold path on its launch register's leaf, a setup path on its capture register's leaf, where the
buffer drives registers only and each keeps 15 ps of setup at its output and 10 ps of hold at its
inputs. Setup swaps now count 2 ps a stage at SS, so a round moves more cells of a long path.

The stage of 951aacd on the same routed database, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - round
     - setup, ``wide`` SS
     - hold, FF
     - swaps after it
   * - 1
     - -27.1 (108)
     - -7.27 (34)
     - 34 slower, 370 faster
   * - 2
     - -11.6 (7)
     - -0.74 (4)
     - 1 slower, 15 faster, the bank 2 write-data leaf and one product-row leaf among them
   * - 3
     - -5.6 (3)
     - +0.33
     - 4 faster, the same product-row leaf to RVT among them
   * - 4
     - -4.7 (1)
     - +0.33
     - 1 faster
   * - 5
     - -2.7 (1)
     - +0.33
     - 1 faster
   * - 6
     - +0.06
     - +0.33
     - none, no failing path

Three leaf buffers moved in all: ``clkbuf_3_2_0`` of bank 2's write gate to LVT for hold, and
``clkbuf_leaf_87`` of the LMS datapath clock to LVT and then RVT for setup. The later commit 042758d
moves the two leaf rules into one procedure; on the first two rounds' timing files it logs the same
swaps as 951aacd, line for line.

Seen and left: the 15 ps guard and the 2 ps count come from the kit's tables and from one path, not
from a measurement over many leaves. The margins stay thin, +0.06 ps of setup and +0.33 ps of hold,
because the stage stops as soon as nothing fails.

Register skew rules (trial on 4fa9276's routed database)
--------------------------------------------------------

The layout of 4fa9276 signed off and missed the requirements' register skew of 80 ps in the own
clock-tree check (runs/clock_tree.rst). Its trees are balanced in the body and spread at both ends,
and in ``shift`` the baseband tree arrives early at FF. Both can be moved without any wire, by
flavor. Each round's timing session now also reads the rising clock arrival at every register,
without the derates as the check reads it, and writes the bounds of each tree as the skew is judged
(core and baseband in ``wide`` and ``narrow``, both as one in ``shift``), of each root's registers
(core or baseband) and of each leaf's registers. While a tree spreads over ``ECO_SKEW_TARGET`` (76
ps, the Makefile: the requirements' 80 ps less 4 for what the final stage's extraction and fill may
move), the swap stage applies two rules after the timing swaps:

* **Shift delay chain.** Where the skew over both trees in ``shift`` at the worse corner is over
  the target, the stages of the delay chain on the baseband selector's scan input
  (flow/shift_balance.tcl) take the next slower or faster flavor, as many as leave the least skew,
  with BUFx4's flavor steps from the platform's Liberty tables (5.76 fF, 40 ps input slew: 9.6 ps at
  SS and 4.0 at FF from LVT to RVT, -5.7 and -2.5 ps to SLVT). The chain moves one way only. The
  chain acts in ``shift`` alone.
* **Early leaves.** A leaf buffer whose earliest register arrives more than the target ahead of its
  tree's latest takes the next slower flavor, where its own latest register stays more than one step
  ahead of its tree's latest in every mode and corner (so no tree's latest arrival moves), and its
  registers keep the step plus 5 ps of setup room at their outputs and plus 3 ps of hold room at
  their data inputs at each corner. The steps are BUFx16f's at 92 fF in the tables, rounded up: 10
  ps at SS and 4 at FF to LVT, 14 and 5 to RVT. A register that a corner leaves untimed blocks the
  swap; the tree's dummy loads (``clkload*``) do not count. In ``shift`` the rule reads the baseband
  arrivals as the chain's step of that round moves them.

The rounds go on while a tree spreads over the target, and stop when a round swaps nothing. A round
whose sessions leave a mode and corner without its file now stops the stage (seen to fail with five
of six files from a stand-in for ``make``).

Trial: ``flow/eco_rounds.sh`` on a copy of the ECO's routed database of 4fa9276 (after its timing
swaps) with its SPEF, the flow of this change, 2 threads a session, 9.9 minutes. Register skew over
each tree, ps:

.. list-table::
   :header-rows: 1

   * - round
     - ``wide`` core SS / FF
     - ``shift`` SS / FF
     - worst setup ``wide`` SS / hold FF, SS
     - skew swaps after it
   * - 1
     - 83.5 / 82.3
     - 97.6 / 104.2
     - +0.06 / +0.33, +23.8
     - 5 chain stages to RVT, 38 leaves (3 without a candidate)
   * - 2
     - 78.3 / 80.3
     - 78.3 / 90.9
     - +0.06 / +0.31, +23.8
     - the last chain stage, 15 leaves (4 without)
   * - 3
     - 78.3 / 80.3
     - 78.3 / 86.7
     - +0.06 / +0.31, +20.6
     - 4 leaves (7 without)
   * - 4
     - 78.3 / 77.1
     - 78.3 / 86.7
     - +0.06 / +0.31, +18.9
     - none; the stage stops

An earlier form of the leaf rule alone, without the chain rule and with one step of 10 ps at SS and
4 at FF for both flavors (22774fd), took ``wide`` to 78.3 and 77.1 ps in the same trial but left
``shift`` at 88.3 and 101.0 ps after two rounds of swaps; that gap led to the chain rule.

The round 1 figures equal the check's on that run's final database (83.5 ps at SS in ``wide``, 104.2
ps at FF in ``shift``). Five chain stages moved the baseband tree 41.2 ps at SS and 13.2 ps at FF
(with that round's leaf swaps), where the tables gave 48 and 20: the chain scales about three times
as much at SS as at FF, and the core tree 1.4 times, so once the baseband tree sits inside the core
tree at SS (412.1 to 443.8 ps against 377.2 to 455.5) the chain can no longer lift its early end at FF
(243.8 ps, against the core tree's 253.4). In ``wide`` at SS the earliest leaf left,
``clkbuf_leaf_189_core_regs`` (268.96 ps), has 9.7 ps of setup room at its registers' outputs, less
than the step and margin.

On the layout of 59ac61e the rules found no tree over the target in any round and swapped nothing
(runs/signoff.rst).

Seen and left: the steps and margins come from the kit's tables for one cell at one load and from
this one trial, not from a measurement over the leaves moved; the leaf rule never makes a leaf
faster, so a tree whose latest leaf sets the skew is helped only from its early end.

Earlier forms
-------------

Two earlier forms repaired with buffers and resizing on extracted wires and routed the touched nets
again, first before and then after the extraction moved into a session of its own (OpenROAD bug
report 11471 on GitHub: ``extract_parasitics`` re-encodes the wires it measures). On the clean
checkout of 8229239 the first reached 1,011,640 router violations eleven minutes in, from
extraction-damaged wires on untouched nets. On the fifth placement the second repaired to +6.4 ps setup
and +10.0 ps hold (estimates, 77 hold buffers, 696 cells new, moved or resized, 1,392 nets without
wires); its routing went from 1,513 violations to 342 in two passes, in 38 GB, and stopped in the
third on ``[ERROR DRT-1231] Pin u_config_parser.u_decoder.g_staging\[4\].word\[22\]$_DFF_P_/SI does
not have access point``, 65 minutes in. The pin belongs to an untouched flop. The marker database of
that run was lost with its machine before it was read, so the cause was not found; a neighbour that
the ECO's legalization moved against the flop is the likeliest reading, not a confirmed one. The
retry that clears the wires of the cells the message names was written but never ran. That form was
dropped for the threshold-voltage swaps, which need no routing.
