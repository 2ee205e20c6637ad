# aci: adjacent-channel interference canceller

`aci` cancels adjacent-channel leakage in one Wi-Fi 7 receive chain. It takes one 12-bit I/Q sample
per cycle from the ADC at 1.2 GS/s (600 MS/s in narrow mode), splits off the two adjacent 320 MHz
channels as references, subtracts their leakage image and third-order intermodulation from the
desired channel with a complex FIR per reference, and sends the desired channel, decimated by two,
to the baseband. A sign-error LMS engine trains the taps on captured samples of each adjacent
packet's training field, and a backoff unit asks the RF front end for attenuation before the ADC
clips. The block is flat, in ASAP7, with ten SRAM macros, built with OpenROAD-flow-scripts.

![layout](runs/layout.png)

The specification is in `doc/plan.rst` (structure, arithmetic, clocking, resets, floorplan) and
`doc/interface.rst` (ports, packets, registers, collisions). `doc/design_review.rst` keeps the
review findings and the tests that cover them.

## Status

Not signed off. The RTL is frozen at commit 32314de; later RTL changes need a reason from a report,
a review or a failing test. `make signoff` has rebuilt that RTL from a clean checkout of commit
c770960 to GDS with 0 router violations, and the whole sign-off run in `wide`, `narrow` and `shift`
at SS, TT and FF ends SIGNOFF OPEN: 23 checks pass, and rtl, slack, clocks and electrical fail only
on items listed with their figures in `signoff/pending` (runs/signoff.rst). Of the own checks,
scan, four-state reset, the clock switch on the netlist and the layout check pass; the clock tree
check fails on insertion (369.6 ps against 350) and in `shift`. The ECO stage that repairs the
timing, slew and shift misses on the routed database (`make eco`, runs/eco.rst) repairs them on
extracted parasitics, but its detailed routing has not converged, so it is not yet part of
`make signoff`.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| throughput, wide and narrow | 1 sample/cycle | 1.0 and 1.0 | sign-off bench, commit 32314de |
| backoff latency | 7 cycles at most | 5 cycles | sign-off bench, commit 32314de |
| LMS loop latency | 9 cycles at most | 8 cycles (repeater on the replay bus) | tests/units/lms_loop, commit 32314de |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `make bench`, commit 84aa953 (runs/mutants.rst) |
| coverage | 90% of lines and branches | 99.1% and 97.9% | sign-off run, commit 32314de |
| setup after placement, wide, SS | WNS -42 ps or better | -71.8 ps, TNS -11,869 ps, ideal clocks (open) | `make place-timing`, runs/third_placement.rst |
| setup after routing, SS | met | wide -5.6 ps (14 endpoints, -32.5 ps), narrow +76.8 ps (open) | `make signoff`, clean checkout of c770960, runs/signoff.rst |
| hold after routing | met | -29.5 to -32.7 ps on one scan input in wide and narrow; -127 to -176 ps in shift (open) | `make signoff`, clean checkout of c770960, runs/signoff.rst |
| insertion delay | 350 ps at most | 369.6 ps wide at SS (291.8 ps TT, 250.4 ps FF) (open) | checks/clock_tree, `make signoff`, clean checkout of c770960 |
| skew | 80 ps at most | 56.5 ps over the registers, wide, SS | checks/clock_tree, `make signoff`, clean checkout of c770960 |
| clock switch on the netlist | 8 slow cycles, no clipped pulse | 6.26 `adc_n` cycles, no clipped pulse (SDF, SPEF) | checks/switch_sdf, `make signoff`, clean checkout of c770960 |
| scan shift, four-state reset | every chain shifts, no unknown control output | 8 chains, 15,791 flops; no unknown output | checks/scan, checks/xprop, `make signoff`, clean checkout of c770960 |
| routing, DRC, LVS | clean | 0 router violations; drc and lvs pass | `make signoff`, clean checkout of c770960 |
| static IR drop | 3% per rail | 1.96% | `make signoff`, clean checkout of c770960 |
| power | not bounded | 112.8 mW, workload in wide at TT (SRAMs 72.8 mW, an estimate) | `make signoff`, clean checkout of c770960 |
| SLVT share | 32% at most | 10.1% of placed cells | checks/layout, `make signoff`, clean checkout of c770960 |
| cells | about 50,000 | 111,793 at synthesis, 118,716 placed, TAPS 4 (open) | `make signoff`, clean checkout of c770960 |
| outline | 1.5:1 at 54% | 255.3 x 170.1 um core, 54.0% from synthesis, 58.8% routed | `make signoff`, clean checkout of c770960 |

Timing, skew and insertion figures that involve an SRAM rest on the fakeram typical-only Liberty
model (with 10% derates) and are estimates at the slow and fast corners.

## Building and testing

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, and the `signoff` command, which is the project's sign-off and a required tool.
rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: vectors, unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the floorplan, scan and constraint checks, and `signoff run --early` on the placed database |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, into `build/aci` |
| `make place-timing` | slack per mode at the slow corner after placement, ideal clocks |
| `make signoff` | the whole flow to GDS, `signoff run` in every mode with `--record`, then the own checks: LMS loop latency, clock switch in RTL, checks/run_all.sh (scan shift, four-state reset, clock switch on the netlist with SDF, skew and insertion, SLVT share, utilization and keep-out) |
| `make eco` | the ECO stage on the routed database, as the flow variant `eco` (its detailed routing does not yet converge, runs/eco.rst) |
| `make views` | hand-off views into `build/views`: GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC and the scan chains |
| `make unit-place UNIT=name`, `make unit-timing UNIT=name` | one unit placed alone and timed, for quick timing work |

`.ci/run` took 52.7 minutes on a clean checkout of fd3d85a with an empty HOME, run at low priority beside a routing run, over the 20-minute aim.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
