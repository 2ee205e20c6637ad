Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below is a concrete case that breaks the plan as first written, with the fix taken
and the test or run that covers it. A second reading of the plan, after the specification was
written, added findings 10 to 14, and a third at RTL freeze added F10 to F15.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - 1. The clock select reverses in mid-switch: the wide branch is already off, the narrow
       first stage has captured 1, and ``mode_narrow`` returns to 0. The wide first stage then
       captures 1 too, because the narrow last stage is still 0, so both enables rise and ``core``
       shows a 16 ps low phase.
     - serious
     - The select that reaches the mux is a ``core`` register that holds for two ``core`` edges
       after a change, the old branch's last two pulses, and stops with ``core`` during the gap, so
       a switch completes before the select can change.
     - Clock switch simulation in RTL (tests/switch) and on the netlist with SDF
       (checks/switch_sdf), reversal swept across the whole switch window, every pulse measured;
       bench run ``switch``.
   * - 2. Power-up in narrow with ``adc_w`` stopped. The wide synchronizer's last stage powers up
       at 1, a synchronous reset cannot clear it without an ``adc_w`` edge, and ``core`` never
       starts.
     - serious
     - Asynchronous reset on the mux control flops, and the select follows ``mode_narrow`` while
       the core reset is active.
     - Bench run ``startup``, the start-up cases of the clock switch simulation, the four-state
       reset simulation.
   * - 3. ``rst_n`` stops ``core``, and a reset synchronizer that releases after two of its own
       edges gives the synchronous resets two edges. The baseband side meanwhile leaves its flush,
       reads a stale Gray write pointer and sends three old words.
     - serious
     - The core reset synchronizer holds for 16 ``core`` edges. Each FIFO side raises an
       asynchronous in-reset flag, and the other side stays in flush while it sees that flag.
     - Bench run ``resets`` (each reset alone in mid-traffic, an access in the first cycle after
       each reset, minimum length alone and together, from random starts and in each cycle of a
       crossing), also on the synthesized and final netlists in sign-off; the FIFO unit test
       (tests/fifo).
   * - 4. The third-order basis (two multiplications in series, three stages at the slow corner)
       was left out of the LMS loop budget, which then becomes 8 to 12 cycles.
     - serious
     - The third-order taps act on delays 3 and 4, so the basis is ready when the record reaches
       the multipliers. The loop is 8 cycles, with a repeater stage on the replay bus.
     - LMS loop latency measurement on the RTL (tests/units/lms_loop); placed and routed timing
       of the loop at the slow corner.
   * - 5. An LVT clock path gives about 376 ps of insertion delay with the mux, over the 350 ps
       target.
     - serious
     - Budget split into pin to mux 20 ps, mux 60 ps, tree and gates 240 ps, margin 30 ps, with
       SLVT mux cells and clock buffers and LVT or RVT flops.
     - The skew and insertion check (checks/clock_tree) in each mode and corner, and the SLVT
       count (checks/layout).
   * - 6. With two replay passes a half is back with capture at cycle 4096 at best, and one
       registered cycle of handover makes every third block miss.
     - moderate
     - The second pass stops 16 records short.
     - Capture and replay ownership model (model/murphi); bench runs ``training`` and
       ``narrow_training``, which compare words that depend on every block.
   * - 7. Set 0 is current after reset, the host writes set 0 and then writes 0 to ``PLAN``.
       Neither plan nor gain changes, so the taps keep their reset values, and a training writes
       them back over the host's set.
     - moderate
     - The current set loads when the core reset ends, on a plan or gain change, after a set
       write to the current set, on a load command and after an aborted training.
     - Bench run ``config``; the coefficient-store model.
   * - 8. A hand-built clock trunk with gated branches is not balanced by the tree builder (84 ps
       of skew with 72 gates).
     - moderate
     - No hand-built trunk. The builder balances the whole tree from the mux output with each
       clock gate at its branch root.
     - The skew and insertion check (checks/clock_tree).
   * - 9. A registered complex 12x16 multiply is about 3,300 cells, so a tap step is about 7,000
       cells and the block about 62,000 at six taps, not 50,000.
     - moderate
     - Unit sizes rebased, and ``TAPS`` set from the first synthesis count.
     - Trial synthesis count (runs/).
   * - 10. A desired-channel tone at +100 MHz passes the reference halfband at over half
       amplitude and aliases into the upper reference at +100 MHz, so the canceller learns to
       remove the wanted signal.
     - serious
     - Each reference gets a 21-tap channel filter after its decimation, rejecting offsets of
       200 MHz and more by 60 dB. Desired content up to 100 MHz stays 63 dB below the desired
       channel in the references, but a tone at 140 MHz still reaches the upper one at -22.6 dB,
       so the outer 40 MHz of the desired channel remain open.
     - Desired-tone test (tests/units/band_splitter/desired_tone.py, failing at 140 MHz); band
       splitter unit test, bit-exact with the model.
   * - 11. A gain change in the fourth block of a training loads the new gain's set, the engine
       goes on adapting it on records captured at the old gain, and writes the result into the
       new gain's set.
     - serious
     - Any tap load cause during a training (plan or gain change, set write to the current set,
       load command) aborts it, discards both halves and the updates in flight, and loads the
       current set. Nothing is written back.
     - Bench run ``gain_abort``; the ownership model's abort cases.
   * - 12. A reset of one domain in mid-packet leaves the configuration decoder out of step: after
       a core reset it takes payload as a header, after a baseband reset it takes a header as
       payload.
     - serious
     - The baseband side counts packet lengths and tags each header word through the FIFO. The
       decoder drops unflagged words while waiting for a header, and returns to its header state
       on the baseband reset flag.
     - Bench run ``resets`` (packets cut by each reset).
   * - 13. An idle ADC clock that rests high keeps its ICG latch at its power-up value, which can
       hold ``core`` high after power-up.
     - serious
     - A stopped ADC clock must rest low from power-up on, stated in the interface specification.
     - Assertion in the testbench's clock generators; bench run ``startup``.
   * - 14. After a core reset the front end keeps its old attenuation, while the block assumes
       code 0 and uses gain state 0.
     - moderate
     - One strobe with code 0 is sent in the first cycle after every core reset.
     - Bench run ``backoff``, with a non-zero code before the reset.

