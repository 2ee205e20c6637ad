ECO on the routed database
==========================

The full sign-off run of the fourth placement (runs/signoff.rst) left five kinds of miss that
belong to layout, not RTL: setup in ``wide``, hold on ``scan_in[0]``, hold and output hold in
``shift``, data slew and clock slew. Their causes were read from that run's reports and from the
routed database, and ``flow/eco.tcl`` repairs them on the routed database, before fill, as the flow
variant ``eco`` (``make eco``). ``make signoff`` and ``make views`` take the base flow's final
database, since this stage's routing has not converged (below).

Causes
------

Data slew
   All 49 to 55 pins over the 320 ps limit sit on one net: a BUFx10 placement buffer driving 109
   pins. The global-route estimate of its wire passed repair; the extracted wire reads 389 ps at the
   slow corner. repair_design on the extracted parasitics splits it.

Clock slew
   The 38 clock pins over 60 ps at the typical corner sit on the five leaves that carry an SRAM.
   ``flow/cts_post.tcl`` hangs each SRAM clock pin on the nearest free leaf after the tree, 20 to
   46 um from the leaf buffer, and that wire slows the leaf's registers. Where a leaf's registers
   read over 60 ps at the slow corner, the SRAM gets a BUFx12 of its own at the leaf buffer.

Hold in ``shift``
   In ``shift`` the ``bb_clk`` tree takes ``scan_clk`` straight through the baseband clock selector,
   while the ``core`` tree takes it through the scan clock gate, the OR and seven more levels. On
   the routed database of the fourth placement the baseband registers were clocked 210.9 ps (slow,
   late) and 120.5 ps (fast, early) before the core registers, so the synchronizer first stages
   between the trees and ``smp_data`` missed hold by up to 185 ps. A chain of BUFx4 on the scan
   input of the selector alone, one stage at a time until the gap of the mean arrivals is under
   20 ps, delays ``bb_clk`` in ``shift`` only; ``wide`` and ``narrow`` do not pass through it.

Hold on ``scan_in[0]``
   The port's input delay is referenced at the mean register arrival, and its capture flop sits on
   an early leaf. Hold repair in ``wide`` with a 10 ps margin buffers it.

Setup in ``wide``
   78 endpoints at the LMS digit registers and the third-order basis products, -27.3 ps at worst.
   repair_timing on the extracted parasitics, with a 5 ps margin.

How the stage works
-------------------

1. Extraction with OpenRCX and the platform's rules. The technology LEF has no cut resistance, so
   the via resistances of the platform's RC settings are set first (V1 to V3 17.2, V4 and V5 11.8,
   V6 and V7 8.2, V8 and V9 6.3 ohm). The SPEF is read for the slow and the fast corner.
2. A snapshot of every cell's master, location and orientation, and of every net's pins.
3. The shift chain, with ``scan_clk`` alone created, the mode's case analysis on the two branch
   clock gates, and the selector's other inputs held so that unclocked ports leave it alone.
   ``test_mode`` and ``scan_en`` are left free, because OpenSTA passes no rising edge through a
   clock gate whose ENA or SE is held at 1. The arrivals are read after a full timing update each
   stage; a stage that does not move the gap by 1 ps stops the flow (FLW-23), which fired once on
   a measurement that did not update.
4. ``wide`` read with its SDC after the tree: SRAM clock buffers, ``repair_design`` with 10%
   margins, ``repair_timing -setup`` with 5 ps and ``-hold`` with 10 ps.
5. Unchanged cells are locked around ``detailed_placement``, so only new and resized cells move.
6. Every net whose pins changed, or that touches a new, moved or resized cell, loses its wires;
   ``global_route -end_incremental`` and ``detailed_route`` route them again, and the stage stops
   (FLW-21) if any net is left unrouted.

Shift hold is not repaired by the flow: an SDC that holds ``test_mode`` and ``scan_en`` at 1 leaves
the core registers untimed in OpenSTA (see above), so shift hold is judged only by sign-off.

Trials
------

First on the routed database of the fourth placement (commit 02e5d20), twice, at 4 and at 8 threads.
Both gave the same figures up to detailed routing; the first was stopped for memory while another
run routed beside it, and the machine stopped during the second's detailed routing, so neither
reached a routed result. Then in ``make signoff`` from a clean checkout of commit 8229239, on that
run's own routed database (synthesis with ``-nofsm``). Figures from the logs, at the slow corner with
the extracted parasitics. After repair, nets that repair changed still carry their old parasitics,
so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth placement, before
     - fourth placement, after repair
     - clean checkout, before
     - clean checkout, after repair
   * - ``shift``: baseband before core, mean arrival, late / early
     - 210.9 / 120.5 ps
     - 16.7 / 22.5 ps, 8 stages
     - 197.3 / 114.9 ps
     - -0.9 / 13.7 ps, 8 stages
   * - ``wide`` setup WNS, TNS
     - -27.3 ps, -439.7 ps
     - +5.1 ps, 0
     - -5.6 ps, -32.5 ps
     - +5.1 ps, 0
   * - ``wide`` hold WNS
     - -11.1 ps
     - +10.0 ps
     - -29.6 ps
     - +10.0 ps
   * - SRAMs given a clock buffer of their own (leaf register slew at SS)
     - none
     - 9 of 10 (63.7 to 107.0 ps)
     - none
     - 8 of 10 (60.2 to 117.0 ps)
   * - hold buffers, endpoints
     -
     - 441, 438
     -
     - 447, 495
   * - cells new, moved or resized; nets to route again
     -
     - 576; 1,289
     -
     - 498; 1,014

