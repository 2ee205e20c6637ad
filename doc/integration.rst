Integration notes
=================

``aci`` cancels adjacent-channel interference in one Wi-Fi 7 receive chain. The chip places eight
copies, one per receive chain, and each copy has its own ADC clocks, baseband link, resets and scan
ports. The block is flat, in ASAP7, with ten SRAM macros, and is delivered as a hard macro with the
views listed under Views. The interface specification gives what the ports and registers do, and the
plan gives the structure, clocking and resets. These notes give what chip integration needs to
place, connect, power, time and test a copy.

Source run
----------

Every figure from a layout run stands in the tables under Figures, each naming the run that made it,
so that a new run replaces them in one place. The source run is the layout of 59ac61e
(runs/signoff.rst), whose RTL is that of 4fa9276: ``make eco`` from a clean checkout of that commit
with an empty build folder, whose ECO stage was run again at 6c8582b, then the views, sign-off and
the own checks on its final database. Sign-off gives SIGNOFF PASS on it, the own checks pass, and
the views under views/ are from it, with sign-off's ``rebuilt`` check passing. A clean ``make
signoff`` of 930af09 repeated it byte for byte in its final database and views, and 930af09 is
release 1.2 (doc/release.rst). Release 1.1 (e7ec661) has the four faults that 4fa9276 mends, and
release 1.0 (768b8de) is superseded; neither should be integrated.

Outline and layers
------------------

The outline is fixed in flow/floorplan.tcl. Coordinates in these notes are in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 259.20 x 173.34 um (44,929.7 um²)
   * - core
     - 257.04 x 171.18 um, 1.08 um inside the die on every side
   * - SRAMs
     - eight ``fakeram_256x64`` in one row along the north edge, two ``fakeram_256x128`` on the west
       edge below that row
   * - signal routing
     - M2 to M7
   * - supply grid
     - rails on M1 and M2, straps on M5 to M9
   * - signal pins
     - M5 on the south edge, M5 and M7 on the north edge, none on the east and west edges
   * - supply pins
     - ``VDD`` and ``VSS`` straps on M8 and M9

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
     - drives
   * - ``adc_w``
     - port ``adc_w``, ADC full rate
     - 833.333 ps (1.2 GHz)
     - ``wide``
     - ``core`` through the wide branch of the clock mux
   * - ``adc_n``
     - port ``adc_n``, ADC half-rate output
     - 1666.667 ps (600 MHz)
     - ``narrow``
     - ``core`` through the narrow branch of the clock mux
   * - ``core``
     - generated at the clock mux output, ``u_clock_mux.u_or/Y``
     - that of ``adc_w`` in ``wide`` and of ``adc_n`` in ``narrow``
     - ``wide`` and ``narrow``. In ``shift`` ``scan_clk`` reaches the same tree through the scan
       branch of the mux, and ``core`` is not defined.
     - every unit except the baseband halves of the two FIFOs
   * - ``bb_clk``
     - port ``bb_clk``, baseband
     - 1250 ps (800 MHz)
     - ``wide`` and ``narrow``
     - the baseband tree, from the baseband clock selector ``u_bb_clock``
   * - ``scan_clk``
     - port ``scan_clk``, tester
     - 5000 ps (200 MHz)
     - ``shift``
     - both trees, while ``test_mode`` is 1

``bb_clk`` is asynchronous to every other clock. ``adc_w`` and ``adc_n`` are exclusive past the mux
and asynchronous to each other at the mux's branch synchronizers. ``scan_clk`` never runs together
with the functional clocks, because ``test_mode`` is static. Data between ``core`` and ``bb_clk``
crosses through two-flop synchronizers and Gray-coded FIFOs, which the SDCs bound with
``set_max_delay 800 -ignore_clock_latency`` and no hold check.

