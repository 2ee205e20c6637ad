# aci: adjacent-channel interference canceller

`aci` cancels adjacent-channel leakage in one Wi-Fi 7 receive chain. It takes one 12-bit I/Q sample
per cycle from the ADC at 1.2 GS/s (600 MS/s in narrow mode), splits off the two adjacent 320 MHz
channels as references, subtracts their leakage image and third-order intermodulation from the
desired channel with a complex FIR per reference, and sends the desired channel, decimated by two,
to the baseband. A sign-error LMS engine trains the taps on captured samples of each adjacent
packet's training field, and a backoff unit asks the RF front end for attenuation before the ADC
clips. The block is flat, in ASAP7, with ten SRAM macros, built with OpenROAD-flow-scripts.

![layout](runs/layout.png)

The picture is drawn from the final database of the run of 59ac61e (runs/signoff.rst): placed cells in grey,
the ten SRAMs in blue, the keep-out for the RF synthesizer in the south-east corner in pink, the M8
and M9 supply straps in orange and green, and the signal pins in black on the north and south edges.

The specification is in `doc/plan.rst` (structure, arithmetic, clocking, resets, floorplan) and
`doc/interface.rst` (ports, packets, registers, collisions). `doc/release.rst` records release 1.2,
the current release, and the superseded releases 1.1, which has the four faults mended since
(Status), and 1.0.
`doc/integration.rst` gives chip integration the clocks, budgets, pins, power, scan protocol and
views. `doc/design_review.rst` keeps the review findings and the tests that cover them.

## Status

The design on the main line is the RTL of 4fa9276, laid out by the run of 59ac61e with the ECO of
6c8582b (runs/signoff.rst). **Sign-off gives SIGNOFF PASS: 29 passed** in `wide`, `narrow` and
`shift` at SS, TT and FF on that run's final database, and **the own checks pass six of six**,
checks/clock_tree among them: register skew is 66.1 ps at SS in `wide` and `narrow` and 70.8 ps at FF
in `shift` over both trees, against the requirements' 80 ps, and the latest register clock arrives at
331.4 ps at SS, against 350. The skew miss of the layout of 4fa9276 (83.5 and 104.2 ps) is gone: each
SRAM's clock buffer now hangs on a tap of its own, which took capture bank 3's buffer, 99 um away, off
the level-5 net behind the latest registers (its wire fell from 191 to 127 um and its worst sink slew
from 190.9 to 68.0 ps at SS), and the shift delay chain stops by the skew over both trees
(runs/clock_tree.rst, Register skew on the layout of 59ac61e). That run was `make eco` from a clean
clone, whose ECO stage was stopped as it began and run again after the checkout moved to 6c8582b,
which adds the register skew rules (runs/eco.rst). **A clean `make signoff` of 930af09 then repeated
it** stage for stage, the final database and the views byte for byte, with SIGNOFF PASS and the own
checks passing, exit 0 (runs/signoff.rst). **930af09 is release 1.2** (doc/release.rst); release 1.1
(e7ec661) has the four faults below and is superseded.

4fa9276 mends four faults of release 1.1, each with a test that fails on release 1.1's RTL and passes
now (runs/mends.rst, runs/clock_switch.rst):

- **PLAN limit.** A `PLAN` write with any data bit above bit 3 set was ignored, because the limit
  compared all 32 bits. It now compares `data[3:0]`.
- **Packet detection.** A packet that stayed present started one training after another, as its flag
  fell and rose with the envelope's dips, and the silence after a packet could start one too. A
  detection is now the rise of `packet` on a quiet reference, one whose flag has been low for 256
  samples, and the floor holds until the reference is quiet again (plan, Training).
- **Switch after a switch.** The clock select held for 8 `core` edges after a change, most of them on
  the new clock, so a switch asked for just after another took up to 8.47 `adc_n` cycles in RTL. It
  now holds for the old branch's last two pulses. Both switch benches hold every switch to 8 cycles,
  counted from the later of its request and the previous switch's completion, and sweep the second
  request to 3 cycles past that completion.
- **Torn set write.** A core reset between the two SRAM words of a set write or write-back left the
  set half old and half new (visible from `TAPS` 5). The first word is now dropped under the reset
  and the second written, so the set is whole.

The ECO of this run closed setup in `wide` at SS from -20.4 ps in five rounds of swaps, hold at FF
standing at +1.38 ps from the start. Its register skew rules found no tree over their 76 ps target
and swapped nothing; on the routed database of 4fa9276 they took `wide` from 83.5 to 78.3 ps and
`shift` from 104.2 to 86.7 ps (runs/eco.rst). No ECO script or patch of an earlier layout is left unused:
the ECO stage runs in every `make signoff`.

Open:

