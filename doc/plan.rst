Adjacent-channel interference canceller
=======================================

The block cancels adjacent-channel leakage in one Wi-Fi 7 receive chain. It takes one 12-bit I/Q
sample per cycle from the ADC, splits off the lower and upper adjacent channels as references,
subtracts their leakage image and their third-order intermodulation from the desired channel, and
sends the desired channel, decimated by two, to the baseband. A sign-error LMS engine adapts the
taps on captured samples of each adjacent packet's legacy training field. A backoff unit asks the RF
front end for attenuation before adjacent power clips the ADC. The chip carries eight copies, one per
receive chain.

The block is implemented flat as one level, ``aci`` (top module ``aci``), in ASAP7 through
OpenROAD-flow-scripts. What is seen at the ports and registers is given in the interface
specification (doc/interface.rst). This document gives the structure, the arithmetic, the timing
and the physical plan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``adc_w``
     - port ``adc_w``
     - 833.333 ps
     - ADC full rate, wide mode (320 MHz channels)
   * - ``adc_n``
     - port ``adc_n``
     - 1666.667 ps
     - ADC half-rate output, narrow mode (160 MHz channels)
   * - ``core``
     - clock mux output
     - 833.333 ps in ``wide``, 1666.667 ps in ``narrow``
     - every unit except the baseband side of the two FIFOs
   * - ``bb_clk``
     - port ``bb_clk``
     - 1250 ps
     - baseband link, asynchronous to every other clock
   * - ``scan_clk``
     - port ``scan_clk``
     - 5000 ps
     - scan shift only

The three sign-off modes share one layout and one clock tree. In ``wide`` the ``core`` clock comes
from ``adc_w``, in ``narrow`` from ``adc_n``, and in ``shift`` every register runs on ``scan_clk``
with ``test_mode`` and ``scan_en`` at 1. The datapath is the same in both functional modes, because
every frequency in it scales with the sample rate. Narrow mode carries 160 MHz channels at 600 MS/s,
so the mixing tables, filters and decimation are exact at both rates. Only the training window,
counted in core cycles from a register, differs between the modes.

Setup uncertainty is 3% of each clock's period and hold uncertainty is 8 ps. On-chip variation is
5% early and late on cells and nets, and 10% on the SRAMs, whose Liberty view is typical only.

Clock mux and switching
-----------------------

The ``core`` clock is the OR of three gated branches. The ``adc_w`` and ``adc_n`` branches each use a
library ICG cell whose enable comes from a two-flop synchronizer clocked by that branch's own clock.
The input of each synchronizer is its select (``select_narrow`` for the narrow branch, its inverse for
the wide branch) ANDed with the other branch's last synchronizer stage being 0. A switch therefore
turns the old branch off on the old clock's falling phase, and the new branch starts only after the
new clock has seen the old branch off. The ICG latches close while their clock is high, so the old
branch's last pulse is always complete and the new branch's first pulse is always whole. The scan
branch gates ``scan_clk`` with the static ``test_mode``, which also forces both functional enables
off. The mux control flops have asynchronous reset from ``rst_n``, so a reset turns both functional
branches off even when no clock runs.

``select_narrow`` is a ``core`` register fed by ``mode_narrow`` through a two-flop synchronizer.
After a change it holds for two ``core`` edges, which are the old branch's last two pulses, and it
stops with ``core`` during the gap of the switch. It can therefore change again only from the new
branch's first pulse, when the switch is complete. While the core reset is active the select
follows ``mode_narrow`` directly, so the block starts in either mode with the other ADC clock
stopped.

The switch sequence (wide to narrow, narrow to wide is symmetric):

.. list-table::
   :header-rows: 1

   * - step
     - event
     - time
   * - 1
     - ``mode_narrow`` changes
     - 0
   * - 2
     - the core synchronizer and the select register take it
     - 3 ``core`` cycles
   * - 3
     - the old branch synchronizer drops its enable, the ICG closes after the current pulse
     - 2 cycles of the old clock
   * - 4
     - the new branch synchronizer sees the old branch off and raises its enable
     - 2 cycles of the new clock
   * - 5
     - first full pulse of the new clock at ``core``
     - 1 cycle of the new clock

