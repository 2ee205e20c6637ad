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
a review or a failing test. That RTL has been routed to GDS with 0 router and 0 DRC violations and
clean LVS, and the whole sign-off run in `wide`, `narrow` and `shift` at SS, TT and FF passes 23
checks and fails five: slack, electrical, clocks, crossings and rtl (runs/signoff.rst). Every miss
is listed with its figure in `signoff/pending`.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| throughput, wide and narrow | 1 sample/cycle | 1.0 and 1.0 | sign-off bench, commit 32314de |
| backoff latency | 7 cycles at most | 5 cycles | sign-off bench, commit 32314de |
| LMS loop latency | 9 cycles at most | 8 cycles (repeater on the replay bus) | tests/units/lms_loop, commit 32314de |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `make bench`, commit 84aa953 (runs/mutants.rst) |
| coverage | 90% of lines and branches | 99.1% and 97.9% | sign-off run, commit 32314de |
| setup after placement, wide, SS | WNS -42 ps or better | -71.8 ps, TNS -11,869 ps, ideal clocks (open) | `make place-timing`, runs/third_placement.rst |
| setup after routing, SS | met | wide -27.3 ps (78 endpoints, -440 ps), narrow +94.8 ps (open) | sign-off run, runs/signoff.rst |
| hold after routing | met | -19.5 to -22.2 ps on one scan input in wide and narrow; -128 to -185 ps in shift (open) | sign-off run, runs/signoff.rst |
| insertion delay | 350 ps at most | 378.8 ps wide at SS (296.4 ps TT, 253.0 ps FF) (open) | checks/clock_tree on the routed database, SPEF |
| skew | 80 ps at most | 58.4 ps over the registers, wide, SS | checks/clock_tree on the routed database, SPEF |
| clock switch on the netlist | 8 slow cycles, no clipped pulse | 6.26 `adc_n` cycles, no clipped pulse at the mux or 659 leaves (SDF, SPEF) | checks/switch_sdf on the routed database |
| scan shift, four-state reset | every chain shifts, no unknown control output | 8 chains, 15,798 flops; no unknown output | checks/scan, checks/xprop on the routed database |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC of 258 rules, LVS clean | sign-off run, runs/signoff.rst |
| static IR drop | 3% per rail | 1.96% VDD, 1.92% VSS | sign-off run |
| power | not bounded | 113.0 mW, workload in wide at TT (SRAMs 72.8 mW) | sign-off run |
| SLVT share | 32% at most | 8.8% of placed cells | checks/layout on the routed database |
| cells | about 50,000 | 111,919 at synthesis, 120,057 placed, TAPS 4 (open) | sign-off run |
| outline | 1.5:1 at 54% | 255.3 x 170.1 um core, 54.1% from synthesis, 59.0% routed | sign-off run, checks/layout |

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
| `make views` | hand-off views into `build/views`: GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC and the scan chains |
| `make unit-place UNIT=name`, `make unit-timing UNIT=name` | one unit placed alone and timed, for quick timing work |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
