Placement of the LMS basis and the timing that global placement weights
========================================================================

What was read
-------------

The full run of a5ab68a (runs/signoff.rst, full run of a5ab68a) failed setup in ``wide`` at SS by
11.7 ps after the ECO, on three paths from the square rows of the LMS engine's basis
(``u_lms_engine.u_basis.g_power[0].square_rows_q1``) into its I product rows
(``u_product_rows_i_q``). Its global-route database, read with propagated clocks and the placement
estimate in ``wide`` at SS (an ad hoc session through flow/timing_session.tcl, not committed), gave
-42.8 ps on the worst of them::

    363.6   clock network delay (propagated)                       launch, square_rows_q1[36]
    937.3 ^ _202509_/Y (AND3x1_ASAP7_75t_SL)
    986.1 v _202512_/Y (XOR2x2_ASAP7_75t_SL)      18.7 fF          a bit of the power p
   1052.5 v place14572/Y (BUFx12f_ASAP7_75t_SL)   fanout 6, 66.3 ps
   1087.5 v place14571/Y (BUFx12f_ASAP7_75t_SL)   fanout 6, 35.0 ps
   1166.1 ^ .../u_product_rows_i_q.g_bit[178].g_live.held_q$_DFFE_PP_/D
    312.9   clock network delay (propagated)                       capture, early
     29.0   clock reconvergence pessimism
    -42.8   slack (VIOLATED)

Two causes show:

- **Distance.** The register locations on that database (odb, ad hoc):

  .. list-table::
     :header-rows: 1

     * - registers
       - a5ab68a, x (um)
       - 3f17405, x (um)
     * - ``u_lms_engine.u_basis.g_power[0].square_rows_q1`` (3_place.odb)
       - 146.8 to 170.5 (median 160.0; y median 81.8)
       - 127.4 to 155.9 (median 151.5; y median 98.5)
     * - ``u_lms_engine.u_basis.u_product_rows_i_q``
       - 20.1 to 70.8 (median 27.5; y median 53.7)
       - 147.3 to 171.7 (median 162.8; y median 52.9)
     * - ``u_lms_engine.u_basis.u_product_rows_q_q``
       - 158.4 to 182.2
       - 140.0 to 164.9
     * - ``u_lms_engine.u_basis.basis_i_q``
       - 64.8 to 83.6
       - 127.8 to 145.0
     * - ``u_lms_engine.u_basis.operand_i_q``
       - 136.4 to 148.7
       - 130.2 to 135.8

  The medians of the square rows and the I product rows lie 161 um apart (x plus y) on a5ab68a
  and 57 um on 3f17405. The bits of p therefore cross about 130 um to the I product rows, which
  costs the 101 ps of buffers above. The Q side and both halves of the canceller's basis stay within
  about 50 um at the medians. The I product rows are placed beside the rows that read them
  (``basis_i_q`` and the LMS engine's ``linear_pipe``, x 65 to 89), in the channel between the
  coefficient store's two SRAMs.
- **Clock.** Launch and capture split at the first level below the LMS engine's clock gate, so
  the late derate of the launch branch and the early derate of the capture branch count over about
  200 ps of tree; the pessimism removal gives back 29.0 of 50.7 ps. Their late arrivals differ by
  under 4 ps, so it is not a tree imbalance; a compact basis would share a deeper branch.

Global placement's timing
-------------------------

The placer's timing-driven mode weights the nets of the worst paths, scaled from its worst slack.
On a5ab68a, and on 3f17405 too, it reported ``[INFO GPL-0106] Timing-driven: worst slack -2e-09``
at both of its timing-driven iterations. The worst functional path after placement reads -90.4 ps
(ideal clocks, placement estimate, the flow SDC). Before the tree, the shift budgets count from
scan_clk with ideal clocks: with the buffers removed, as the placer starts, the scan enable's paths
into the baseband registers read -29.4 ns (3_2_place_iop.odb, ad hoc session), so shift paths lead
the ranking.

Trials, each a ``place`` from a5ab68a's 3_2_place_iop.odb in a work folder of its own, judged on the
I product rows' location and the worst functional path of 3_place.odb (ideal clocks, placement
estimate, the flow SDC):