A switch is complete at the first pulse of its new clock at ``core``. Every switch must complete
within the specification's 8 cycles of the slower clock (8 ``adc_n`` cycles), counted from the later
of its request and the completion of the switch before it. A request made during a switch, such as
a reversal of ``mode_narrow``, waits for that switch because the select holds, and then has its own
8 cycles.

In RTL the slowest switch takes 6.47 ``adc_n`` cycles, a switch requested just after another
(``tests/switch/run.sh`` on c2cb75f, whose RTL is that of 4fa9276). The figures for each kind of
switch are in the integration notes, under Figures. On the netlist with SDF (checks/switch_sdf) of
the layout of 59ac61e the slowest switch takes 6.42 cycles at the slow corner and 6.34 at the fast.

Samples that arrive during the gap are not taken. The sample index and the mixing phases continue
with the ``core`` cycles, and a switch aborts a training in progress.

Static timing selects the live branch by case analysis on the idle branches' ICG outputs, never on
the live ICG's enable, so the live ICG keeps its clock-gating check. The ``bb_clk`` tree root is a
static two-way selector that gives ``scan_clk`` in ``shift``. Other clock gates (LMS engine, capture
and replay registers, configuration registers) are ICG cells behind the ``clock_gate`` wrapper with
their test enable on ``scan_en``.

Resets
------

``rst_n`` resets the core side, including the clock mux, and ``bb_rst_n`` the baseband side. Both
are asynchronous and active low. Each clock domain has its own reset synchronizer behind the
``reset_sync`` wrapper, which asserts asynchronously and releases synchronously. All other
registers use synchronous reset, because the ASAP7 scan flops have no asynchronous reset.

The core synchronizer duplicates its last stage once per unit, the clock mux included, and each
copy drives the reset of its own unit only. The copies clear asynchronously with ``rst_n`` like the
other stages and release on the same edge that a single last stage would, so every unit leaves
reset in the same cycle and the release time is unchanged. A short reset net per unit leaves room
for a synchronous reset at the end of a logic cone. The baseband synchronizer keeps a single last
stage, because its reset reaches only the baseband halves of the two FIFO units.

``core`` stops while ``rst_n`` is low, and a synchronous reset acts only while its clock runs. The
core reset synchronizer therefore holds its output for 16 ``core`` edges, counted from the first
edge after ``rst_n`` rises, so every synchronous reset in the core sees 16 edges. The baseband reset
synchronizer also holds for 16 ``bb_clk`` edges. ``bb_clk`` runs during ``bb_rst_n``, but the core
side must see the baseband flag and clear its pointer before the baseband side leaves its flush.
In the worst case the flag rises as a wide-to-narrow switch begins its gap. The first ``adc_n`` edge
then comes up to 6.25 ns later, the core flushes 2 edges after that and clears its pointer one edge
later (9.6 ns), and the cleared pointer reaches the baseband side 3 ``bb_clk`` edges later (about
13.3 ns). A 2-edge hold passed the FIFO reset test from 8 ns of low time and failed at 4 ns, and 16
edges (20 ns) cover the worst case at any low time.

Each side of a FIFO between ``core`` and ``bb_clk`` raises an in-reset flag asynchronously, and the
other side reads that flag through a two-flop synchronizer. A side stays in flush, with its
pointers at zero and accepting no transfer, while its own reset or the other side's flag is active.
Neither side therefore trusts a pointer from before the other side's reset.

The minimum reset lengths follow from these counts:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - derivation
   * - ``rst_n``
     - 4 ns
     - The mux must see the reset while its clocks run low for a full phase of the slower ADC
       clock (833 ps in ``narrow``), and the baseband side must see the core flag through its
       synchronizer (2 ``bb_clk`` edges, 2.5 ns) before the 16 ``core`` edges of release begin.
   * - ``bb_rst_n``
     - 4 ns
     - The core side must see the baseband flag through its synchronizer and clear its pointer.
       The flag lasts the low time plus 16 ``bb_clk`` edges (24 ns at least), against 13.3 ns in
       the worst case above. The 4 ns only cover the asynchronous assertion with margin.