| item | figure | cause | in `signoff/pending` |
|---|---|---|---|
| desired tone | -22.6 dB at +140 MHz (`make desired-tone` on 290ac2d) | the channel filter's transition band overlaps the desired channel's outer 40 MHz | yes (the project's own row; no sign-off check reads it) |

Weaknesses seen and left, with figures from the run above:

- **Setup margin.** Setup in `wide` at SS closes by +0.02 ps, from a lower-reference tap register
  into the FIR's tap 3 multiplier, inside the SDC's 25 ps setup uncertainty and 5% late derate. The
  ECO stops as soon as no path fails.
- **Hold margin.** Hold is +1.38 ps at FF, into capture bank 7's write-data pin `wd_in[2]` (an
  estimate). `signoff help closing` (asap7, at 20,000 cells and more) reports hold inside a block
  reading 4 to 6 ps worse in flat timing at a top than alone. This block keeps less than that, so
  chip integration should time it flat at FF (doc/integration.rst).
- **Port skew margin.** `core`'s port registers lie 37.7 ps from the mean arrival at FF in `wide`,
  against 41.7 ps.
- **ECO skew rules.** The register skew rules of the ECO were tried on the routed database of
  4fa9276 only, judged by the rounds' own timing, and have not been taken through fill and sign-off;
  their steps come from the kit's tables and that one trial (runs/eco.rst).
- **rtl proof.** 17 of 50,471 compare points of sign-off's rtl check rest on 20,000 random cycles
  rather than a proof: squares' rows of the canceller's basis.
- **`scan_en`** reaches the scan enables through a tree of buffers that no sign-off mode times. On
  the final database at SS (`make scan-en-timing`) it has up to 40 stages, and the latest of its
  16,272 pins arrives at 4,993.2 ps from the `scan_clk` edge, meeting the flow's 2000 ps budget by
  190.1 ps. doc/integration.rst asks the tester for two `scan_clk` periods after a change.
- **Liberty views.** Read back against their SDCs (flow/views_check.py), the models show negative
  boundary slack where sign-off's port paths pass: `wide` at SS setup -10.9 ps and hold -14.0 ps,
  `shift` at SS hold -234.3 ps. The cause was not found (doc/integration.rst).
- **Capture mode** is not timed.
- **Detection test level.** At the depth scenario's 330 LSB RMS on the complex sample the earlier
  detection rule did not fail, so the two detection cases use 330 LSB RMS on each rail (runs/mends.rst).

## Targets and results

Figures from the run of the design above (runs/signoff.rst): `make eco` on 59ac61e from a clean
clone with an empty build folder beside the specification's lock, whose ECO stage was stopped as it
began and run again at 6c8582b, then `make views`, `signoff run` with `--record` and the own checks on
the ECO's final database, in the same checkout at 6c8582b and c4412e6. SRAM paths and power rest on
the fakeram typical-only Liberty model with 10% derates, so their slow and fast figures are
estimates.