Review at RTL freeze
--------------------

The plan changes at RTL freeze (the corrected size, the fixed outline, the clock tree structure
and the insertion target's modes, and the scan chains kept inside each clock domain) were read
again against the requirements. The findings of that reading are numbered 10 to 15 in the plan's
own review and are listed here as F10 to F15.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - F10. Clock gates added at the head of each gated branch, on top of the present tree, put
       the farthest sinks near 380 ps at the slow corner, because the measured gap between the
       gated and ungated branches was 54 ps and not the 177 ps that the change assumed.
     - serious
     - The gate replaces a buffer level. Each unit clock gate stands beside the mux as the first
       driver of its branch while the tree is built, and the form is chosen on tree-building
       runs judged on the farthest sink, the skew and repaired slack.
     - Clock tree trials on the fifth placement with the stage-by-stage breakdown
       (runs/clock_tree.rst, flow/clock_breakdown.tcl); checks/clock_tree.
   * - F11. An SRAM buffer fed from the same level as its neighbouring registers' leaf drivers
       clocks the SRAM one buffer after them, 15 to 20 ps at the slow corner, which both adds to
       the insertion and takes the same from the SRAM's input hold at FF.
     - moderate
     - Each SRAM has a BUFx12 at its clock pin, fed one level above the register leaves. The
       branch feeding it is the one whose driver stands nearest the pin, one SRAM to a branch,
       because the branch above the launching registers' leaf served three capture SRAMs from
       117 um away.
     - checks/clock_tree (each SRAM pin against its neighbouring registers); sign-off hold at FF.
   * - F12. With the gates at the root, gated and ungated registers share only the path to the OR,
       so the early and late derates cost about 28 ps of setup on every path between branches and
       scan paths between branches need hold buffers at FF.
     - moderate
     - The structure is judged on setup and hold after repair with reconvergence credit, and
       the core chains are stitched branch by branch, by location within a branch.
     - Sign-off setup and hold in every mode (runs/signoff.rst); the chain order in
       scan_chains.def from flow/scan_stitch.tcl.
   * - F13. The outline's figures did not follow from the stated areas: the plan's cell density
       gives a core over the 45,000 um² limit, and the die was misstated as 44,930 um².
     - moderate
     - The outline comes from the synthesized area at freeze (15,330 um² of cells, 8,430 um² of
       SRAM at 54%) and is stated in flow/floorplan.tcl as 259.20 x 173.34 um of die
       (44,929 um²) and 257.04 x 171.18 um of core. Utilization is reported at synthesis and
       after routing.
     - flow/check_floorplan.tcl (frozen outline, utilization from synthesis); sign-off's
       ``die_area_um2`` goal.
   * - F14. The scan trade-off was misstated: eight balanced chains would be 8.3% shorter than
       the longest core chain, not 4%, and a lockup latch between the trees adds margin rather
       than risk.
     - moderate
     - Chains 0 to 6 hold the ``core`` registers within 10% of each other and chain 7 the
       ``bb_clk`` registers alone, to keep scan paths out of the crossings between asynchronous
       functional clocks.
     - checks/scan (shift through every chain, core chains within 10%, chain 7 reported).
   * - F15. In ``shift`` both trees run on ``scan_clk``, so paths from ``bb_clk`` registers into
       ``core`` and back are timed between two trees whose arrivals differ by the core tree's
       depth, and skew and hold fail unless the trees are matched.
     - moderate
     - The shift skew covers every register on ``scan_clk``. The baseband tree is matched by a
       delay chain on the selector's scan input, set against the estimate's measured offset from
       extraction. After the tree the flow's SDC carries ``scan_clk`` on to the core registers
       (``core_scan``) and counts the tester inputs' hold budget from the core registers' mean, as
       sign-off does, so the flow repairs the paths between the trees.
     - checks/clock_tree in ``shift``; sign-off hold in ``shift`` at SS and FF.

On the run of release 1.1 (runs/signoff.rst: a clean ``make signoff`` of e7ec661, which repeated the
closing run of f447304 and the run of 0c16531 with 53de7c9's ECO) F10 to F15 hold: insertion is
325.2 ps in ``wide`` and 327.8 ps in ``narrow`` at SS, register skew 54.1 ps in ``wide`` and
``narrow`` and 73.5 ps in ``shift`` over both trees, and setup and hold pass in every mode at every
corner (setup in ``wide`` at SS by 0.07 ps, hold at FF by 0.39 ps). On the run of da1ce96 insertion
was 347.0 ps and skew 74.6 ps, both resting on one level-5 net that also fed an SRAM's clock buffer;
larger tree buffers took the insertion down (runs/clock_tree.rst). On the earlier closing run
(02972ad) setup in ``wide`` at SS missed by 0.2 ps, and one port path, ``scan_in[2]`` into chain 2's
first flop, missed hold in ``shift`` by 7.1 ps at FF, because the placement estimate overstated its
wire; the flow now budgets that port 40 ps earlier (runs/clock_tree.rst). On the run of release 1.0
(768b8de) F15 missed hold by 11.9 ps at SS and 12.9 ps at TT on up to 133 endpoints.