What a reset of one domain alone does is given in the interface specification.

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``adc_input``
     - port registers for ``adc_i``, ``adc_q``, ``adc_valid``, stream start
   * - ``band_splitter``
     - desired-channel halfband and decimation, down-mix of each adjacent channel, reference
       halfband and decimation, reference channel filter, remix to the image offset
   * - ``estimator``
     - per reference: power floor, short-window power, envelope, packet detector
   * - ``canceller``
     - complex FIR per reference (``TAPS - 2`` linear and 2 third-order taps), time-shared between
       the references on alternate cycles, subtraction from the delayed desired channel
   * - ``lms_engine``
     - replay, own FIR copy, error, sign-error update, the tap registers used by both FIRs,
       training control
   * - ``capture_buffer``
     - eight 256x64 SRAMs in two ping-pong halves, capture writes, replay reads
   * - ``coefficient_store``
     - two 256x128 SRAMs, tap load, LMS write-back, configuration set writes
   * - ``backoff``
     - raw ADC magnitude, attack and release, 6-bit attenuation code
   * - ``config_parser``
     - ``bb_clk`` to ``core`` FIFO with packet tracking, packet decoder, register file
   * - ``output_packer``
     - residual packing, two samples a word, ``core`` to ``bb_clk`` FIFO
   * - ``clock_mux``, ``clock_select``, ``reset_sync``, ``clock_gate``, ``sync_2ff``,
       ``async_fifo``
     - clocking and crossing wrappers around library cells

The sizing parameter is ``TAPS``, the taps per reference (4 to 8): ``TAPS - 2`` linear taps and 2
third-order taps.

Arithmetic
~~~~~~~~~~

The reference model fixes every width, rounding and saturation below, and the RTL matches it bit
for bit. All values are two's complement integers. ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an
arithmetic shift (round half up), ``satN(v)`` clamps to the signed N-bit range, and ``v >>> s`` is an
arithmetic shift right (floor). A complex product of ``(ai, aq)`` and ``(bi, bq)`` is
``(ai*bi - aq*bq, ai*bq + aq*bi)``, computed exactly. Sums are exact before their one rounding.

**Stream start.** The input sample index ``n`` is 0 for the first sample with ``adc_valid`` high
that the port register captures at or after the edge that launches the reset strobe. From then on
the block takes a sample every ``core`` cycle, and a sample with ``adc_valid`` low enters as zero.
Before the start every history, integrator and delay line is zero, and ``x[n]`` is zero for
``n < 0``.

**Desired channel.** ``x[n] = (adc_i, adc_q)``. With the 19-tap halfband ``hb``::

    hb = 9, 0, -103, 0, 418, 0, -1272, 0, 5041, 8192, 5041, 0, -1272, 0, 418, 0, -103, 0, 9
    d[m] = sat16(rnd(sum(k = 0..18) hb[k] * x[2m - k], 11))

**Down-mix.** The mixing tables hold ``round(2047 cos(2 pi a p / 15))`` and
``round(2047 sin(2 pi a p / 15))``, ties away from zero, for ``p = 0..14``::

    c4 = 2047, -214, -2002, 633, 1870, -1024, -1656, 1370, 1370, -1656, -1024, 1870, 633, -2002, -214
    s4 = 0, 2036, -426, -1947, 833, 1773, -1203, -1521, 1521, 1203, -1773, -833, 1947, 426, -2036
    c7 = 2047, -2002, 1870, -1656, 1370, -1024, 633, -214, -214, 633, -1024, 1370, -1656, 1870, -2002
    s7 = 0, 426, -833, 1203, -1521, 1773, -1947, 2036, -2036, 1947, -1773, 1521, -1203, 833, -426