| target | specification | result | run |
|---|---|---|---|
| throughput, wide and narrow | 1 sample/cycle | 1.0 and 1.0 | sign-off bench |
| backoff latency | 7 cycles at most | 5 cycles | sign-off bench |
| LMS loop latency | 9 cycles at most | 8 cycles | tests/units/lms_loop |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 99.6% and 98.4% | sign-off coverage |
| setup, SS | met | wide +0.02 ps, narrow +38.3 ps, shift +618.0 ps (worst of setup and output setup); TNS 0 | sign-off slack |
| setup, TT and FF | met | wide +195.3 and +246.8 ps, narrow +206.2 and +285.1 ps, shift +672.6 and +703.1 ps | sign-off slack |
| hold, every mode | met | +22.6 ps (SS), +13.6 ps (TT), +1.38 ps (FF, into an SRAM pin, an estimate) | sign-off slack |
| insertion delay, SS | 350 ps at most in wide and narrow | 330.6 ps wide, 331.4 ps narrow, at a register; latest SRAM clock pin 310.0 ps in narrow (an estimate); shift 440.2 ps reported | checks/clock_tree |
| skew | 80 ps at most | 66.1 ps in wide and narrow (SS), 70.8 ps in shift over both trees (FF); sign-off's clock_skew figure 64.9 ps | checks/clock_tree and sign-off clocks |
| clock slew | 60 ps at TT | 42.6 ps worst of 16,366 clock pins | sign-off clocks |
| data slew | 320 ps | 238.2 ps worst (SS) | sign-off electrical |
| clock switch | 8 slow cycles for every switch, no clipped pulse | RTL 6.47 `adc_n` cycles worst (a switch just after another; alone 6.42); netlist with SDF 6.42 at SS and 6.34 at FF (562 and 594 cases); no short pulse | `tests/switch/run.sh` and checks/switch_sdf |
| scan shift | every chain shifts | 8 chains, 16,272 flops, core chains 2,217 or 2,218, chain 7 751 on `bb_clk` | checks/scan |
| four-state reset | no unknown control output | RTL and netlist pass, 7,198 output samples | checks/xprop |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | sign-off |
| static IR drop | 3% per rail | 2.01% on `VDD`, 1.98% on `VSS` (estimate) | sign-off ir |
| power | not bounded | 115.0 mW, workload in wide at TT (SRAMs 72.8 mW, an estimate; clock 8.9 mW) | sign-off power |
| SLVT share | 32% at most | 10.2% of 119,875 placed cells | checks/layout |
| cells | 115,000 (specification's limit); about 50,000 in the requirements' estimate | 114,541 at synthesis, 119,875 placed (TAPS 4) | sign-off size |
| die area | 45,000 um2 at most | 259.20 x 173.34 um, 44,930 um2 | sign-off size |
| utilization | 54% at synthesis | 54.2% at synthesis, 58.8% routed | checks/layout |
| CI time | 20 minutes | 13.2 minutes on ef0b384 and 13.9 minutes on 6c8582b beside flow runs; 19.9 minutes on fdd17bc and 18.0 minutes on 5f7a1e3 with nothing else running; 21.2 minutes on 6198ffa and 22.4 minutes on f3a96fe beside 8-thread clock tree runs | `.ci/run` on clean clones with an empty HOME |

The requirements estimated about 50,000 cells; the measured count at the lowest accepted tap count
is 114,541 in the run above, broken down by unit in `doc/plan.rst` (from an earlier synthesis of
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
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`: parasitics extracted in a session of their own, then rounds of timing in every mode at the slow and fast corners and threshold-voltage swaps on the failing paths (their cells, then a faster capture register where hold allows, then a slower leaf clock buffer at the launch or capture register where that leaf's registers leave room) and slew drivers, and, while a tree spreads over the skew target, slower leaf clock buffers at its early end and in `shift` flavors of the baseband delay chain, which move no wire, then fill and the final stage (runs/eco.rst) |
| `make eco-timing MODE=m CORNER_NAME=c` | per-cell slack and failing paths of one mode at one corner, on any database with a clock tree |
| `make shift-gap GAP_ODB=db GAP_PARASITICS=p CORNER_NAME=c` | how far the baseband tree's mean arrival is ahead of the core tree's in `shift`, and the arrivals at both roots, under the placement estimate, the global-route estimate or a SPEF |
| `make scan-en-timing SPEF=f CORNER_NAME=c` | `scan_en`'s buffer stages and its slack against the flow's budget, on the ECO's final database |
| `PATH_TO=pin make report-path MODE=m CORNER_NAME=c PATH_SIDE=min` | the worst path into one pin with its clocks expanded |
| `make clock-nets CORNER_NAME=c SPEF=f` | every clock net with its sinks, their spread, how far its global-route guides reach outside its pins, its routed wire's length on each layer, and its worst sink slew, on the ECO's final database or any `CLOCK_NETS_ODB` |
| `make clock-breakdown MODE=m CORNER_NAME=c SPEF=f` | the clock path of the latest register, the latest SRAM and the median register of a mode, stage by stage, and the arrival spread of registers and SRAM pins, on the ECO's final database or any `BREAKDOWN_ODB`; `SPEF=global_route` routes a database from before the global route stage in the session and reads the global-route estimate |
| `make views` | hand-off views into `build/views` from the ECO's `6_final.odb`, which it never rebuilds: GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, a standalone SDC for each mode and the scan chains with their table, each then read back in OpenROAD, OpenSTA or KLayout; `make views-update` copies the SDCs and Liberty models to `views/` for sign-off's comparison |
| `make unit-place UNIT=name`, `make unit-timing UNIT=name` | one unit placed alone and timed, for quick timing work |

`.ci/run` on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
PYTHON_EXE passed on ef0b384 in **13.2 minutes** (789 s) beside the synthesis and placement of a
repeat of the layout run, on 6c8582b in 13.9 minutes (833 s) beside the ECO rounds and the final stage
of the layout run, on fdd17bc in **19.9 minutes** (1,195 s) with nothing else running, on f3a96fe in
22.4 minutes (1,343 s) beside an 8-thread clock tree stage, and on
6198ffa in 21.2 minutes (1,271 s) beside 8-thread clock tree trials, both over the 20-minute aim;
before that, on 5f7a1e3 in **18.0 minutes** (1,081 s) with nothing else running, on a07dc82 in
19.4 minutes (1,166 s), with a short single-thread timing session beside it for four minutes, and on 02196fc in 20.4 minutes (1,223 s) beside the 8-thread
detailed route of the layout run, 23 s over the 20-minute aim. The clock switch bench now sweeps
every second request (35 s, from 5 s) and the bench's training run plays two more cases. Before
these, it passed on e7ec661 in 16.8 minutes (1,008 s) beside the release run's synthesis and
placement, and on a31787d in 16.1 minutes (968 s) with nothing else running. It passed on f447304 in 15.0 minutes
(902 s) beside an 8-thread timing session, and on 125d203 in 14.8 minutes (888 s, global placement
265 s) with nothing else running, and on 6564bd4 in 16.3 minutes (976 s) beside a clock-tree stage.
Earlier times, on the RTL before the rtl fix: 14.4 minutes on 1375e94 and 16.4 minutes on b56e983,
each with nothing else running; 20.5 minutes on 8dae0a1, also idle, which is over the 20-minute aim
by 27 s. The time varies with the machine more than with the commit.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