The SDCs give each clock a setup uncertainty of 3% of its period (25, 50, 37.5 and 150 ps) and a
hold uncertainty of 8 ps, with 5% on-chip variation on cells and nets and 10% on the SRAMs, whose
Liberty view is typical only.

One tree serves ``core`` in all three modes. It is rooted at the OR3 of the mux, whose cells stand
in one row beside the ``adc_w`` and ``adc_n`` pins, so the ADC clocks reach the mux without a
buffer. The baseband tree is built separately from its selector. In ``shift`` the selector's scan
input passes a chain of BUFx4 stages that brings the baseband registers near the core registers'
arrival. The chain carries no clock in ``wide`` and ``narrow``.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay of a tree is the latest rising arrival at any of its register or SRAM clock
pins, measured from the clock's port (``adc_w`` in ``wide``, ``adc_n`` in ``narrow``, ``scan_clk``
in ``shift``, ``bb_clk`` for the baseband tree). checks/clock_tree measures it in every mode at the
slow, typical and fast corners, on the final layout's SPEF and without derates, together with the
register skew. The specification's limit is 350 ps at the slow corner in ``wide`` and ``narrow``,
mux included, because the front end times all eight chains against one figure. In ``shift`` the
figure is reported only. The copies share one layout, so their insertion differs by the chip's
wiring to each copy's clock pins and by on-chip variation.

The recorded figures are in the Clock tree table under Figures. Not every mode and corner was
recorded, and the table says where a figure is missing.

The ADC data are timed against the ADC clock at the pin. Every other port budget counts from the
mean arrival of its clock at the block's registers (see Port budgets). The Liberty views are written
with propagated clocks, so their arcs include the insertion delay.

Stopped clocks
~~~~~~~~~~~~~~

Outside a mode switch the unused ADC clock may stop. A stopped ADC clock must rest low from power-up
on. Each functional branch of the mux is an ICG cell, whose latch is transparent only while its
clock is low. A clock that rests high keeps the latch at its power-up value, which can hold ``core``
high and stop the block (design review, finding 13).

The scan branch is the same kind of ICG, on ``scan_clk`` with ``test_mode`` as its enable, so the
same rule applies to ``scan_clk`` while it is stopped. The interface specification states the rule
for the ADC clocks only.

Mode and clock switch
---------------------

``mode_narrow`` selects the mode, 0 for ``wide`` and 1 for ``narrow``. It is asynchronous. A
two-flop synchronizer on ``core`` takes it into the select register, which holds through the old
branch's last two pulses and can change again from the new branch's first pulse. The mux turns the
old branch off after its current pulse and turns the new branch on only after the new clock has seen
the old branch off, so no pulse is clipped (plan, Clock mux and switching). While the core reset is
active the pin drives the branch synchronizers directly, so the block starts in either mode with the
other ADC clock stopped.

The chip must keep to these rules:

- Both ADC clocks run from the change of ``mode_narrow`` until ``core`` runs on the new clock. The
  specification bounds a switch at 8 cycles of the slower clock (13.3 ns), counted from the later
  of its request and the completion of the switch before it. A reversal of ``mode_narrow`` in
  mid-switch waits for the first switch, so both clocks must run until 16 cycles (26.7 ns) after
  the first change or 8 cycles after the second, whichever is later. The measured durations are in
  the Clock switch table under Figures.
- ``mode_narrow`` does not change while ``rst_n`` is low or during the 16 ``core`` edges after it,
  because the pin drives the mux directly in that time and a reversal there could enable both
  branches.
- ``mode_narrow`` needs no timing relation to any clock. The SDCs bound its path to the
  synchronizers at 800 ps and give it no hold check.

