# aci: adjacent-channel interference canceller

`aci` cancels adjacent-channel leakage in one Wi-Fi 7 receive chain. It takes one 12-bit I/Q sample
per cycle from the ADC at 1.2 GS/s (600 MS/s in narrow mode), splits off the two adjacent 320 MHz
channels as references, subtracts their leakage image and third-order intermodulation from the
desired channel with a complex FIR per reference, and sends the desired channel, decimated by two,
to the baseband. A sign-error LMS engine trains the taps on captured samples of each adjacent
packet's training field, and a backoff unit asks the RF front end for attenuation before the ADC
clips. The block is flat, in ASAP7, with ten SRAM macros, built with OpenROAD-flow-scripts.

![layout](runs/layout.png)

The picture is drawn from the final database of the release 1.1 run (e7ec661): placed cells in grey,
the ten SRAMs in blue, the keep-out for the RF synthesizer in the south-east corner in pink, the M8
and M9 supply straps in orange and green, and the signal pins in black on the north and south edges.

The specification is in `doc/plan.rst` (structure, arithmetic, clocking, resets, floorplan) and
`doc/interface.rst` (ports, packets, registers, collisions). `doc/release.rst` records release 1.1,
the signed-off release that chip integration takes, and the superseded release 1.0.
`doc/integration.rst` gives chip integration the clocks, budgets, pins, power, scan protocol and
views. `doc/design_review.rst` keeps the review findings and the tests that cover them.

## Status

**Release 1.1 is commit e7ec661, and it is signed off** (doc/release.rst). Sign-off gives **SIGNOFF
PASS: 29 passed** in `wide`, `narrow` and `shift` at SS, TT and FF on the release run, one `make
signoff` from a clean clone of e7ec661 with an empty build folder beside the specification's lock,
end to end (11:31 to 14:35 on 26 December, runs/signoff.rst). The own checks (checks/run_all.sh, six
of six), the LMS loop measurement (8 cycles) and the clock switch in RTL and on the netlist pass in
the same run. The views under `views/` are the release run's, and sign-off's `rebuilt` check passes
on them. Release 1.0 (768b8de) is superseded and was never signed off.

e7ec661 holds the RTL, constraints and flow of f447304, whose clean run (the closing run) signed off
with the same figures, and adds one testbench run, `envelope`, which catches a mutant of the
estimator that had survived (runs/mutants.rst). The commits after it change records and the
committed views only.

The project's own desired-tone test still fails (-22.6 dB at +140 MHz, `make desired-tone` run again
on e7ec661) and stays listed. No other pending row is left.

What changed on the main line since 3f17405 (the last design that had signed off OPEN on rtl), each
at a cause read on a run:

- **rtl** (runs/rtl_matching.rst): two sum bits of the down-mix sine product pair are constant and
  synthesis removed them, so two registers had no RTL partner. The fixed bits of every mixer
  product pair are now wired, and the estimator's two-entry state is kept in vectors (a5ab68a).
  Sign-off's rtl check passes 7 of 7.
- **Global placement** (runs/placement.rst): its timing-driven mode read a worst slack of -2 ns from
  the shift budgets before the tree, and placed the LMS basis's I product rows 130 um from the square
  rows that feed them. `scan_clk` is now left out of the placer's session (flow/gpl_timing.tcl).
  The ECO has twelve rounds.
- **Clock tree** (runs/clock_tree.rst): on 70e8fbc the tree missed its insertion limit (360.5 ps
  against 350) and clock slew (66.4 ps at TT against 60). Causes:
  - level-5 buffers (BUFx8) drove up to 116 um of wire and 13 leaves;
  - the clock gates beside the mux drove up to 143 um from ICGx3;
  - the leaf split at the SRAMs missed the gated branches' leaves, by their names.

  The builder now uses BUFx16f and BUFx12, the gates are ICGx5 once beside the mux, and the split
  takes every leaf. A leaf whose every sink lies beyond an SRAM moves its driver among them.
  Insertion is now 327.8 ps and clock slew 48.6 ps.
- **ECO** (runs/eco.rst): the hold guard for a faster flavor is 10 ps, from 15.
- **Testbench** (runs/mutants.rst): the mutant check left the estimator's decayed envelope with bit 0
  stuck at 0 uncaught, although it moves the envelope's resting value and so a detection. The
  twelfth bench run, `envelope`, detects a weak packet on the resting envelope alone and catches it
  (e7ec661). The main draw is now caught 28 of 30.

Open: the desired tone, from tests/units/band_splitter/desired_tone.py.