With ``p = n mod 15``, the upper channel (+320 MHz in ``wide``) is moved to zero by
``e^(-j 2 pi 4n / 15)`` and the lower by ``e^(+j 2 pi 4n / 15)``::

    uU[n] = sat14(rnd(xi c4[p] + xq s4[p], 10)),  sat14(rnd(xq c4[p] - xi s4[p], 10))
    uL[n] = sat14(rnd(xi c4[p] - xq s4[p], 10)),  sat14(rnd(xq c4[p] + xi s4[p], 10))

**Reference decimation and channel filter.** For each reference, the same halfband at the input
rate, then a 21-tap channel filter ``cf`` at the decimated rate::

    v[m] = sat16(rnd(sum(k = 0..18) hb[k] * u[2m - k], 12))
    cf = 0, 55, 0, -214, 0, 576, 0, -1415, 0, 5096, 8188, 5096, 0, -1415, 0, 576, 0, -214, 0, 55, 0
    f[m] = sat16(rnd(sum(k = 0..20) cf[k] * v[m - k], 14))

The channel filter passes offsets up to 120 MHz with less than 0.7 dB of loss and rejects offsets
of 200 MHz and more by at least 60 dB (``wide``, half these offsets in ``narrow``). A reference
therefore holds its own adjacent channel and none of the desired channel's content more than
200 MHz from the adjacent centre.

No filter can separate the desired channel from an adjacent one at their shared edge, 160 MHz from
either centre in ``wide``, because the channels abut with no guard band between them. Any filter
with a finite transition band either passes part of the neighbouring channel into the reference or
cuts part of the reference's own channel, and a transition band that lies across the edge does some
of both. The channel filter's transition runs from 120 to 200 MHz offset, centred on the shared
edge, so the reference loses some of its own outer 40 MHz and takes in part of the desired channel's
outer 40 MHz (120 to 160 MHz from the desired centre). Desired tones up to 100 MHz from the desired
centre stay more than 63 dB below the desired channel in the references, but a tone at +140 MHz
reaches the upper reference at -22.6 dB (tests/units/band_splitter/desired_tone.py,
``make desired-tone``). The canceller can then learn to remove part of the wanted signal near the
edge. This miss stands as ``desired_tone`` in signoff/pending.

**Remix.** The upper reference's leakage lies at -280 MHz in the decimated desired stream and the
lower's at +280 MHz. With ``q = m mod 15``::

    rU[m] = sat16(rnd(fi c7[q] + fq s7[q], 11)),  sat16(rnd(fq c7[q] - fi s7[q], 11))
    rL[m] = sat16(rnd(fi c7[q] - fq s7[q], 11)),  sat16(rnd(fq c7[q] + fi s7[q], 11))

**FIR operands and third-order basis.** For each reference ``t`` (0 lower, 1 upper)::

    o[m]  = sat12(rnd(r[m], 4))                       per component
    p[m]  = rnd(oi[m]^2 + oq[m]^2, 11)                unsigned, at most 4096
    b[m]  = sat12(rnd(oi[m] p[m], 12)),  sat12(rnd(oq[m] p[m], 12))

**Canceller.** With the taps ``w[t][k]`` (16-bit I and Q, 1.0 = 8192) and ``L = TAPS - 2``::

    acc[t][m] = sum(k = 0..L-1) w[t][k] o[t][m - k] + sum(j = 0..1) w[t][L + j] b[t][m - 3 - j]
    y[t][m]   = rnd(acc[t][m], 9)
    e[m]      = sat16(d[m - 12] - y[0][m] - y[1][m])

The bulk delay of 12 decimated samples centres the taps on the references' leakage, because the
reference path has 10 decimated samples more group delay than the desired path. When
``cancel_enable`` is 0, ``y`` is taken as 0. The residual ``e[m]`` is the output sample ``m``.

**Records.** While reference ``t`` trains, the capture record of sample ``m`` is
``r[t][m]`` and ``g[m] = sat16(d[m - 12] - y[1 - t][m])``, the desired sample less the other
reference's current estimate. This ``y`` is the one that the canceller subtracts, so it is 0 while
``cancel_enable`` is 0.