``core`` stops during the gap of a switch. ADC samples that arrive in the gap are not taken, the
sample index and the mixing phases continue with the ``core`` cycles, and a training in progress is
aborted and the current coefficient set loaded.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - side
     - assertion
     - release
     - minimum low time
   * - ``rst_n``
     - core side, the clock mux included
     - asynchronous, active low. It turns both functional mux branches off, so ``core`` stops
       after the pulse in progress.
     - through the core reset synchronizer, which holds the core in reset for 16 ``core`` edges
       counted from the first edge after ``rst_n`` rises
     - 4 ns
   * - ``bb_rst_n``
     - baseband halves of the two FIFOs
     - asynchronous, active low
     - through the baseband reset synchronizer, which holds for 16 ``bb_clk`` edges
     - 4 ns

The plan (Resets) derives both minimum lengths. The derivation for ``rst_n`` counts two ``bb_clk``
edges, so it assumes that ``bb_clk`` runs during a core reset. Either reset may come alone or with
the other. ``test_mode`` changes only while ``rst_n`` is low. Release is resynchronized inside the
block, so the reset ports need no timing relation to any clock. The SDCs bound the paths from both
at 1000 ps and give them no hold check.

No stream port accepts a transfer while the logic behind it is in reset or in its flush.
``cfg_ready`` and ``smp_valid`` are low through a baseband reset and its 16 ``bb_clk`` edges, and
fall within 3 ``bb_clk`` cycles of a core reset. After every core reset the block sends one
``backoff_strobe`` with ``backoff_code`` 0 in its first cycle, and the sample stream restarts at
word 0. The interface specification gives what each reset does alone in mid-traffic.

Port budgets
------------

The budgets come from constraints/wide.sdc, narrow.sdc and shift.sdc. An input budget is the latest
(max) and earliest (min) arrival that the chip may present at the pin, and an output budget the time
that the chip takes after the pin, both in ps. Except for the ADC data, they count from the mean
arrival of the clock at the block's registers: sign-off's ``at_mean_arrival`` picks the register
nearest that mean as ``-reference_pin``. The chip therefore times these ports against the clock as
it arrives inside the block, as the Liberty views do.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock in ``wide`` and ``narrow``
     - ``wide``
     - ``narrow``
     - ``shift``, against ``scan_clk``
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - in
     - ``adc_w`` or ``adc_n``, at the pin
     - max 333.333 (40%), min 30
     - max 666.667 (40%), min 30
     - max 2000, min 0
   * - ``backoff_code``, ``backoff_strobe``
     - out
     - ``core``
     - max 416.667 (50%), min 0
     - max 833.333 (50%), min 0
     - max 2000, min 0
   * - ``smp_ready``, ``cfg_data``, ``cfg_valid``
     - in
     - ``bb_clk``
     - max 625 (50%), min 0
     - max 625 (50%), min 0
     - max 2000, min 0
   * - ``smp_data``, ``smp_valid``, ``cfg_ready``
     - out
     - ``bb_clk``
     - max 687.5 (55%), min 0
     - max 687.5 (55%), min 0
     - max 2000, min 0
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_en``, ``test_mode``
     - in
     - ``core``
     - max 333.333 (40%), min 0
     - max 666.667 (40%), min 0
     - max 2000, min 0
   * - ``scan_out[0]`` to ``scan_out[6]``
     - out
     - ``core``
     - max 333.333 (40%), min 0
     - max 666.667 (40%), min 0
     - max 2000, min 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - ``bb_clk``
     - max 500 (40%), min 0
     - max 500 (40%), min 0
     - max 2000, min 0
   * - ``mode_narrow``, ``rst_n``, ``bb_rst_n``
     - in
     - asynchronous
     - bounded inside the block (800 ps for ``mode_narrow``, 1000 ps for the resets), no hold
     - as ``wide``
     - as ``wide``

In ``wide`` and ``narrow`` the scan ports are timed against the functional clock of their chain.
``scan_en`` and ``test_mode`` are held at 0 there, and ``scan_clk`` is gated off and timed as data
only. Every budget assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

Pin positions
-------------