Sign-off read -27.3 ps and -440 ps for the fourth placement's setup, the same as the stage's
extraction. On the clean checkout, repair also split 2 slew violations and made 2 load-split buffers,
31 resizes (25 of them Vt swaps), 3 pin swaps and 2 clones.

Detailed routing did not converge. On the clean checkout the router's first pass read 0 violations
over its first 20% of work and 1,011,640 at 30%, in 42 GB of the machine's 47, eleven minutes in;
the run was stopped there, and ``make signoff`` signs off the base flow's database meanwhile. The
cause has not been found. What was seen: the router loaded guides for all 1,127,533 segments, its
first markers are 18 by 36 nm on M2 at cell pins of untouched nets, and before the stage 119,311
nets carried wires.

Cause of the unconverged routing
--------------------------------

The stage extracted its parasitics with ``extract_parasitics`` in the same session as the route
that followed. OpenROAD bug report 11471 on GitHub, "extract_parasitics corrupts the routing it measures:
odb::orderWires() re-encode is not geometry-preserving" (open), reports that the extraction
re-encodes the wires of the database it reads, and that a clean route then shows shorts and spacing
violations in a later check (0 to 599 on the reporter's design). That matches what was seen here:
markers at pins of nets that the stage never touched, on a database whose wires had all been intact
at load. The extraction now runs in a session of its own that writes only the SPEF
(``flow/extract_spef.tcl``, called by ``make eco`` before the stage), and ``flow/eco.tcl`` reads that
SPEF. The stage has not been run again since this change, so whether its routing now converges is
not known.

The shift delay chain and the SRAM clock buffers moved into the clock tree stage
(``flow/cts_post.tcl`` and ``flow/shift_balance.tcl``), so that they are placed and routed with
the rest of the design; the ECO keeps only the repair on extracted wires.

Stage on the fifth placement
----------------------------

The sign-off run of the fifth placement (runs/signoff.rst) left setup in ``wide`` (-5.1 ps, 8
endpoints), hold at FF in ``wide`` and ``narrow`` (-5.9 ps, 15 endpoints) and hold in ``shift``
(-34.5 ps, 486 endpoints, 473 of them ``cfg_data`` into the config FIFO). Three versions of the
stage were tried on its routed database:

1. A hold pass with ``shift.sdc`` and ``test_mode`` and ``scan_en`` left free, ahead of the wide
   repair. With both free the view timed paths that ``shift`` never has: it read -454.7 ps of hold,
   repair took it to -234.2 ps, and the hold buffers it added left ``wide`` at -714.5 ps of setup;
   repair_design then stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes``.
   Dropped.
2. A hold pass with the flow's SDC plus ``shift.sdc``'s ``scan_clk`` budget on ``cfg_data``,
   ``cfg_valid`` and ``smp_ready``: -12.9 ps before repair, +10.0 ps after. Reading ``wide.sdc``
   next stopped: sign-off's SDC helper, which the constraints source, refuses to replace an input
   delay with a reference pin, because OpenSTA crashes some time after one is deleted.
3. The same hold pass, then setup and hold repair in the same view, with buffer removal off so that
   setup repair keeps the hold buffers. The flow's SDC carries wide's clocks, budgets and
   exceptions, and times the scan inputs with ``scan_en`` free. repair_design stopped here too with
   RSZ-0074, on the same net (``place9648/Y``, a global route that reached 1 of its 2 pins), in
   both versions, so it was taken out: slew and capacitance pass at sign-off.

The third version ran through. The hold pass read -12.9 ps and ended at +10.0 ps with 77 hold
buffers; the view then read -5.1 ps of setup (TNS -24.5 ps), the same as sign-off's ``wide``, and
repair ended at +6.4 ps setup and +10.0 ps hold (estimates on the extracted wires plus the global
route of the touched nets). 696 cells were new, moved or resized and 1,392 nets lost their wires.
Detailed routing now converged: 0 violations over the first 20% of its first pass, 1,513 at its
end (the full route had 25,051 there), 342 after the second pass, in 38 GB. In the third pass it
stopped with ``[ERROR DRT-1231] Pin u_config_parser.u_decoder.g_staging\[4\].word\[22\]$_DFF_P_/SI
does not have access point``. The stage's retry did not run: detailed_route returns only the code,
and the pin is named only in the log. The stage now reads the pins from its log (the pattern was
tried on this log, and the name it gives finds the cell in the database); the retry itself has not
run yet. The stage took 65 minutes to that point, and was not run again this session, so its
result is not signed off.