**LMS update.** A replay pass reads records ``n = 0, 1, ...`` in order. ``o``, ``p`` and ``b`` are
formed from the record's reference as above, and every history term before the first record of a
pass is zero. With the taps ``w`` of the training reference::

    ye[n]  = rnd(sum over taps as in the canceller, 9)
    err[n] = g[n] - ye[n]                              exact
    si = -1 if err_i[n] < 0 else +1,  sq likewise
    linear tap k:      z = o[n - k]
    third-order tap j: z = b[n - 3 - j]
    w <- sat16(w + ((si zi + sq zq) >>> mu)),  sat16(w + ((sq zi - si zq) >>> mu))   for (wi, wq)

``mu`` is the ``MU_SHIFT`` register. ``err[n]`` is computed with taps that hold every update from
records ``n - 6`` and earlier of the same half and none later. The two passes over one half are one
continuous sequence for this rule, and every update of one half lands before the next half's first
record.

Training
~~~~~~~~

The estimator works on each reference's operands ``o[m]``::

    a[m] = max(|oi[m]|, |oq[m]|)
    pw[m] = oi[m]^2 + oq[m]^2
    S[m] = S[m-1] + ((pw[m] - S[m-1]) >>> 3)                      short-window power
    P[m] = P[m-1] + ((pw[m] - P[m-1]) >>> POWER_SHIFT)            power floor, held while low[m-1] < 256
    E[m] = max(a[m], E[m-1] - (E[m-1] >>> DECAY_SHIFT))           envelope
    packet[m] = S[m] > (P[m] << DETECT_SHIFT) and E[m] >= ENVELOPE_MIN
    low[m] = 0 if packet[m] else min(low[m-1] + 1, 256)           256 from reset

A reference is quiet at ``m`` when ``low[m]`` is 256, that is when ``packet`` has been low for the
last 256 samples. A detection on reference ``t`` at ``m`` is ``packet[m]`` on a reference that was
quiet at ``m - 1``: the start of a new packet. Within a packet ``packet`` falls only for a dip of
``E`` or ``S`` of a few samples, so a packet that is still present is detected once. The floor is
held from the detection until the reference is quiet again, so it keeps its level from before the
packet, and after the packet ``S`` falls back to that level and ``E`` decays, so ``packet`` stays
low. 256 samples are 0.43 us in wide and 0.85 us in narrow, far less than the gap between two
packets on one channel.

When no training is active and ``train_enable`` is set, a detection on reference ``t`` starts a
training of reference ``t`` at ``m_det``. If both references detect at the same ``m``, the lower one
trains. A detection during a training is ignored.

Capture takes ``B = floor(TRAIN_CYCLES / 2048)`` blocks of 1,024 records. When ``B`` is 0, a
detection starts no training. The training takes ``B``, ``two_passes``, ``MU_SHIFT`` and the
current set when it starts, so a later write to ``TRAIN_CYCLES``, ``CONTROL`` bit 2 or ``MU_SHIFT``
acts from the next training. Block ``b`` holds the
records of samples ``m_det + 16 + 1024 b + j``, ``j = 0..1023``, and goes into half ``b mod 2``.
Record ``j`` of a half lives in SRAM ``j mod 4`` of that half at word ``j / 4``, so capture writes
each SRAM every eighth cycle and replay reads each SRAM every fourth cycle. A half passes to the
replay side when its block is complete, and the replay starts within 8 cycles. The first pass
replays all 1,024 records, and the second pass, when ``two_passes`` is set, follows at once and
stops 16 records short. The half then returns to capture before the block after next begins, so no
block is ever skipped. The ownership model proves this.

The training ends when the last block's last pass and its updates in flight are done. The training
reference's taps are then written back to the coefficient set that was current when the training
started. A plan change, a gain-state change, a configuration write to the set in use, a load
command, clearing ``train_enable`` or a mode switch during a training aborts it. An abort discards
both halves and every update in flight, and reloads the current set, so a set is trained only on
records captured under its own plan and gain state.