Pins sit on the die edge, 0.768 um apart within each group. Pin shapes are 0.024 x 0.2 um on M5 and
0.032 x 0.2 um on M7. The x positions below are the pin centres that flow/floorplan.tcl asks for,
and the LEF abstract holds the placed positions.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east
     - layer
     - x of the first and last pin (um)
   * - south
     - ``scan_clk``, ``test_mode``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for ``i``
       from 0 to 7
     - M5
     - 50.580 to 64.404
   * - south
     - ``rst_n``
     - M5
     - 116.160
   * - south
     - ``adc_i[11]`` down to ``adc_i[0]``, ``adc_valid``, ``adc_w``, ``adc_n``, ``mode_narrow``,
       ``adc_q[0]`` up to ``adc_q[11]``
     - M5
     - 119.232 to 139.968, centred on the die (``adc_w`` at 129.216, ``adc_n`` at 129.984)
   * - south
     - ``backoff_strobe``, ``backoff_code[5]`` down to ``backoff_code[0]``
     - M5
     - 199.984 to 204.592, just west of the keep-out
   * - north
     - ``smp_data[0]`` up to ``smp_data[63]``, ``smp_valid``, ``smp_ready``, ``cfg_data[0]`` up to
       ``cfg_data[63]``, ``cfg_valid``, ``cfg_ready``, ``bb_rst_n``, ``bb_clk``
     - M5 and M7 in turn, M5 first
     - 155.056 to 257.200
   * - east, west
     - none
     -
     -

