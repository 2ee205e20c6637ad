Runs
====

Each row is one run of the flow on the whole design, newest last. Timing is at the slow corner
(SS) with the mode's SDC, OCV and uncertainty, ideal clocks and placement parasitics. Area is the
synthesized standard-cell and SRAM area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, TAPS 6
     - c483de4 (RTL of that commit with TAPS 6)
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 26,826
     - trial_synthesis.rst
   * - trial synthesis, TAPS 4
     - c483de4
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 23,665
     - trial_synthesis.rst
   * - first placement, TAPS 4
     - working tree between c483de4 and c29c4a2
     - detailed placement
     - -113.8 (wide)
     - -91,446 (wide)
     - not run
     - 0.194 at the end of global placement
     - not run
     - 23,659
     - first_placement.rst
   * - clean-checkout CI run, TAPS 4
     - this commit's parent
     - detailed placement, floorplan and setup checks
     - -106.4 (wide), +549.0 (narrow core)
     - -70,252 (wide), 0 (narrow)
     - not run
     - not recorded
     - not run
     - die 257.5 x 172.3 um
     - first_placement.rst
   * - second placement, RTL timing fixes
     - 40e878c
     - detailed placement
     - -105.0 (wide), +530.5 (narrow core)
     - -10,521 (wide), 0 (narrow)
     - +29.9 (ideal clocks)
     - not recorded
     - not run
     - 22,792 (cells at synthesis)
     - second_placement.rst
   * - clock tree experiments on the first placement
     - working tree between 40e878c and 5719402
     - clock tree, before repair
     - -162.6 (e3 tree)
     - not recorded
     - -389.3 (ADC inputs)
     - not run
     - not run
     - not recorded
     - clock_tree.rst
   * - clock tree and repair on the second placement
     - 5719402
     - clock tree with setup and hold repair
     - -19.1 (wide, placement parasitics)
     - -714.5
     - +6.5 (7,328 hold buffers)
     - not run
     - not run
     - not recorded
     - clock_tree.rst
   * - first route of the second placement
     - 5719402
     - global route with repair; detailed route stopped after its first pass
     - -32.5 (wide, global-route parasitics)
     - -1,722
     - +10.0 at global route (819 more hold buffers)
     - 0 (M2 42.5%, M3 34.3%, M5 3.3% of capacity)
     - 29,502 after the first pass
     - not recorded
     - first_route.rst
   * - global route of the second placement with the layer adjustments
     - c2399be
     - global route with repair; detailed route stopped in pin access
     - -28.2 (wide, global-route parasitics)
     - -1,299
     - +10.0 at global route (418 more hold buffers)
     - 0 (M2 56.0%, M3 44.0%, M5 8.2% of the adjusted capacity)
     - not run
     - not recorded
     - third_placement.rst
   * - third placement, replay repeater
     - ba1262b
     - clock tree with setup and hold repair
     - -114.7 (wide, placed), -39.4 (after the tree and repair)
     - -39,767 (placed), -10,366 (after repair)
     - +5.3 after repair (8,473 hold buffers)
     - not run
     - not run
     - not recorded
     - third_placement.rst
   * - clock tree experiments on the third placement
     - working tree between ba1262b and 8f7af1f
     - clock tree, before repair
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - third_placement.rst
   * - fourth placement, tap update with the signs last
     - 32314de (flow of 8f7af1f)
     - global route with repair, then detailed route
     - -71.8 (wide, placed), +545.5 (narrow core, placed), -38.5 (after the tree and repair), -28.7 (global route)
     - -11,869 (placed), -9,892 (after the tree), -3,821 (global route)
     - +3.1 after the tree (8,329 hold buffers), +10.0 at global route (453 more)
     - 0 (M2 57.2%, M3 44.9%, M4 33.1%, M5 8.9% of the adjusted capacity)
     - see the route record
     - 111,929 cells at synthesis
     - third_placement.rst
   * - fourth placement routed and signed off
     - 32314de (flow of 8f7af1f)
     - GDS and a whole sign-off run in every mode
     - -27.3 (wide SS), +94.8 (narrow SS), extracted parasitics
     - -440 (wide SS, 78 endpoints)
     - -19.5 to -22.2 in wide and narrow (one scan input), -128 to -185 in shift
     - 0 (router), 0 violations after detailed routing
     - 0 (258 rules)
     - 120,057 cells placed, utilization 59.0%
     - signoff.rst
   * - make signoff from a clean checkout, synthesis with -nofsm
     - c770960 (RTL 32314de)
     - GDS, a whole sign-off run in every mode (SIGNOFF OPEN) and the own checks
     - -5.6 (wide SS), +76.8 (narrow SS), extracted parasitics; -30.0 at global route
     - -32.5 (wide SS, 14 endpoints)
     - -29.5 to -32.7 in wide and narrow (one scan input), -127 to -176 in shift
     - 0 (router), 0 violations after detailed routing
     - drc passes (94 of 468 windows)
     - 111,793 cells at synthesis, 118,716 placed, utilization 58.8%
     - signoff.rst
   * - ECO on the clean checkout's routed database
     - 8229239
     - repair done (estimated +5.1 setup, +10.0 hold in wide); detailed routing stopped at 1,011,640 violations in its first pass
     - +5.1 (estimate)
     - 0 (estimate)
     - +10.0 in wide (estimate)
     - not run
     - not converged
     - 498 cells new, moved or resized
     - eco.rst
   * - window copies, placement
     - working tree between c770960 and ee27fbb
     - detailed placement
     - -116.4 (wide), +552.9 (narrow core)
     - -9,048.6 (wide, 153 endpoints)
     - +29.8 (ideal clocks)
     - not run
     - not run
     - not recorded
     - fifth_placement.rst
   * - basis power copies, placement, tree and repair
     - ee27fbb (flow of dfd7f93)
     - clock tree with repair; global route stopped for the next RTL
     - -50.6 (wide, placed), +529.9 (narrow core, placed), -40.8 (after the tree and repair)
     - -2,804.7 (placed), -4,358.5 (after repair)
     - +3.4 after the tree (8,217 hold buffers)
     - not run
     - not run
     - not recorded
     - fifth_placement.rst
   * - carry-select power, placement
     - this commit
     - detailed placement
     - -2.0 (wide), +494.3 (narrow core)
     - -2.6 (wide, 2 endpoints)
     - +30.8 (ideal clocks)
     - not run
     - not run
     - not recorded
     - fifth_placement.rst
   * - fifth placement routed and signed off
     - 524a231 (RTL 6f41f01)
     - GDS, a whole sign-off run in every mode and the own checks
     - -5.1 (wide SS, extracted), +107.8 (narrow SS); -23.1 after the tree, -35.1 at global route
     - -24.5 (wide SS, 8 endpoints)
     - -5.9 in wide and narrow at FF (15 endpoints), -34.5 in shift (486)
     - 0 (M2 57.4%, M3 44.5%, M4 32.5% of the adjusted capacity)
     - 0 router violations; drc passes (258 rules)
     - 113,671 cells at synthesis, 119,497 placed, utilization 58.6%
     - signoff.rst
   * - ECO on the fifth placement's routed database
     - this commit
     - repair done (estimated +6.4 setup, +10.0 hold); detailed routing at 342 violations after its second pass, then stopped on DRT-1231
     - +6.4 (estimate)
     - 0 (estimate)
     - +10.0 (estimate, 77 + repair hold buffers)
     - not run
     - 1,513, then 342 (not finished)
     - 696 cells new, moved or resized; 1,392 nets routed again
     - eco.rst
   * - frozen RTL routed: outline fixed, gates FIRM beside the mux, SRAM buffers at the pins
     - 40a1501
     - GDS from an empty build folder
     - -33.9 (wide SS) after the tree, -26.1 at global route, -10.6 extracted (50 endpoints)
     - -6.4 ns after the tree, -4.5 ns at global route, -205.1 extracted
     - +5.4 after the tree (5,724 buffers); extracted -2.2 (wide FF), -89.2 (shift SS)
     - 0 (M3 45.2%, M4 32.7% of the adjusted capacity)
     - 0 router violations after seven passes (71 minutes, 37.7 GB)
     - 114,683 cells at synthesis, 121,000 placed, utilization 54.2% at synthesis and 59.0% routed
     - signoff.rst, clock_tree.rst
   * - sign-off of the routed database before the ECO
     - 40a1501 (crossing list of 4b4410a not yet in)
     - a whole sign-off run on the base flow's final database
     - -10.6 (wide SS, 50 endpoints)
     - -205.1 (wide SS)
     - -2.2 (wide and narrow FF, 8 endpoints); shift -89.2 (SS) to -71.0 (FF) on synchronizer first stages; output hold -7.3 (shift FF)
     - 0
     - drc and lvs pass; slew 47 to 49 pins at 376 ps; crossings failed on a renamed FIFO pointer bit
     - 114,683 cells at synthesis, 121,000 placed
     - signoff.rst (ECO section of eco.rst)
   * - first run of the threshold-voltage ECO, stopped
     - a7fbc20
     - three rounds of swaps, fill and final stage; its sign-off was stopped once the run above showed the stage blind in shift
     - +0.0 (wide SS, the stage's sessions)
     - 0
     - +0.2 (wide and narrow FF); shift read +20.9, the core registers untimed behind the held clock gates
     - none (no routing)
     - not run
     - 88 cells changed flavor
     - eco.rst
   * - threshold-voltage ECO and sign-off of that database
     - 92613ab
     - ECO, a whole sign-off run in every mode, views and the own checks
     - +0.002 (wide SS), +45.5 (narrow SS), +609.1 (shift SS)
     - 0 in wide and narrow
     - +0.25 (wide and narrow FF); shift -64.8 (SS) to -62.7 (FF) on 9 to 22 endpoints
     - none (no routing)
     - drc and lvs pass
     - 184 cells changed flavor, no cell moved
     - eco.rst, signoff.rst
   * - CI on a clean clone with an empty HOME
     - 0659265
     - make ci through global placement, checks and the early sign-off
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - 17.5 minutes, passed
     - README
   * - release run: make signoff from a clean checkout
     - 768b8de
     - the whole flow, the ECO, the views, a whole sign-off run in every mode, the own checks
     - +1.8 (wide SS), +94.5 (narrow SS), +611.0 (shift SS); -36.3 (wide) after global routing
     - 0 in every mode; -1.9 ns (wide) after global routing
     - +1.7 (wide and narrow FF); shift -11.9 (SS) to -11.8 (FF) on 2 to 133 endpoints
     - 0
     - 0 router violations, drc and lvs pass, slew met; rebuilt and a stale slew row failed
     - 114,178 cells at synthesis, 118,856 placed; 65 cells changed flavor in the ECO
     - signoff.rst, clock_tree.rst
   * - sign-off follow-up on the release database
     - 768b8de with the views and pending rows of that run
     - signoff run --only rebuilt,electrical,slack
     - as the release run
     - as the release run
     - as the release run
     - not run
     - rebuilt 12 of 12, electrical 19 of 19
     - not run
     - signoff.rst
   * - trial: core_scan on the mux output in the flow's SDC
     - working tree of 768b8de with that clock
     - clock tree and global routing from the release run's placement
     - -20.7 (wide SS, placement parasitics)
     - not recorded
     - shift +23.8 (SS) and +6.6 (FF), placement parasitics
     - 0
     - not run
     - not recorded
     - clock_tree.rst
   * - CI on a clean clone with an empty HOME
     - 35fcb90
     - make ci through global placement, checks and the early sign-off
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - 16.6 minutes, passed
     - README
   * - the same trial through detailed routing, extracted, before any ECO
     - working tree of 768b8de with that clock
     - detailed routing, extraction, timing sessions of the ECO script
     - -19.2 (wide SS)
     - not recorded
     - +3.2 (wide FF); shift -6.4 (SS) and -6.2 (FF), only cfg_data into the config FIFO words
     - none
     - 0 router violations
     - not recorded
     - clock_tree.rst
   * - four-state reset on the synthesized netlist, FIFO clear apart
     - c6a2998 against 40a1501
     - synthesis alone, checks/xprop on each synthesized netlist
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - XPROP PASS (c6a2998), XPROP FAIL (40a1501)
     - signoff.rst
   * - shift tree arrivals on extracted wires
     - routed database of 40a1501 after its ECO
     - one OpenROAD session with its SPEF, scan_clk alone
     - not timed
     - not timed
     - baseband 121.4 ps (late) and 107.1 ps (early) ahead of the core mean
     - not run
     - not run
     - not recorded
     - clock_tree.rst
   * - clock breakdown and scan_en depth on both final databases
     - 40a1501 and 768b8de
     - flow/clock_breakdown.tcl with SPEF; a count of buffer stages on scan_en in OpenROAD
     - not timed
     - not timed
     - register spread 281.3 to 331.3 ps and 272.0 to 342.1 ps (wide SS); scan_en 22 and 37 stages
     - not run
     - not run
     - not recorded
     - clock_tree.rst
   * - gap between the trees in shift, estimated and extracted
     - routed and globally routed databases of the core_scan trial and of 768b8de
     - make shift-gap (flow/shift_gap.tcl), one corner a session, scan_clk alone
     - not timed
     - not timed
     - baseband 9.7 ps behind the core mean on the placement estimate, 26.2 ps extracted (trial, SS)
     - not run
     - not run
     - not recorded
     - clock_tree.rst
   * - ECO stage on the core_scan trial's routed database
     - working tree of the core_scan trial
     - extraction and flow/eco_rounds.sh, five rounds
     - -0.4 (wide, SS, extracted, after four swap rounds)
     - not recorded
     - shift -1.5 ps at FF on 9 paths (cfg_data into the config FIFO words)
     - not run
     - not run
     - not recorded
     - eco.rst
   * - scan_en against the flow's budget
     - final database of 768b8de and routed database of the core_scan trial
     - make scan-en-timing (flow/scan_en_timing.tcl), SS, extracted
     - -1,364.9 (768b8de) and +300.2 (trial), scan_en paths only
     - not recorded
     - not timed
     - not run
     - not run
     - not recorded
     - clock_tree.rst
   * - make signoff on c78d70d, clean clone, empty build folder
     - c78d70d
     - stopped at the clock tree stage: ``[ERROR CTS-0114] Clock core_scan overlaps a previous clock``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - clock_tree.rst
   * - clock tree stage with core_scan created after the tree
     - 02972ad, on the release run's placed database
     - clock tree and cts_post.tcl up to the tree database (CTS_TRIAL=1, 4 threads)
     - -1,358.4 (all flow clocks, before repair)
     - not recorded
     - -304.0 (before repair)
     - not run
     - not run
     - not recorded
     - clock_tree.rst
   * - make signoff on 02972ad, clean clone, empty build folder (closing run)
     - 02972ad
     - sign-off and own checks on the ECO's final database, 3 h 22 min
     - -0.2 (wide, SS, extracted, 1 endpoint)
     - -0.2
     - shift -2.9 ps at TT and -7.1 ps at FF on 1 endpoint; wide and narrow +0.7 ps at FF
     - none
     - 0
     - not recorded
     - signoff.rst
   * - CI on a clean clone with an empty HOME
     - 76ed8ef
     - .ci/run (make ci): tests, synthesis to global placement, checks, signoff --early
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (16.8 minutes, pass)
   * - make signoff on 02972ad, first start, clean clone
     - 02972ad
     - killed in synthesis within its first minute by a stray pkill pattern meant for a trial; restarted clean
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - signoff.rst (closing run)
   * - CI on a clean clone with an empty HOME, beside the first closing attempt
     - 4be5b7c
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - none (19.8 minutes, pass, beside an 8-thread flow run)
   * - the remaining shift hold path read on the globally routed and the final database
     - 02972ad
     - make report-path, shift at FF, placement estimate (5_1_grt.odb) and 6_final.spef (6_final.odb)
     - not timed
     - not timed
     - scan_in[2] into chain 2's first flop, +30.9 ps on the estimate, -7.1 ps extracted
     - not run
     - not run
     - not recorded
     - eco.rst, signoff.rst
   * - the leaf net over the clock slew limit, against the release run
     - 02972ad and 768b8de
     - odb read of the leaf's sinks and driver on the tree, global-route and final databases; the net's totals in each TT SPEF of the views
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - signoff.rst (clock slew)
   * - follow-up sign-off of rebuilt and slack on the closing run's database
     - 76ed8ef's views and pending rows, database of 02972ad
     - signoff run --only rebuilt,slack
     - -0.2 (wide, SS)
     - -0.2
     - shift -2.9 ps at TT, -7.1 ps at FF
     - not run
     - not run
     - not recorded
     - signoff.rst
   * - follow-up sign-off of slack and clocks with every miss under a pending row
     - pending rows of this commit, database of 02972ad
     - signoff run --only slack,clocks
     - -0.2 (wide, SS)
     - -0.2
     - shift -2.9 ps at TT, -7.1 ps at FF
     - not run
     - not run
     - not recorded
     - signoff.rst
   * - CI on a clean clone with an empty HOME, machine otherwise idle
     - cd2e1ab
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (15.1 minutes, pass)
   * - clock nets of the earlier closing run (02972ad) read with make clock-nets
     - 478947e's tool, databases of 02972ad
     - flow/clock_nets.tcl on the final database (TT SPEF) and the global-route database (placement estimate), 2 threads
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - clock_tree.rst (clock slew)
   * - capture-register swap on 02972ad's final database
     - 2fafbd2's ECO scripts, database of 02972ad
     - eco_timing in wide SS, wide FF and shift FF with the sign-off SPEF, one eco_swap, eco_timing again
     - +0.07 (wide, SS, extracted, after the swap)
     - 0
     - shift -7.1 ps at FF (session stopped early, see record)
     - not run
     - not run
     - not recorded
     - eco.rst (capture register)
   * - clock tree and global route with the leaf split and the scan_in budget
     - da1ce96's flow, on 02972ad's placed database
     - clock tree and global route stages, 8 threads
     - -39.4 (flow's estimate at global route, 628 endpoints)
     - -3,859.9
     - repaired to +10.0 in the flow's view (376 hold buffers)
     - 0
     - not run
     - not recorded
     - clock_tree.rst (clock slew, scan data inputs)
   * - make signoff on da1ce96, clean clone, empty build folder (closing run)
     - da1ce96
     - sign-off and own checks on the ECO's final database, 3 h 5 min
     - +0.01 (wide, SS, extracted)
     - 0
     - +2.8 ps at FF (an SRAM pin, estimate), every mode; scan_in[2] into chain 2 +41.0 ps at FF
     - none
     - 0
     - not recorded
     - signoff.rst (closing run)
   * - CI on a clean clone with an empty HOME, beside the closing run
     - 7875443
     - .ci/run (make ci), during the closing run's clock tree and global-route stages
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (13.3 minutes, pass)
   * - sign-off of the closing run's database with its views committed and the emptied rows removed
     - 0c30171's views and pending rows, database of da1ce96
     - signoff run (every check), 30 minutes
     - +0.01 (wide, SS)
     - 0
     - +2.8 ps at FF
     - not run
     - 0
     - not recorded
     - signoff.rst (closing run): SIGNOFF OPEN, 28 passed, rtl open
   * - clock arrivals and clock nets of the closing run
     - databases of da1ce96 and 02972ad
     - flow/clock_breakdown.tcl in narrow at SS with each SPEF; make clock-nets at TT, make shift-gap and make scan-en-timing at SS, with the SPEF
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - signoff.rst (closing run, clocks), clock_tree.rst (closing run's trees)
   * - CI on a clean clone with an empty HOME, beside two-thread probe sessions
     - 57be46b
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (19.4 minutes, pass)
   * - CI on a clean clone with an empty HOME, machine otherwise idle
     - 8dae0a1
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (20.5 minutes, pass; over the 20-minute aim)
   * - ECO port guard on a copy of the earlier closing run's final database
     - 9119e7c's eco_swap.tcl, database of 02972ad
     - one eco_swap with two eco_timing files and a made-up failing setup path to scan_out[4]
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - eco.rst (capture register): the port path's launch register was swapped and the stage went on
   * - make signoff on 3f17405, clean clone, empty build folder
     - 3f17405
     - sign-off and own checks on the ECO's final database, 2 h 58 min; SIGNOFF OPEN (open: rtl)
     - +0.01 (wide, SS, extracted)
     - 0
     - +2.8 ps at FF (an SRAM pin, estimate), every mode
     - none
     - 0
     - 23,636 (synthesis report)
     - signoff.rst (clean run of 3f17405): every item as on da1ce96's database
   * - rtl check on the synthesized netlist of the first three RTL trials
     - 3f17405's RTL changed in rtl/mixer.v (and rtl/estimator.v in the third, c89374b)
     - make synth, signoff --only rtl
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - rtl_matching.rst (the last two registers): OPEN, FAIL (random runs), PASS
   * - make signoff on c89374b, clean clone, empty build folder, stopped in detailed routing
     - c89374b (branch mixer-constants)
     - global route; stopped at 30% of the first detailed-routing pass once its mutants error was known
     - -25.9 (global-route estimate)
     - -1,991.2
     - 252 hold buffers at global route
     - none
     - not run
     - 23,755 (synthesis report)
     - signoff.rst (stopped run of c89374b)
   * - CI on a clean clone with an empty HOME, beside that run's detailed routing
     - c89374b (branch mixer-constants)
     - .ci/run (make ci): stopped after 7.1 minutes, mutants ERROR on the RTL as Yosys reads it
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - rtl_matching.rst (trials)
   * - mutants check alone on the mixer change and on the estimator change
     - 3f17405 with c89374b's rtl/mixer.v, and with its rtl/estimator.v
     - signoff --only mutants
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - rtl_matching.rst (trials): mixer PASS, estimator ERROR
   * - tree trial: SRAM buffers fed from a tap one level up
     - 3f17405's flow with flow/cts_post.tcl changed (not committed), placed database of the clean run of 3f17405
     - tree stage with CTS_TRIAL=1, before repair; make clock-breakdown at SS, placement estimate
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - clock_tree.rst (tap one level up): latest register 396.4 ps against 376.2 in narrow, rejected
   * - CI on a clean clone with an empty HOME, beside a sign-off rtl check and unit tests
     - a5ab68a (branch rtl-matching)
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - rtl_matching.rst (trials): pass, 16.8 minutes
   * - CI on a clean clone with an empty HOME, machine otherwise idle
     - b56e983
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (16.4 minutes, pass)
   * - flow of the rtl-matching branch to global route, clean clone, empty build folder
     - a5ab68a (branch rtl-matching)
     - global route (the flow's grt target)
     - -57.8 (global-route estimate)
     - -6,331.1
     - 480 hold buffers at global route
     - 0
     - not run
     - not recorded
     - signoff.rst (flow of a5ab68a to global route)
   * - rtl and mutants checks on the synthesized netlist of the fifth RTL trial
     - a5ab68a (branch rtl-matching)
     - make synth, signoff --only mutants, signoff --only rtl
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - rtl_matching.rst (trials): mutants PASS 2 of 2, rtl PASS 7 of 7
   * - the flow of a5ab68a taken on from global route to sign-off in the same build folder
     - a5ab68a (branch rtl-matching)
     - make signoff (detailed route, ECO of eight rounds, views, sign-off)
     - -11.7 (wide, SS, extracted, sign-off after the ECO); -29.2 before the ECO
     - -16.4 (3 endpoints)
     - +0.09 ps at FF (estimate, SRAM pin)
     - 0
     - 0 router violations; drc PASS
     - cell area 17,279
     - signoff.rst (full run of a5ab68a): SIGNOFF FAIL, failed slack, clocks (clock slew 69.7 ps at TT),
       electrical (data slew 332.8 ps), rebuilt (stale views); rtl PASS 7 of 7
   * - global placement with ``-timing_driven_net_weight_max 5``, from a5ab68a's 3_2_place_iop.odb
     - a5ab68a with that setting
     - detailed placement
     - -90.4 (equal to the base)
     - not read
     - not run
     - not read
     - not run
     - not recorded
     - placement.rst: same checksum as the base
   * - global placement with ``GPL_KEEP_OVERFLOW = 0``, from a5ab68a's 3_2_place_iop.odb
     - a5ab68a with that setting
     - detailed placement
     - -424.8 (whole design)
     - -406,206
     - not run
     - not read
     - not run
     - not recorded
     - placement.rst: rejected
   * - global placement with scan_clk left out of its session, from a5ab68a's 3_2_place_iop.odb
     - a5ab68a with flow/gpl_timing.tcl
     - detailed placement
     - -79.8 (worst functional path); -550.7 on the scan enable into the output packer
     - not read
     - not run
     - not read
     - not run
     - not recorded
     - placement.rst: taken into 70e8fbc (branch gpl-timing)
   * - useful skew after the tree's repair_design, from a5ab68a's placed database
     - a5ab68a with a useful-skew step (not kept)
     - clock tree and its repair
     - -46.9 (propagated clocks, after the tree's repair, equal to the base)
     - -3,168.1 (base -6,561.0)
     - 6,580 hold buffers (base 6,621)
     - not run
     - not run
     - not recorded
     - placement.rst: rejected; the worst registers' clocks are the latest of the tree
   * - clean run of the rtl fix with the global placement timed without the shift budgets, empty
       build folder
     - 70e8fbc (branch gpl-timing)
     - make signoff
     - +0.06 (wide, SS, sign-off after four ECO rounds); -21.9 routed before the ECO; -42.8 at
       global route
     - 0
     - +0.15 ps at FF (estimate, SRAM pin)
     - 0
     - 0 router violations; drc PASS
     - cell area 17,273
     - signoff.rst (clean run of 70e8fbc): SIGNOFF FAIL, failed clocks (clock slew 66.4 ps at TT on 9
       pins) and rebuilt (stale views); checks/clock_tree FAIL, insertion 360.5 ps against 350
   * - CI on a clean clone with an empty HOME, machine otherwise idle
     - 1375e94
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (14.4 minutes, pass)
   * - sign-off rtl check alone, to read back the reworded rtl pending row
     - c2b37ae's signoff/pending on 3f17405's final database
     - signoff run --only rtl
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - signoff.rst (read-back of the rtl pending row): OPEN, 2 of 16,731 registers
   * - clock-tree trials on 70e8fbc's placement: 70e8fbc's flow again, buffer list BUFx16f and
       BUFx12, unit gates ICGx5, gated leaves split, and a leaf driver moved among sinks all beyond
       an SRAM (five trees, CTS_TRIAL=1, from 70e8fbc's 3_place.odb)
     - 70e8fbc with those changes; the last is 0c16531 (branch ``tree-buffers``)
     - clock tree, before repair
     - not read
     - not read
     - not run
     - not run
     - not run
     - not recorded
     - clock_tree.rst (buffer sizes, gate drive and gated leaves): latest sink in ``narrow`` 382.2 to
       351.6 ps, placement estimate
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, beside the clock-tree stage of the run of 0c16531
     - 6564bd4 (branch ``closing7``: 0c16531's RTL and flow merged with the main line's records)
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (16.3 minutes, pass)
   * - clean run of the clock-tree change, empty build folder; stopped in make views once its ECO
       had stopped short
     - 0c16531 (branch ``tree-buffers``)
     - make signoff, to the ECO and the final stage
     - -54.4 after the tree's repair; -46.2 at global route; -19.3 routed; -2.1 after the ECO
       (no cell left to swap)
     - -5,579.1 at global route
     - +0.39 ps at FF after the ECO (estimate, SRAM pin)
     - 0
     - 0 router violations
     - cell area 17,487
     - signoff.rst (closing run): not signed off; the ECO's hold guard held the launch register
       (eco.rst)
   * - the stuck path's launch register swapped to SLVT by hand on a copy of the ECO's database,
       then that and the next launch register, timed with the ECO's sessions and SPEF
     - 0c16531's ECO database (branch ``tree-buffers``)
     - ECO timing, wide at SS and every mode at FF
     - -2.06 to -0.18 (wide, SS) after the first swap, +0.07 after both
     - not read
     - +0.39 ps at FF, unchanged; 12.4 to 6.9 ps through the register
     - not run
     - not run
     - not recorded
     - eco.rst (the hold guard): led to 53de7c9
   * - the ECO again with a hold guard of 10 ps on that routed database, views, sign-off with
       --record and the own checks
     - 53de7c9, views 3fdaf40, runs/signoff.csv e60d9f5 (branch ``tree-buffers``, merged into the main
       line)
     - make eco, make views, signoff run, checks/run_all.sh
     - +0.07 (wide, SS, sign-off)
     - 0
     - +0.39 ps at FF (estimate, SRAM pin)
     - 0
     - 0 router violations; drc PASS
     - cell area 17,487
     - signoff.rst (run of 0c16531 through routing, its ECO again with 53de7c9): SIGNOFF PASS, 28
       passed; checks/run_all.sh 6 of 6
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, machine otherwise idle
     - 125d203
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (14.8 minutes, pass)
   * - clean run of the main line's head, empty build folder, end to end
     - f447304
     - make signoff
     - +0.07 (wide, SS, sign-off after five ECO rounds); -19.3 routed before the ECO
     - 0
     - +0.39 ps at FF (estimate, SRAM pin)
     - 0
     - 0 router violations; drc PASS
     - cell area 17,487
     - signoff.rst (closing run): SIGNOFF PASS, 29 passed; checks/run_all.sh 6 of 6; LMS loop 8 cycles
   * - ``scan_en`` against the flow's budget, on the closing run's final database with its SPEF at SS
     - f447304
     - make scan-en-timing
     - +174.1 (``scan_en`` budget)
     - not read
     - not read
     - not run
     - not run
     - not recorded
     - integration.rst (scan): 36 buffer stages, latest 5,014.2 ps
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, beside an 8-thread timing session for its first three minutes
     - f447304
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (15.0 minutes, pass)
   * - testbench case ``envelope`` for the estimator's surviving mutant: lock, design, bench,
       coverage and mutants checks
     - e7ec661
     - signoff --only lock,design,bench,coverage,mutants
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - mutants.rst: bench 12 runs pass, mutants 28 of 30 and 19 of 20, mutant 8 caught by
       ``test=envelope``
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, beside the release run's synthesis and placement
     - e7ec661
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (16.8 minutes, pass)
   * - release 1.1: clean run of the release commit beside the specification's lock, empty build
       folder, end to end
     - e7ec661
     - make signoff
     - +0.07 (wide, SS, sign-off after five ECO rounds); -19.3 routed before the ECO
     - 0
     - +0.39 ps at FF (estimate, SRAM pin)
     - 0
     - 0 router violations; drc PASS
     - cell area 17,487
     - signoff.rst (release 1.1 run), release.rst: SIGNOFF PASS, 29 passed; checks/run_all.sh 6
       of 6; LMS loop 8 cycles
   * - ``scan_en`` against the flow's budget, on the release run's final database with its SPEF at
       SS
     - e7ec661
     - make scan-en-timing
     - +174.1 (``scan_en`` budget)
     - not read
     - not read
     - not run
     - not run
     - not recorded
     - integration.rst (scan), release.rst: 36 buffer stages, latest 5,014.2 ps
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, nothing else running
     - a31787d
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (16.1 minutes, pass)
   * - CI beside the detailed route of the layout below, clean clone, empty HOME
     - 02196fc
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (20.4 minutes, pass)
   * - layout of the RTL mends: clean run of 4fa9276 beside the specification's lock, empty build
       folder; its ECO stopped in round 4 and run again with the script of 951aacd
     - 4fa9276, ECO 951aacd, sign-off c57b51a
     - make signoff, make eco, make views, signoff run
     - +0.06 (wide, SS, sign-off after five ECO rounds); -27.1 routed before the ECO
     - 0
     - +0.34 ps at FF (estimate, SRAM pin)
     - 0
     - 0 router violations; drc PASS
     - cell area 17,423
     - signoff.rst (layout of 4fa9276): SIGNOFF PASS, 29 passed; checks/run_all.sh 5 of 6, clock_tree
       fails on register skew (83.5 ps, 104.2 ps in shift); LMS loop 8 cycles
   * - ``scan_en`` against the flow's budget, on that run's final database with its SPEF at SS
     - 4fa9276, ECO 951aacd
     - make scan-en-timing
     - +146.8 (``scan_en`` budget)
     - not read
     - not read
     - not run
     - not run
     - not recorded
     - integration.rst (scan): 40 buffer stages, latest 5,025.0 ps
   * - tests and bench on the merged main line (the mends' cases and the switch checks together)
     - 0b38977
     - make check-cases unit-tests bench SIGNOFF_CORES=4
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - mends.rst: lock, design, bench 18 of 18, coverage and mutants pass
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, a short single-thread timing session beside it
     - a07dc82
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (19.4 minutes, pass)
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, nothing else running
     - 5f7a1e3
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (18.0 minutes, pass)
   * - analysis of the layout of 4fa9276's final database with its SPEF: clock nets at SS, clock
       breakdowns of ``wide`` at SS and ``shift`` at SS and FF, shift gaps at SS and FF; and of its
       tree database under the placement and global-route estimates
     - f2d4266 and 6198ffa (the wire column)
     - make clock-nets, make clock-breakdown, make shift-gap
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - clock_tree.rst (register skew on the layout of 4fa9276): the causes of the skew miss
   * - trial: trunk nets rerouted at 0.064 um, all 194 trunks, without libraries loaded, on the
       routed database of the layout of 4fa9276 (a trial script, not kept), 8 threads
     - f2d4266 with the trial script
     - detailed route, stopped early in the second pass
     - not timed
     - not timed
     - not run
     - not read
     - 1,446 after the first pass (701 rectangle-only on M6)
     - not recorded
     - clock_tree.rst (register skew on the layout of 4fa9276): the width is not in the kit's
       width table; rejected
   * - trial: the register tree's trunk nets rerouted at 0.16 um on M6 and M7, on the routed
       database of the layout of 4fa9276 (a trial script, not kept), 8 threads
     - f2d4266 with the trial script
     - detailed route, second pass, stopped at 70%
     - not timed
     - not timed
     - not run
     - 0 (global route of the 47 nets)
     - 1,279 after the first pass, 903 at 70% of the second
     - not recorded
     - clock_tree.rst (register skew on the layout of 4fa9276): rejected
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, beside the tree-stage trials below
     - 6198ffa
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (21.2 minutes, pass)
   * - tree-stage trials with ``CTS_TRIAL=1`` on the placed database of the layout of 4fa9276, 8
       threads: wide trunk nets split (two forms), SRAM taps, SRAM taps with the shift chain judged
       by skew
     - 6198ffa with each trial's change; the last is the commit after it
     - clock tree, before repair
     - not timed (clock arrivals only)
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - clock_tree.rst (register skew on the layout of 4fa9276): splits rejected; SRAM taps and the
       shift rule kept, ``shift`` skew 64.2 and 78.5 ps under the placement estimate (SS, FF)
   * - the tree stage with repair, SRAM taps and the shift chain judged by skew, on the placed
       database of the layout of 4fa9276, 8 threads
     - f3a96fe
     - make cts (4_cts.odb)
     - -27.2 (the stage's estimate after repair)
     - -2,098.6
     - +6.5 ps (the stage's estimate)
     - not run
     - not run
     - not recorded
     - clock_tree.rst (register skew on the layout of 4fa9276): ``shift`` 62.9 and 78.6 ps under the
       placement estimate (SS, FF), against 86.0 and 93.0 ps on the run's tree
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, beside the tree stage above
     - f3a96fe
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (22.4 minutes, pass)
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, nothing else running
     - fdd17bc
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (19.9 minutes, pass)
   * - the ECO rounds with the early-leaf rule alone on a copy of the ECO's routed database of the
       layout of 4fa9276 with its SPEF, 2 threads a session
     - 22774fd
     - flow/eco_rounds.sh (three rounds)
     - +0.06 (``wide``)
     - not recorded
     - +0.31 ps at FF, +20.2 ps at SS
     - not run
     - not run
     - not recorded
     - eco.rst (register skew rules): ``wide`` 78.3 and 77.1 ps, ``shift`` 88.3 and 101.0 ps (SS, FF);
       the chain rule followed
   * - the ECO rounds with the register skew rules on a copy of the ECO's routed database of the
       layout of 4fa9276 with its SPEF, 2 threads a session
     - c44dbc7
     - flow/eco_rounds.sh (four rounds; no swap left after the fourth)
     - +0.06 (``wide``)
     - not recorded
     - +0.31 ps at FF, +18.9 ps at SS
     - not run
     - not run
     - not recorded
     - eco.rst (register skew rules): ``wide`` 78.3 and 77.1 ps, ``shift`` 78.3 and 86.7 ps (SS, FF),
       from 83.5, 82.3, 97.6 and 104.2
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, beside the ECO rounds and the final stage of the layout run below
     - 6c8582b
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (13.9 minutes, pass)
   * - layout with the SRAM taps and the shift chain judged by skew: clean run of 59ac61e beside the
       specification's lock, empty build folder, 8 threads; its ECO stopped as it began and run again
       at 6c8582b
     - 59ac61e, ECO 6c8582b, sign-off c4412e6
     - make eco, make views, signoff run
     - +0.02 (wide, SS, sign-off after five ECO rounds); -20.4 routed before the ECO
     - 0
     - +1.38 ps at FF (estimate, SRAM pin)
     - 0
     - 0 router violations; drc PASS
     - cell area 17,307
     - signoff.rst (layout of 59ac61e): SIGNOFF PASS, 29 passed; checks/run_all.sh 6 of 6, register
       skew 66.1 ps (wide, SS) and 70.8 ps (shift, FF); LMS loop 8 cycles
   * - clock arrivals and nets, and ``scan_en`` against the flow's budget, on that run's final
       database with its SPEF
     - 59ac61e, ECO 6c8582b
     - make clock-breakdown (wide SS, shift FF), make clock-nets (SS), make scan-en-timing (SS)
     - +190.1 (``scan_en`` budget)
     - not read
     - not read
     - not run
     - not run
     - not recorded
     - clock_tree.rst (register skew on the layout of 59ac61e): ``clknet_5_14_0_core_regs`` 68.0 ps
       of sink slew; integration.rst (scan): 40 buffer stages, latest 4,993.2 ps
   * - CI on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
       PYTHON_EXE, beside the synthesis and placement of a repeat of the layout run
     - ef0b384
     - .ci/run (make ci)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - README (13.2 minutes, pass)
   * - release 1.2: clean make signoff of 930af09 beside the specification's lock, empty build folder,
       8 threads
     - 930af09
     - make signoff (exit 0)
     - +0.02 (wide, SS, sign-off after five ECO rounds); -20.4 routed before the ECO
     - 0
     - +1.38 ps at FF (estimate, SRAM pin)
     - 0
     - 0 router violations; drc PASS
     - cell area 17,307
     - signoff.rst (clean make signoff of 930af09): the layout of 59ac61e repeated, final database
       and views byte for byte; SIGNOFF PASS, 29 passed; checks/run_all.sh 6 of 6