The test vectors leave out every output word from ``m_det`` to
``m_det + 16 + 1024 B + R / 2 + 64``, where ``R`` is 1,024 or 2,032 records of the last block's
passes, and from 64 samples before a load's cause to 32 samples after it. These windows hold only
if the path from the ADC port register to the canceller's tap multipliers is shorter than 128
``core`` cycles and the path from the port register to the capture write is shorter than 100. A load or abort that comes from a configuration word lies in a stretch of zero input,
where the output is zero whatever the taps, so it needs no window. A detection within 32 samples of
a training's end is free in the specification, and the vectors never contain one.

LMS loop latency
~~~~~~~~~~~~~~~~

The loop runs from the edge that launches a replayed record out of its SRAM to the edge after which
the tap registers hold the update computed from it.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - replay register
     - 1
   * - repeater on the replay bus
     - 1
   * - multiplier
     - 2
   * - adder tree
     - 2
   * - error and sign
     - 1
   * - update
     - 1
   * - total (specification: 9 at most)
     - 8

The repeater is one of the two spare cycles that the budget allows. The replay bus runs from the
SRAM row to the LMS engine, and on the second placement its wire and the engine's first multiplier
stage did not fit one cycle (runs/second_placement.rst). The repeater delays every record, flag and
``replay_done`` alike, so the taps in use still lag the updates by six records, and the arithmetic
is unchanged.

The update stage forms, for each tap and lane, the four sums of the tap and its step (sum or
difference step, added or taken off) and the Booth digits of each, before the error signs are
known. The two sign registers then select one sum and its digits, so the signs enter the stage
only at its last multiplexer.

The third-order basis needs three stages at the slow corner. The third-order taps act on delays 3
and 4, so the basis of record ``n - 3`` is ready when record ``n`` reaches the multipliers and both
paths take the same stages. The canceller has twice the lead, because each reference arrives every
second cycle.

Backoff latency
~~~~~~~~~~~~~~~

From the edge that captures a sample at the ADC port register to the edge that launches the
changed code and strobe at the port: magnitude 2, compare 1, code update 1, output register 1,
total 5 cycles against the specification's 7.

Memories
--------

The capture buffer uses eight ``fakeram_256x64`` behind the ``sram_256x64`` wrapper. Half 0 is SRAMs
0 to 3 and half 1 SRAMs 4 to 7. A half is never written and read at once. The coefficient store
uses two ``fakeram_256x128`` behind ``sram_256x128``. SRAM ``r`` holds the taps of reference ``r``.
Set ``s = plan * 8 + gain`` occupies words ``2s`` and ``2s + 1``, four 32-bit taps a word (tap ``k``
in word ``2s + k / 4``, bits ``32 (k mod 4)`` upwards, I in the low half), so 192 of 256 words are
used. The order in which requests meet on these single-port SRAMs is given in the interface
specification and checked by the coefficient-store model.

Sizes and tap count
-------------------

The first synthesis counted 143,316 cells at ``TAPS`` = 6. Every tap count lies above the planned
50,000, so ``TAPS`` is 4, the nearest. The measured sizes replace the plan's estimates (generic
Yosys counts per unit, the mapped total from the flow):

.. list-table::
   :header-rows: 1

   * - unit
     - cells at ``TAPS`` = 4
   * - ``band_splitter``
     - 25,400
   * - ``canceller``
     - 27,500
   * - ``lms_engine``
     - 30,600
   * - ``estimator``
     - 3,200
   * - ``output_packer``
     - 3,600
   * - ``config_parser``
     - 2,500
   * - ``capture_buffer``
     - 2,600
   * - ``coefficient_store``
     - 1,600
   * - ``backoff``, ``adc_input``, clocking
     - 700
   * - total, mapped to ASAP7
     - 117,846

A tap step costs about 11,700 cells, because each complex product is four Booth multipliers with
carry-save trees in both FIRs. The three-product form saved about 500 cells a tap in the canceller
and could not meet the LMS loop, so both FIRs use four products. The count remains more than twice
the plan's, and reducing it is open work (runs/trial_synthesis.rst).

Floorplan
---------