Power and supply
----------------

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` come in on the M8 and M9 straps, which are the block's supply pins
(flow/pdn.tcl). The straps run in pairs of ``VDD`` and ``VSS``, and the LEF abstract holds their
exact positions.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - space within a pair
     - pair pitch
     - offset of the first strap
     - role
   * - M9
     - vertical
     - 1.6 um
     - 2.0 um
     - 21.6 um
     - 5.0 um
     - supply pins
   * - M8
     - horizontal
     - 1.6 um
     - 2.0 um
     - 21.6 um
     - 5.0 um
     - supply pins
   * - M7
     - vertical
     - 0.544 um
     - 3.056 um
     - 21.6 um
     - 5.528 um
     - under the M9 straps only, joins M6 to M8
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - 0.513 um
     - grid
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - 0.3 um
     - grid, joined to the SRAMs' M4 supply pins
   * - M1, M2
     - horizontal
     - 0.018 um
     -
     - 0.54 um
     -
     - rails along the rows

Power
~~~~~

Sign-off measures power on the final netlist with its extracted parasitics, over the bench's
workload run (``+test=workload``), with the ``wide`` constraints at the typical corner. To each SRAM
instance it adds the specification's budget of 5 mW per SRAM at 1.2 GHz ([power] ``macro_mw`` in
signoff/aci.limits.toml), on top of what the typical-only fakeram model states, so the SRAM power is
an estimate. The workload run holds a ``wide`` and a ``narrow`` case, and no figure separates the
two modes. It cancels with loaded taps, with ``CONTROL`` at 0x1 and training off, so the LMS engine
and the capture writes are idle. Power during a training is not measured. The figures are in the
Power and static IR drop table under Figures.

Static IR drop
~~~~~~~~~~~~~~

Sign-off's ``ir`` check feeds each supply net at the block's pins on their highest layer, every M9
strap held at the supply, and computes the static drop to the cells at the workload's power. The
figure is therefore the block's own drop below its M9 pins. The chip's drop from its bumps down to
those pins adds to it. The figure assumes that every M9 strap is held at the supply, so a chip grid
that reaches fewer of them adds drop inside the block.

The specification sets the static drop at 3% of the supply per rail (21 mV at the typical corner's
0.7 V), and no separate figure for the chip's grid. The Power and static IR drop table gives the
block's drop as its share of that 3%, and what remains for the chip's grid from the bumps to the
block's M9 pins, unless chip integration sets another split. The drop is taken at the estimated SRAM
power, so it is an estimate as well.

Keep-out
--------

The south-east corner is kept out for the chain's RF synthesizer PLL.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - extent
     - x from 207.36 um to the east die edge (259.20 um), y from the south die edge to 43.54 um,
       that is 51.84 x 43.54 um, 20.0% of the die width by 25.1% of the height
   * - inside, below M5
     - no rows (they stop 0.2 um short of it), a hard placement blockage, and routing obstructions
       on M1 to M4. flow/check_floorplan.tcl and checks/layout hold every cell, SRAM, wire and
       supply shape of the block out of it.
   * - inside, M5 and above
     - the block's supply straps (M5 to M9) and its signal routing (M5 to M7) may cross it
   * - nearest pins
     - ``backoff_code[0]`` at x 204.592 um on the south edge. No pin lies in front of the
       keep-out.

The chip may use M1 to M4 inside the keep-out, where the block has nothing. M5 and above belong to
the block over its whole outline, the keep-out included, so the chip does not route over it on those
layers. checks/layout confirms the empty corner on the final database (Figures, Sign-off state).

The LEF abstract from ``make views`` does not show the keep-out as open. It is written with
``-bloat_occupied_layers``, which covers the whole outline with an obstruction on every layer that
the block uses, and the block's own M1 to M4 obstructions over the keep-out go into it as well. A
chip that places or routes in the keep-out needs an abstract with the keep-out cut out of its M1 to
M4 obstructions, which ``make views`` does not write yet.

Scan
----

Scan flops (SDFH) are swapped in after the floorplan (flow/scan_swap.tcl) and stitched into eight
chains after global placement (flow/scan_stitch.tcl). Every chain shifts on the rising edge of
``scan_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - Static. At 1 it puts every register on ``scan_clk``, the core tree through the scan branch of
       the clock mux and the baseband tree through its selector, and holds both functional mux
       branches off. It is 0 in functional operation and changes only while ``rst_n`` is low.
   * - ``scan_en``
     - At 1 every scan flop takes its scan input and every unit clock gate is open through its test
       enable. At 0, with ``test_mode`` at 1, the flops capture their functional inputs on
       ``scan_clk``.
   * - ``scan_clk``
     - shift clock, 5 ns, gated off while ``test_mode`` is 0
   * - ``scan_in[i]``, ``scan_out[i]``
     - chain ``i``, from ``scan_in[i]`` through a port buffer to its first flop, and from its last
       flop through a port buffer to ``scan_out[i]``

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - functional clock
   * - 0 to 6
     - the scan flops of the core tree, cut in order into seven runs whose lengths differ by one
       flop at most
     - ``core``
   * - 7
     - the scan flops of the baseband tree alone
     - ``bb_clk``

Each chain stays inside one functional clock, so no scan path crosses between asynchronous clocks
(design review, finding F14).

The core flops are ordered by clock branch, that is by the cell that drives their clock net at
stitching (a unit clock gate, or the mux's OR for ungated flops), with the branches in the order of
that cell's name. Within a branch they follow a serpentine over 10 um bands from the south-west
corner, eastwards on even bands and westwards on odd ones. Chain 0 takes the first seventh of that
order, chain 1 the next, and so on. Chain 7 takes the baseband flops in the same serpentine. In
the source run the stitching found 28 core clock branches (``scan: 28 core clock branches`` in the
global placement log). The scan chain DEF lists every chain flop by flop.

SDFH has only a QN output, so every stage inverts. A bit leaves ``scan_out`` inverted when its
chain's length is odd. The flops of the two-flop synchronizers stay plain flops, and flops with
asynchronous reset (the mux's branch synchronizers and the reset synchronizers) have no scan
equivalent in the library, so neither kind is on a chain.

checks/scan shifts a pattern through every chain of the final netlist with ``test_mode`` and
``scan_en`` at 1, ``rst_n`` and ``bb_rst_n`` high, ``mode_narrow`` at 0, ``adc_w``, ``adc_n`` and
``bb_clk`` held low, and the other functional inputs at 0. It changes ``scan_in`` while ``scan_clk``
is low and samples ``scan_out`` just before the rising edge. shift.sdc times every tester port at
2000 ps against ``scan_clk``. No sign-off mode or own check times or simulates a capture cycle
(``scan_en`` at 0 with ``test_mode`` at 1), because shift.sdc holds ``scan_en`` at 1.

No sign-off mode times ``scan_en`` itself either. The flow does: its SDC budgets ``scan_en`` 2000 ps
of the 5000 ps ``scan_clk`` period against the core registers' mean arrival, and repairs it. On the
source run's final database, with its SPEF at SS (``make scan-en-timing``), ``scan_en`` reaches the
16,272 scan enables through up to 40 buffer stages, the latest at 4,993.2 ps from the ``scan_clk``
edge at the port (the reference register's clock latency and the 2000 ps budget included), and
meets that budget by 190.1 ps.
A tester that changes ``scan_en`` should still leave at least two ``scan_clk`` periods (10 ns) before
the next ``scan_clk`` rising edge, since no sign-off check holds the block to the flow's budget.

Views
-----

``make views`` writes the views into build/views from the ECO's final database (``6_final.odb`` of
the flow variant ``eco``, with its GDS), and stops if that database does not exist. It never runs the
flow. ``make signoff`` runs it before sign-off, which compares the committed SDCs and Liberty models
in views/ with the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is built
   * - GDS
     - ``aci.gds``
     - copy of the final stage's GDS; the two fakeram cells are empty, since the kit has no layout for
       them
   * - LEF abstract
     - ``aci.lef``
     - flow/views_layout.tcl, ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``aci.v``
     - flow/views_layout.tcl, without taps, fill and decaps
   * - SPEF
     - ``aci_SS.spef``, ``aci_TT.spef``, ``aci_FF.spef``
     - flow/extract_spef.tcl in a session that writes no database; the kit has one set of extraction
       rules, so the three files hold one extraction
   * - SDC
     - ``aci_wide.sdc``, ``aci_narrow.sdc``, ``aci_shift.sdc``
     - flow/views_sdc.tcl, one session a mode: port delays referenced to a register clock pin near the
       mean arrival (``-reference_pin``), the mean arrival at each corner in a comment, no sourced
       file and no driving cells
   * - Liberty
     - ``aci_MODE_CORNER.lib`` for each mode at SS, TT and FF
     - flow/views.tcl, one session per mode and corner with that corner's libraries and SPEF, then
       ``write_timing_model``; ``core`` is read with its ADC clock as master, since the model leaves
       out registers of a clock generated inside the block
   * - scan chains
     - ``aci_scan_chains.def``, ``aci_scan_chains.tsv``
     - the flow's DEF chains, and flow/views_scan.tcl's table per chain (scan input, scan output,
       clock, length, inversion at the output from the flops' Liberty functions)

Each view is then read back as integration would (flow/views_check.py): the GDS in KLayout, the LEF
and netlist in OpenROAD with the SPEF and each mode's SDC, and each Liberty model in OpenSTA with a
short timing report against its mode's SDC. The Liberty boundary reports are a check that the model
reads. Their slacks were not compared with sign-off's port paths. On the source run they read
negative at the boundary (``wide`` at SS: setup -10.9 ps, hold -14.0 ps; ``shift`` at SS: hold
-234.3 ps), where sign-off's port paths pass; the cause was not found, so the models' hold arcs
should not be taken as the block's margin.

Hold inside the block is +1.38 ps at FF (into an SRAM write-data pin, an estimate). ``signoff help
closing`` (asap7, at 20,000 cells and more) reports hold inside a block reading 4 to 6 ps worse in
flat timing at a top (both netlists, their SPEF) than in the block alone, which is more than this
block keeps. The Liberty views were written one corner a session (flow/views.tcl), as that note
asks, but hold inside the block is not in them, so chip integration should time the block flat at
FF before the top's sign-off. That was not done here.

The bloated abstract obstructs the whole outline on every layer the block uses, the keep-out
included, so a chip tool that reads only the LEF sees the keep-out as blocked from M1 to M9, although
the layout leaves it empty below M5.

Figures
-------

All figures from layout runs stand here, from the layout of 59ac61e (Source run above, runs/signoff.rst):
``signoff run`` on its final database, and the own checks on it. Figures that rest on the
typical-only fakeram Liberty model (with 10% derates) are marked as estimates: the SRAM clock pins
and SRAM paths at the slow and fast corners, the SRAM power, and the drop taken at that power.

.. list-table:: Sign-off state
   :header-rows: 1

   * - item
     - figure
   * - verdict
     - SIGNOFF PASS: 29 checks pass, the specification's lock among them
   * - setup, SS / TT / FF
     - ``wide`` +0.02 / +195.3 / +246.8 ps, ``narrow`` +38.3 / +206.2 / +285.1 ps, ``shift`` +618.0
       / +672.6 / +703.1 ps (the worse of setup and output setup)
   * - hold, SS / TT / FF
     - +22.6 / +13.6 / +1.38 ps in every mode; the FF figure is into an SRAM write-data pin (an
       estimate)
   * - data slew
     - 238.2 ps worst at SS, against 320
   * - rtl
     - every register matched; 17 of 50,471 compare points rest on 20,000 random cycles
   * - routing, DRC, LVS
     - 0 router violations; drc and lvs pass
   * - keep-out (checks/layout)
     - 0 cells, 0 SRAMs, 0 wires below M5

.. list-table:: Clock tree (checks/clock_tree on the final database with its SPEF, no derates)
   :header-rows: 1

   * - tree and figure
     - SS
     - TT
     - FF
   * - ``core`` in ``wide``, insertion from ``adc_w``
     - 330.6 ps
     - 265.1 ps
     - 236.8 ps
   * - ``core`` in ``narrow``, insertion from ``adc_n``
     - 331.4 ps
     - 265.8 ps
     - 237.4 ps
   * - ``core``, register skew in ``wide`` and ``narrow`` (limit 80 ps)
     - 66.1 ps
     - 60.5 ps
     - 62.4 ps
   * - SRAM clock pins in ``wide``, earliest and latest
     - 275.7 ps, capture bank 6; 309.2 ps, coefficient SRAM 1 (estimate)
     -
     -
   * - ``bb_clk``, insertion and register skew
     - 167.3 ps, 43.9 ps
     - 130.9 ps, 38.0 ps
     - 113.2 ps, 35.9 ps
   * - ``scan_clk`` in ``shift``, insertion and register skew over both trees (limit 80 ps)
     - 440.2 ps, 66.1 ps
     - 351.4 ps, 60.5 ps
     - 311.6 ps, 70.8 ps

In ``wide`` at SS the registers arrive from 264.4 to 330.6 ps, 99% of them by 321.3 ps (``make
clock-breakdown``); the latest hang on a leaf of the LMS datapath clock that the ECO slowed for
setup. Each SRAM's clock buffer hangs on a tap of its own beside the driver of its branch, so the
SRAMs sit within 28.2 ps of their neighbouring registers at SS. In ``shift`` at FF the baseband
registers arrive from 240.8 to 276.7 ps and the core registers from 249.3 to 311.6 ps.

.. list-table:: Mean register clock arrival that the port budgets count from (sign-off)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core``, ``wide``
     - 278.1 ps
     - 219.3 ps
     - 189.9 ps
   * - ``core``, ``narrow``
     - 279.2 ps
     - 220.3 ps
     - 190.8 ps
   * - ``bb_clk``
     - 146.7 ps
     - 111.8 ps
     - 94.3 ps
   * - ``scan_clk``, ``shift``
     - 388.1 ps
     - 305.3 ps
     - 263.8 ps

.. list-table:: Clock figures of sign-off's clocks check
   :header-rows: 1

   * - figure
     - value
   * - clock slew at TT
     - 42.6 ps worst, none of 16,366 clock pins over the specification's 60 ps
   * - port skew, registers on port paths against their clock's mean arrival, SS
     - ``core`` 32.0 ps (limit 41.7 ps in ``wide``; 37.7 ps at FF), ``bb_clk`` 26.3 ps, ``scan_clk``
       31.2 ps (limit 250 ps)
   * - clock skew, sign-off's figure
     - 64.9 ps (reported; sign-off sets no bar on it)

.. list-table:: Power and static IR drop (sign-off power and ir)
   :header-rows: 1

   * - figure
     - value
   * - power, workload, ``wide``, TT
     - 115.0 mW (estimate)
   * - SRAMs
     - 72.8 mW (estimate)
   * - sequential, combinational, clock tree, leakage
     - 17.3, 15.9, 8.9 and 1.6 mW
   * - static drop on ``VDD``
     - 2.01% of the supply (14.1 mV), 67% of the 3% budget (estimate)
   * - static drop on ``VSS``
     - 1.98% of the supply (13.9 mV), 66% of the 3% budget (estimate)
   * - left to the chip's grid under a 3% budget
     - ``VDD`` 0.99% (6.9 mV), ``VSS`` 1.02% (7.1 mV)

.. list-table:: Scan chains (checks/scan and flow/views_scan.tcl on the final netlist and DEF)
   :header-rows: 1

   * - chains
     - flops
   * - 0 to 6, ``core``
     - 2,217 or 2,218 each
   * - 7, ``bb_clk``
     - 751
   * - all
     - 16,272, shifted through every chain without error; chains 0, 1, 2, 4, 5 and 7 invert at their
       output

.. list-table:: Clock switch in RTL (``tests/switch/run.sh`` on c2cb75f, whose RTL is that of 4fa9276)
   :header-rows: 1

   * - switch
     - cases
     - worst, ``adc_n`` cycles
   * - ``wide`` to ``narrow``, alone
     - 100
     - 5.48
   * - ``narrow`` to ``wide``, alone
     - 102
     - 6.42
   * - first switch of a pair
     - 8,197
     - 6.37
   * - return, requested before the first switch completed
     - 5,060
     - 5.49
   * - switch requested after the first switch completed
     - 3,137
     - 6.47

Each figure is counted from the later of the switch's request and the completion of the switch
before it, against the specification's 8 cycles. The second request of a pair is swept from the
first request to 3 ``adc_n`` cycles past the first switch's completion, in steps of an eighth of the
``adc_w`` period, in both directions at 16 phases. Every case passes from the ``narrow`` and the
``wide`` start (4,495 and 4,492 cases with the starts). In 582 of the 8,779 pairs the second request
came before the select had changed, and ``core`` stayed on its clock. The shortest phase at ``core``
and at the port register is 416.7 ps (limit 391.7 ps).

.. list-table:: Clock switch on the netlist with SDF (checks/switch_sdf on the final database of the layout of 59ac61e)
   :header-rows: 1

   * - switch
     - slow corner
     - fast corner
   * - ``wide`` to ``narrow``, alone
     - 5.12
     - 5.12
   * - ``narrow`` to ``wide``, alone
     - 6.22
     - 6.22
   * - first switch of a pair
     - 5.47
     - 6.34
   * - return, requested before the first switch completed
     - 5.56
     - 5.44
   * - switch requested after the first switch completed
     - 6.42
     - 6.32
   * - cases, all passing
     - 562
     - 594

The netlist sweep steps by a quarter of the ``adc_w`` period. The shortest phase at the mux output is
391.1 ps at the slow corner and 403.6 ps at the fast, at the leaves 363.9 and 386.2 ps.