| item | figure | cause | in `signoff/pending` |
|---|---|---|---|
| desired tone | -22.6 dB at +140 MHz | the channel filter's transition band overlaps the desired channel's outer 40 MHz | yes (the project's own row; no sign-off check reads it) |

Weaknesses seen and left, with figures from the release run:

- **Setup margin.** Setup in `wide` at SS closes by 0.07 ps. The ECO stops as soon as no path fails.
- **Hold margin.** Hold is +0.39 ps at FF, into SRAM bank 1's write-data pin (an estimate).
  `signoff help closing` (asap7, at 20,000 cells and more) reports hold inside a block reading 4 to
  6 ps worse in flat timing at a top than alone. This block keeps less than that, so chip integration
  should time it flat at FF (doc/integration.rst).
- **Data slew margin.** The worst data slew is 313.6 ps at SS against 320 (281.8 ps on 3f17405).
- **Clock power.** The larger tree buffers put clock power at 8.9 mW, against 7.3 mW on 70e8fbc
  (total 115.0 mW).
- **Insertion path left as it is.** On the tree's placement estimate the latest register still
  hangs on `clknet_5_10_0_core_regs`, whose driver stands east of the coefficient store's SRAM 1
  and its leaves to the west (runs/clock_tree.rst). The two delay buffers at the head of the
  register tree also stay.
- **rtl proof.** 17 of 50,447 compare points of sign-off's rtl check rest on 20,000 random cycles
  rather than a proof: squares' rows of the canceller's basis.
- **`scan_en`** reaches the 16,264 scan enables through up to 36 buffer stages. On the release run's
  final database at SS (`make scan-en-timing`) the latest arrives at 5,014.2 ps from the `scan_clk`
  edge and meets the flow's 2000 ps budget by 174.1 ps. No sign-off mode times that net, so
  doc/integration.rst asks the tester for two `scan_clk` periods after a change.
- **Capture mode** is not timed.
- **Yosys run to run.** Synthesis of the same RTL names a few output buffers differently between
  runs. The placement logs came out the same.

## Targets and results

Figures from the release run (runs/signoff.rst): `make signoff` from a clean clone of e7ec661,
sign-off figures from its `signoff run` on the ECO's final database, own figures from its checks on
that database. SRAM paths and power rest on the fakeram typical-only Liberty
model with 10% derates, so their slow and fast figures are estimates.

| target | specification | result | run |
|---|---|---|---|
| throughput, wide and narrow | 1 sample/cycle | 1.0 and 1.0 | sign-off bench, release run |
| backoff latency | 7 cycles at most | 5 cycles | sign-off bench, release run |
| LMS loop latency | 9 cycles at most | 8 cycles | tests/units/lms_loop, release run |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, release run |
| coverage | 90% of lines and branches | 99.6% and 98.4% | sign-off coverage, release run |
| setup, SS | met | wide +0.07 ps, narrow +71.4 ps, shift +620.0 ps; TNS 0 | sign-off slack, release run |
| setup, TT and FF | met | wide +184.5 and +247.5 ps, narrow +232.5 and +313.2 ps, shift +673.6 and +703.7 ps | sign-off slack, release run |
| hold, every mode | met | +24.2 ps (SS), +12.3 ps (TT), +0.39 ps (FF, into an SRAM pin, an estimate) | sign-off slack, release run |
| insertion delay, SS | 350 ps at most in wide and narrow | 325.2 ps wide, 327.8 ps narrow, at SRAM 0 of the coefficient store (an estimate); shift 437.4 ps reported | checks/clock_tree, release run |
| skew | 80 ps at most | 54.1 ps in wide and narrow (SS), 73.5 ps in shift over both trees (FF); sign-off's figure 69.7 ps | checks/clock_tree and sign-off clocks, release run |
| clock slew | 60 ps at TT | 48.6 ps worst of 16,358 clock pins | sign-off clocks, release run |
| data slew | 320 ps | 313.6 ps worst (SS) | sign-off electrical, release run |
| clock switch | 8 slow cycles for every switch, no clipped pulse | 6.47 `adc_n` cycles worst in RTL (a switch just after another; alone 6.42), no short pulse; the netlist with SDF not run on this RTL | `tests/switch/run.sh` on c2cb75f (RTL of 4fa9276) |
| scan shift | every chain shifts | 8 chains, 16,264 flops, core chains 2,216 or 2,217, chain 7 751 on `bb_clk` | checks/scan, release run |
| four-state reset | no unknown control output | RTL and netlist pass, 7,198 output samples | checks/xprop, release run |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | sign-off, release run |
| static IR drop | 3% per rail | 2.02% VDD, 1.98% VSS (estimate) | sign-off ir, release run |
| power | not bounded | 115.0 mW, workload in wide at TT (SRAMs 72.8 mW, an estimate; clock 8.9 mW) | sign-off power, release run |
| SLVT share | 32% at most | 9.0% of 122,256 placed cells | checks/layout, release run |
| cells | 115,000 (specification's limit); about 50,000 in the requirements' estimate | 114,252 at synthesis, 122,256 placed (TAPS 4) | sign-off size, release run |
| die area | 45,000 um2 at most | 259.20 x 173.34 um, 44,930 um2 | sign-off size, release run |
| utilization | 54% at synthesis | 54.1% at synthesis, 59.2% routed | checks/layout, release run |
| CI time | 20 minutes | 16.8 minutes on e7ec661, the release commit, beside the release run; 16.1 minutes on a31787d, nothing else running | `.ci/run` on clean clones with an empty HOME |

The requirements estimated about 50,000 cells; the measured count at the lowest accepted tap count
is 114,252 in the release run, broken down by unit in `doc/plan.rst` (from an earlier synthesis of
114,683 cells).

## Building and testing

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, and the `signoff` command, which is the project's sign-off and a required tool.
rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on 6 cores: vectors, unit tests and `signoff run --only lock,design,bench,coverage,mutants` beside synthesis and the floorplan, then the flow through global placement with scan stitched (`3_3_place_gp.odb`), the floorplan, scan, constraint and supply checks on that database legalized in memory, and `signoff run --early` on it |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, into `build/aci` |
| `make place-timing` | slack per mode at the slow corner after placement, ideal clocks |
| `make place-paths MODE=wide` | the worst setup paths of a mode after placement |
| `make picture` | the layout picture `runs/layout.png` from the ECO's final database |
| `make signoff` | the whole flow to GDS, the ECO stage, `make views`, `signoff run` on the ECO's database in every mode with `--record`, then the own checks: LMS loop latency, clock switch in RTL, checks/run_all.sh (scan shift, four-state reset, clock switch on the netlist with SDF at the slow and fast corners, skew and insertion, SLVT share, utilization and keep-out) |
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`: parasitics extracted in a session of their own, then rounds of timing in every mode at the slow and fast corners and threshold-voltage swaps on the failing paths (their cells, then a faster capture register where hold allows) and slew drivers, which move no wire, then fill and the final stage (runs/eco.rst) |
| `make eco-timing MODE=m CORNER_NAME=c` | per-cell slack and failing paths of one mode at one corner, on any database with a clock tree |
| `make shift-gap GAP_ODB=db GAP_PARASITICS=p CORNER_NAME=c` | how far the baseband tree's mean arrival is ahead of the core tree's in `shift`, and the arrivals at both roots, under the placement estimate, the global-route estimate or a SPEF |
| `make scan-en-timing SPEF=f CORNER_NAME=c` | `scan_en`'s buffer stages and its slack against the flow's budget, on the ECO's final database |
| `PATH_TO=pin make report-path MODE=m CORNER_NAME=c PATH_SIDE=min` | the worst path into one pin with its clocks expanded |
| `make clock-nets CORNER_NAME=c SPEF=f` | every clock net with its sinks, their spread, how far its global-route guides reach outside its pins, and its worst sink slew, on the ECO's final database or any `CLOCK_NETS_ODB` |
| `make clock-breakdown MODE=m CORNER_NAME=c SPEF=f` | the clock path of the latest register, the latest SRAM and the median register of a mode, stage by stage, and the arrival spread of registers and SRAM pins, on the ECO's final database or any `BREAKDOWN_ODB` |
| `make views` | hand-off views into `build/views` from the ECO's `6_final.odb`, which it never rebuilds: GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, a standalone SDC for each mode and the scan chains with their table, each then read back in OpenROAD, OpenSTA or KLayout; `make views-update` copies the SDCs and Liberty models to `views/` for sign-off's comparison |
| `make unit-place UNIT=name`, `make unit-timing UNIT=name` | one unit placed alone and timed, for quick timing work |

`.ci/run` on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
PYTHON_EXE passed on e7ec661, the release commit, in **16.8 minutes** (1,008 s), beside the release
run's synthesis and placement on 8 threads, and on a31787d, which adds the release run's views and
records, in 16.1 minutes (968 s) with nothing else running. It passed on f447304 in 15.0 minutes
(902 s) beside an 8-thread timing session, and on 125d203 in 14.8 minutes (888 s, global placement
265 s) with nothing else running, and on 6564bd4 in 16.3 minutes (976 s) beside a clock-tree stage.
Earlier times, on the RTL before the rtl fix: 14.4 minutes on 1375e94 and 16.4 minutes on b56e983,
each with nothing else running; 20.5 minutes on 8dae0a1, also idle, which is over the 20-minute aim
by 27 s. The time varies with the machine more than with the commit.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
