Clock switch checks
===================

The specification bounds every switch between modes at 8 cycles of the slower clock, and a switch
is complete at the first pulse of its new clock at ``core``. The RTL bench (tests/switch) and the
netlist check (checks/switch_sdf) held a first switch to 8 ``adc_n`` cycles but the switch back
after a reversal to 16, and they swept the second request only to one ADC edge past the first
switch's completion. A request made on a running ``core`` just after a switch was therefore never
measured. Before 4fa9276 the select register held for 8 ``core`` edges after a change, most of them
counted on the new clock, so such a request waited for the rest of the count. Both checks passed
that RTL.

Both checks now hold every switch to 8 ``adc_n`` cycles, counted from the later of its request and
the completion of the switch before it. The second request of a pair is swept from the first
request until it falls 3 ``adc_n`` cycles past the first switch's completion, in both directions at
every phase, in steps of an eighth of the ``adc_w`` period in RTL and a quarter on the netlist
(``+sweep_steps`` sets it). The top-level bench's switch run bounded the stream's pause around a
reversal by 28 ``adc_n`` cycles plus the reversal's offset. It now allows the later of the offset
and 8 cycles, 8 more for the second switch, and 4 core cycles and 3 ``bb_clk`` periods for the
word, and four pairs ask for the second switch after the first has completed.

RTL
---

``tests/switch/run.sh --clock-mux FILE`` runs the bench on another clock_mux. With the file from
``git show d5ee0fd:rtl/clock_mux.v`` it fails from both functional starts, for example on a switch
asked for 0.02 cycles after the first switch's completion:

.. code-block:: text

   case 180 reversal wide to narrow, phase 22.0 ps, second request 8173.4 ps after the first: FAIL, switched and returned
       completion 4.88 adc_n cycles, second request 0.02 cycles after it, return 8.46 cycles after the later of the two
   reversals: worst first switch 6.37 adc_n cycles, worst return 8.49, worst switch after a switch 8.47 (limit 8)
   cases failed 1248 of 4492, errors 1248
   SWITCH FAIL

``tests/switch/run.sh`` on c2cb75f, whose RTL is that of 4fa9276, passes in 35 s:

.. code-block:: text

   cases: 3 starts, 50 switches wide to narrow, 51 narrow to wide, 4388 reversals (4096 switched: second request before completion 2529, after 1567)
   worst completion 5.48 adc_n cycles wide to narrow, 6.32 narrow to wide (limit 8), longest gap at core 4577.8 ps
   reversals: worst first switch 6.37 adc_n cycles, worst return 5.49, worst switch after a switch 6.47 (limit 8)
   cases failed 0 of 4492, errors 0
   SWITCH PASS

Worst figures over the ``narrow`` and ``wide`` starts, in ``adc_n`` cycles:

.. list-table::
   :header-rows: 1

   * - switch
     - d5ee0fd's clock_mux
     - 4fa9276
   * - ``wide`` to ``narrow``, alone
     - 5.48
     - 5.48
   * - ``narrow`` to ``wide``, alone
     - 6.42
     - 6.42
   * - first switch of a pair
     - 6.37
     - 6.37
   * - return, requested before the first switch completed
     - 8.49
     - 5.49
   * - switch requested after the first switch completed
     - 8.47
     - 6.47
   * - cases failed
     - 1,249 and 1,248
     - 0 and 0

The top-level bench's switch run cannot see the difference, because ``core`` runs between the two
switches of a pair and the stream's pauses stay short. On a Verilator build of the bench with
d5ee0fd's clock_mux its longest pause was 8.75 ns against a bound of 37.07 ns. ``make bench
SIGNOFF_CORES=2`` with the new switch run passed the bench (18 of 18), coverage and mutants (28 of
30 and 19 of 20).

Netlist trial
-------------

No final database of 4fa9276 existed yet. The netlist check ran on the clock-tree database of the
layout run then in progress (``checks/switch_sdf/run.sh --odb 4_cts.odb``, with and without
``--fast``), with the placement estimate for parasitics and the default 4 parts on 2 jobs:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - cases
     - 562 of 562 pass
     - 562 of 562 pass
   * - ``wide`` to ``narrow``, alone
     - 5.12
     - 5.12
   * - ``narrow`` to ``wide``, alone
     - 6.22
     - 6.22
   * - first switch of a pair
     - 5.47
     - 5.34
   * - return, requested before the first switch completed
     - 5.56
     - 5.44
   * - switch requested after the first switch completed
     - 6.21
     - 6.32
   * - shortest low phase at the leaves
     - 342.8 ps
     - 360.7 ps
   * - run time
     - 522 s
     - 501 s

With ``+naive`` the check failed (2 of 62 cases passed). On the placed database before the tree
(3_place.odb) the check cannot run, because the placement estimate puts 1.5 to 14.5 ns of wire
between ``u_clock_mux.u_or/Y`` and its sinks, and the bench stopped at its start with no pulse at
the mux output. The bench as it was before these changes stopped there too.

Final database
--------------

checks/run_all.sh on the ECO's final database of the layout of 4fa9276, with its SPEF, in the run of
runs/signoff.rst:

.. code-block:: text

   SWITCH SDF PASS 562 of 562 cases pass: ... worst completion 5.12 adc_n cycles wide to narrow, 6.22 narrow to wide, first switch of a reversal 5.47, return 5.56, switch after a switch 6.42 (limit 8); ... 507 s
   SWITCH SDF PASS 594 of 594 cases pass: ... worst completion 5.27 adc_n cycles wide to narrow, 6.22 narrow to wide, first switch of a reversal 6.34, return 5.44, switch after a switch 6.32 (limit 8); ...

The first line is the slow corner and the second the fast. Not checked: the new limit on a netlist of
the earlier RTL, of which none was at hand.