.. list-table::
   :header-rows: 1

   * - trial
     - GPL-0106 worst slack
     - I product rows, x (um)
     - worst functional path (ps)
     - result
   * - a5ab68a as run
     - -2e-09
     - 20.1 to 70.8
     - -90.4
     - base
   * - ``-timing_driven_net_weight_max 5`` (1.9 by default)
     - -2e-09
     - 20.1 to 70.8
     - -90.4
     - the global placement's database has the same checksum as the base: the weight changed
       nothing. Weights scaled from a worst slack that shift paths set would explain it; the
       placer's weights were not read
   * - ``GPL_KEEP_OVERFLOW = 0`` (virtual timing-driven iterations)
     - -2e-09
     - 20.9 to 79.5
     - -424.8 (the whole design; not read further)
     - rejected
   * - scan_clk left out of the global placement's session (flow/gpl_timing.tcl on the branch
       ``gpl-timing``)
     - -5e-10
     - 20.0 to 62.2
     - -79.8
     - taken into 70e8fbc on the branch ``gpl-timing``. The I product rows still sit on the left;
       the worst functional path is 10.6 ps better. The scan enable's paths into the output packer read -550.7 ps after
       placement, against -90.4 ps or better before; the tree's repair and sign-off time shift with
       its own clock (5 ns).

The clean run of 70e8fbc (runs/signoff.rst) placed the design as the last trial did: the same I
product row locations and the same -79.8 ps. Setup in ``wide`` at SS, against a5ab68a's run:

.. list-table::
   :header-rows: 1

   * - stage
     - a5ab68a
     - 70e8fbc
   * - after the tree's repair (placement estimate, propagated clocks), WNS / TNS (ps)
     - -46.9 / -6,561.0
     - -60.6 / -7,342.6
   * - at global route (the flow's global-route estimate), WNS / TNS (ps)
     - -57.8 / -6,331.1
     - -42.8 / -4,167.2
   * - routed and extracted, before the ECO (ps)
     - -29.2
     - -21.9
   * - after the ECO (ps)
     - -11.7 after eight rounds
     - +0.06 after four rounds of swaps

After the tree's repair it read worse, on the same I product rows (``g_bit[67]`` and ``[178]``);
from global route on it read better. The placer's -5e-10 with the shift budgets left out was not
traced to its paths, since the placer's own timing is not readable from a script mid-run. The step
moves the placement of any netlist, so it is judged on this run only; the I product rows remain
the block's worst paths, and its margin is thin. That run failed elsewhere (clock slew at TT and
insertion delay, runs/signoff.rst), so the step stays on the branch and the main line's flow does
not have it; on 3f17405's netlist it has not been run.

Useful skew (rejected)
----------------------

A step after the tree's ``repair_design``, ahead of ``repair_timing``, moved the capture registers
of failing setup paths onto a BUFx4 per leaf, where their own paths kept 10 ps after an assumed
25 ps and their clocks stayed at or before the latest register of their clock. On a5ab68a's tree
(4_1_tree.odb, the tree stage run again in a work folder of its own):

.. list-table::
   :header-rows: 1

   * - after the tree's repair
     - a5ab68a
     - with the step
   * - registers moved, buffers
     - none
     - 1,138 on 128
   * - setup WNS / TNS (ps)
     - -46.9 / -6,561.0
     - -46.9 / -3,168.1
   * - hold buffers
     - 6,621
     - 6,580

None of the I product rows moved: their clocks arrive with the latest of the core clock, since the
LMS engine's gated branch is the tree's latest, and one of them hangs on a split leaf. The worst path
is unchanged, so the step was taken out and not routed; the script was not kept.

Not done
--------

- The placement was not constrained by region or fence: the global placer's hard regions and its
  timing-driven mode have open faults (GPL-0316 in the resizer's rebuffering), and only the
  registers keep the module's names in a flat netlist.
- The RTL was not changed to shorten the stage from the square rows to the product rows; any RTL
  change makes a new netlist and a new placement.