The outline holds the synthesized cell area plus the SRAM area at 54%, at 1.5:1, with the core
width on the 0.432 um site and track grid and the height on two rows. The first placement gave a
die of 254.0 x 170.1 um. The keep-out is the south-east corner, 20% of the width by 25% of the
height, with no rows, a placement blockage and obstructions on M1 to M4.

The eight capture SRAMs stand in one row along the north edge as four face-to-face pairs, mirrored
and unmirrored in turn, with a 14 um channel between the pins of each pair, so the capture and
replay registers of each SRAM sit in its channel. The two coefficient SRAMs face each other on the
west edge below that row. Macros are placed on a 2.16 um grid in y, where the 0.27 um rows and the
0.048 um M4 pin pitch meet. The ADC pins with their clocks and ``mode_narrow`` sit in the middle of
the south edge, the backoff pins just west of the keep-out, and the scan pins in the west part. The
baseband streams, ``bb_clk`` and ``bb_rst_n`` sit at the east end of the north edge, on M5 and M7
alternately so that they cross the SRAM row above the macros' M4.

Clock tree
----------

One tree serves ``core`` in all three modes. The mux cells (the three branch ICGs and the OR3) are
placed by the flow in one row beside the ``adc_w`` and ``adc_n`` pins before global placement and
fixed there, so the ADC clocks reach the mux without a buffer. The tree builder starts at the OR3
output and balances every register and clock gate under it, with each unit clock gate at the
root of its own branch. Clock buffers are SLVT (``BUFx12``, ``BUFx8`` and ``BUFx4``), the mux cells
are SLVT, the unit clock gates are ``ICGx3`` and the OR3 is ``OR3x4``, while every flop stays LVT or
RVT. Leaf clusters hold up to 30 sinks within 60 um, which keeps the register tree at six levels.
Clock wires are estimated on M5, where they are routed (M5 to M7).

The insertion delay is budgeted from the ADC clock pin to the register clock pin at the slow
corner:

.. list-table::
   :header-rows: 1

   * - part
     - budget (ps)
   * - pin to mux
     - 20
   * - mux (ICG and OR3)
     - 60
   * - tree and clock gates
     - 240
   * - margin
     - 30
   * - total
     - 350

The SRAM clock pins are taken off the ``core`` net before the tree is built, because the builder
would otherwise give them a macro tree of their own that arrives far from the registers. After the
tree each SRAM gets a BUFx12 beside its clock pin, fed from the branch one level above the leaves
whose driver stands nearest the pin, and each branch feeds one SRAM at most (flow/cts_post.tcl).
Hung on a leaf itself, the SRAM's 25 fF pin and its wire of up to 46 um slowed the leaf's registers
past the 60 ps clock slew limit; behind a BUFx12 beside the leaf driver, an SRAM 51 um away came up
64 ps after its neighbours. A leaf whose registers stand on both sides of an SRAM is split at it:
the registers beyond the SRAM move to a buffer of their own, fed from the same branch. Leaf nets
route on the signal layers, which the SRAM blocks up to M4, and one such leaf was routed 30 um round
an SRAM to 103.8 ps of clock slew (flow/leaf_split.tcl, runs/clock_tree.rst). The ``bb_clk`` tree is
built separately from the baseband clock selector in the north-east corner.

In ``shift`` both trees hang on ``scan_clk``. The ``bb_clk`` tree takes it straight through the
baseband clock selector and the ``core`` tree through the scan clock gate, the OR and a deeper
tree, so the flow puts a chain of BUFx4 delay stages on the selector's scan input after the tree
(flow/shift_balance.tcl). It stops where the placement estimate reads the baseband registers' mean
arrival nearest 14 ps ahead of the core registers' mean, the amount by which the estimate overstates
the larger core tree against extraction (runs/clock_tree.rst), so that the routed means come out
nearly equal. The chain is idle in the functional modes. Once the tree is built, the flow's SDC adds
a clock generated from ``scan_clk`` on the mux output (``core_scan``), so that the flow's repair
sees the paths between the two trees as sign-off times them in ``shift``.

Skew and insertion delay are measured in each mode at the slow, typical and fast corners by
checks/clock_tree, from the ADC pin (``scan_clk`` in ``shift``) to every register and SRAM clock pin.
Register skew is held to 80 ps, and insertion delay to 350 ps at the slow corner.

Protocol models
---------------

Capture and replay ownership and the coefficient-store request order were model-checked in Murphi
(``make model``, with rumur) before the RTL of ``capture_buffer`` and ``coefficient_store`` was
written. The message model covers capture, replay and training control with 32 records a block
and scaled windows. The pipeline model covers the request flags, the arbiter, the SRAM words and
the tap registers cycle by cycle, with two sets, one-bit taps and the trained reference only. A
warm-up of 6 cycles stands in for the 2,048 cycles from a detection to the first tap update. Both
check ownership, data, order and deadlock, and each also runs on deliberately broken copies that
must fail on a named check.

The models fixed the following rules, which the RTL follows:

- A block's half is handed to replay within 15 cycles of the start of the next block, counted from
  that block's first capture write, or 17 cycles from its own last write. ``free`` is a registered
  message and capture reads only its own record of ownership. The RTL hands over in 2 cycles.
- A set write to the set in use aborts a training when its payload is staged, not when the write
  completes. Otherwise the write-back of that training can land after the host's data.
- The write-back keeps its own set register, loaded when the write-back is requested, because a
  new training can start before the write-back is served.
- Every load or write-back pending at a detection is done within 7 cycles, long before the first
  tap update, so a load raised in the cycle of a detection does not abort that training.
- ``TRAIN_CYCLES``, ``two_passes``, ``MU_SHIFT`` and the current set are taken when a training
  starts and held until it ends.
- A set write raised in the same cycle as a load counts as the earlier request.
- An abort clears capture, replay and the update pipeline at once, cancels a write-back that
  would be requested in that cycle, and reloads the current set.

The pipeline model with both references (12.8 million states) passed once in 35 minutes and is
not part of ``make model``.

Cancellation depth by tap count
-------------------------------

The figures below come from the reference model, not from the RTL. The desired channel is
band-limited noise at 100 LSB RMS. OFDM-like packets of 330 LSB RMS arrive first on the upper and
then on the lower adjacent channel. The front end adds a 3% gain and 2 degree phase imbalance, a
compressive third-order term of 1% at 600 LSB, and 12-bit quantization. Both references train from
zero taps with ``TRAIN_CYCLES`` at 9600, two passes and ``ENVELOPE_MIN`` at 192. The depth is the
ratio of the adjacent channels' share of the output power without and with the trained taps, over
1,800 decimated samples after both trainings, averaged over four seeds. Every seed lies within
0.7 dB of the mean. The table was made with ``python3 model/depth.py``.

.. list-table:: depth in dB (model figure)
   :header-rows: 1

   * - ``TAPS``
     - ``MU_SHIFT`` 3
     - ``MU_SHIFT`` 4
     - ``MU_SHIFT`` 8
   * - 4
     - 6.5
     - 6.2
     - 1.1
   * - 5
     - 11.8
     - 8.3
     - 3.1
   * - 6
     - 17.5
     - 16.8
     - 6.9
   * - 7
     - 19.1
     - 18.0
     - 3.9
   * - 8
     - 16.9
     - 16.0
     - 5.2

Most of the leakage is the part of each adjacent channel that passes the desired halfband's
transition band and folds into the decimated stream. Its response is centred on a tap delay of 2,
so ``TAPS`` 4, whose linear taps sit on delays 0 and 1, removes little of it. A step of
``MU_SHIFT`` 8 does not converge within one training at these levels, so the reset value of
``MU_SHIFT`` is 4. The floor shift in the update pulls every tap by half a step per
update. With round half up in that place the model gains 3 to 6 dB for ``TAPS`` 5 to 8, but the
specification keeps the floor shift. The third-order basis scales as ``o^3 / 2^23``, so it matters only for references
near full scale and adds nothing at these levels.

RTL freeze
----------

The RTL is frozen at commit 32314de. A later change to rtl/ needs a reason from a timing, sign-off
or check report, a review finding or a failing test, named in its commit and in runs/.
