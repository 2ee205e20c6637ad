Interface specification
=======================

This document gives everything that is seen at the ports and registers of ``aci``. The arithmetic
of the samples is given in the plan (doc/plan.rst, Arithmetic), and the reference model follows
both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``adc_w``
     - in
     - 1
     -
     - ADC clock, 1.2 GHz, wide mode
   * - ``adc_n``
     - in
     - 1
     -
     - ADC half-rate clock, 600 MHz, narrow mode
   * - ``adc_i``, ``adc_q``
     - in
     - 12, 12
     - ``adc_w`` or ``adc_n`` at the pin
     - ADC sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - as ``adc_i``
     - sample valid
   * - ``mode_narrow``
     - in
     - 1
     - asynchronous
     - 1 selects narrow mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``backoff_code``
     - out
     - 6
     - ``core``
     - attenuation request, 1 step per code
   * - ``backoff_strobe``
     - out
     - 1
     - ``core``
     - one-cycle pulse, the code is new
   * - ``bb_clk``
     - in
     - 1
     -
     - baseband clock, 800 MHz
   * - ``bb_rst_n``
     - in
     - 1
     - asynchronous
     - baseband reset, active low
   * - ``smp_data``
     - out
     - 64
     - ``bb_clk``
     - sample word
   * - ``smp_valid``, ``smp_ready``
     - out, in
     - 1, 1
     - ``bb_clk``
     - sample stream handshake
   * - ``cfg_data``
     - in
     - 64
     - ``bb_clk``
     - configuration word
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1, 1
     - ``bb_clk``
     - configuration stream handshake
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 200 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 puts every register on ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``scan_clk``
     - eight scan chains

Both streams on ``bb_clk`` transfer a word at an edge where valid and ready are both high. A valid
word is held, unchanged, until it is taken.

Integration requirements
~~~~~~~~~~~~~~~~~~~~~~~~

- The ADC data is timed against the ADC clock at the pin. Input delay at most 40% of the period
  and at least 30 ps.
- Both ADC clocks run throughout a mode switch. Outside a switch the unused ADC clock may stop, and
  a stopped ADC clock must rest low from power-up on. An ICG latch is transparent only while its
  clock is low, so a clock that rests high keeps the latch at its power-up value, which can hold
  ``core`` high and stop the block.
- ``rst_n`` and ``bb_rst_n`` are low for at least 4 ns (plan, Resets).
- ``test_mode`` is 0 in functional operation and changes only while ``rst_n`` is low.
- ``mode_narrow`` does not change while ``rst_n`` is low or during the 16 ``core`` edges after it.
  The pin drives the mux directly in that time, so a reversal there could enable both branches.

Sample stream
-------------

The output sample ``m`` is the residual ``e[m]``. Word ``j`` holds samples ``2j`` and ``2j + 1``.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - I of sample 2j
   * - 31:16
     - Q of sample 2j
   * - 47:32
     - I of sample 2j + 1
   * - 63:48
     - Q of sample 2j + 1

Word 0 carries samples 0 and 1 of the stream that starts with the first sample with ``adc_valid``
high that the port register captures at or after the edge that launches the reset strobe (plan,
Arithmetic). One word is made every 4 ``core`` cycles, so the link carries 300 Mword/s in ``wide``
and 150 Mword/s in ``narrow``. The ``core`` to ``bb_clk`` path holds 20 words (a 16-word FIFO, a
one-word holding register on the ``core`` side and a 3-word output queue). A word that finds it full
is discarded, and the stream continues, in order, with the next word that fits. Because freed
entries reach the ``core`` side through the pointer synchronizer, ``smp_ready`` can be low for up to
14 word periods without loss in either mode, which the testbench checks. With ``smp_ready`` high and
the path empty, ``smp_valid`` rises with word ``j`` 26 ``core`` cycles and 3 to 4 ``bb_clk`` cycles
after the port register captures ADC sample ``4j``, the newest sample it depends on, and the word is
transferred at the next ``bb_clk`` edge.

Configuration packets
---------------------

Configuration arrives as packets on ``cfg_data``. A packet is a header word followed by its payload
words.

.. list-table:: header word
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - opcode
   * - 55:48
     - payload length in words
   * - 47:32
     - address
   * - 31:0
     - data

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - length
     - action
   * - 0x01
     - register write
     - 0
     - writes ``data`` to the register at ``address``
   * - 0x02
     - set write
     - 8
     - writes coefficient set ``address[7:0]`` (0 to 95) from the payload
   * - 0x03
     - load
     - 0
     - loads the current set into the tap registers
   * - other
     -
     - any
     - ignored with its payload

A set write takes its set index from ``address[7:0]`` and ignores ``address[15:8]``. A packet
whose length field differs from its opcode's length, or a set write to a set above 95, is ignored
with its payload. The baseband side counts each packet's length from its header, so the
word after the last payload word is always taken as a header. This framing survives a reset of
either side:

- A core reset alone flushes the FIFO. The baseband side keeps counting, so the rest of a cut packet
  is accepted and discarded, and the next header is decoded correctly.
- A baseband reset alone restarts the count at a header. The core side sees the baseband reset and
  drops a partly received packet, so the first word after the reset is taken as a header.

A set write takes effect only when all 8 payload words have arrived, so a cut set write never
changes a set. The configuration FIFO holds 8 words. With no earlier word in the FIFO and no set
write waiting for the SRAMs, the decoder takes a word at the fourth or fifth ``core`` edge after the
``bb_clk`` edge that transfers it, and a register write holds its new value from the next ``core``
edge.

Set write payload
~~~~~~~~~~~~~~~~~

Payload words 0 to 3 hold the taps of reference 0 (lower) and words 4 to 7 those of reference 1
(upper). Word ``4r + i`` holds tap ``2i`` in bits 31:0 and tap ``2i + 1`` in bits 63:32. Each tap is
I in its low 16 bits and Q in its high 16 bits, 1.0 = 8192. Taps 0 to ``TAPS - 3`` are the linear
taps on delays 0 upwards, and taps ``TAPS - 2`` and ``TAPS - 1`` are the third-order taps on delays 3
and 4. Slots from ``TAPS`` to 7 are stored and not used.

Registers
---------

Registers are written by register-write packets and cannot be read back. A write to an address not
listed is ignored. A register takes the bits of ``data`` listed below and ignores the rest, and the
``PLAN`` limit applies to ``data[3:0]``. Every register takes its reset value when the core reset is
active.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x0000
     - ``CONTROL``
     - 0: ``cancel_enable``, 1: ``train_enable``, 2: ``two_passes``
     - 0x7
     - subtract the estimates, allow training, replay each half twice
   * - 0x0001
     - ``PLAN``
     - 3:0
     - 0
     - channel plan, 0 to 11; a write above 11 is ignored
   * - 0x0002
     - ``TRAIN_CYCLES``
     - 15:0
     - 9600
     - training window in ``core`` cycles (4800 for ``narrow``)
   * - 0x0003
     - ``MU_SHIFT``
     - 3:0
     - 4
     - LMS step, as a right shift
   * - 0x0004
     - ``DETECT_SHIFT``
     - 2:0
     - 3
     - detection ratio of short power to power floor, as a left shift
   * - 0x0005
     - ``ENVELOPE_MIN``
     - 11:0
     - 256
     - least envelope for a detection
   * - 0x0006
     - ``POWER_SHIFT``
     - 3:0
     - 10
     - power floor time constant, as a right shift
   * - 0x0007
     - ``DECAY_SHIFT``
     - 3:0
     - 6
     - envelope decay, as a right shift
   * - 0x0008
     - ``ATTACK_LEVEL``
     - 11:0
     - 1800
     - ADC magnitude that raises the attenuation
   * - 0x0009
     - ``ATTACK_STEP``
     - 5:0
     - 8
     - code steps added by one attack
   * - 0x000A
     - ``ATTACK_HOLDOFF``
     - 7:0
     - 64
     - cycles after an attack before the next can act
   * - 0x000B
     - ``RELEASE_LEVEL``
     - 11:0
     - 600
     - ADC magnitude below which the release count runs
   * - 0x000C
     - ``HOLD_CYCLES``
     - 15:0
     - 4096
     - cycles below ``RELEASE_LEVEL`` before one step of release

Backoff
-------

The magnitude of ADC sample ``n`` is ``a = max(|adc_i|, |adc_q|)``, or 0 when ``adc_valid`` is low,
with ``|-2048| = 2048``. The backoff unit works on every ``core`` cycle from the end of the core
reset, starting with the sample that the port register captures at the edge that launches the reset
strobe, whether or not the sample stream has started. In each cycle, in this order:

1. If ``a >= ATTACK_LEVEL`` and the holdoff count is 0: the code becomes
   ``min(63, code + ATTACK_STEP)``, the holdoff count is set to ``ATTACK_HOLDOFF``, the release
   count to 0, and a strobe is sent.
2. Otherwise the holdoff count, if not 0, falls by 1. If ``a < RELEASE_LEVEL`` and the code is
   above 0, the release count rises by 1, else it becomes 0. When the code is above 0 and the
   release count is then ``HOLD_CYCLES`` or more, the count becomes 0, the code falls by 1 and a
   strobe is sent. With a ``HOLD_CYCLES`` of 0 the code therefore falls in every cycle without an
   attack while it is above 0, whatever ``a``. A lowered ``HOLD_CYCLES`` acts in the next cycle.

A strobe is sent with the new code exactly 5 cycles after the edge that captured the sample at the
port register. An attack that does not change the code (at 63) still sends a strobe.

When the core reset ends, the code is 0, and one strobe with code 0 is sent in the first cycle
after the reset, so the front end and the block agree on the attenuation after every core reset.

The gain state is ``backoff_code[5:3]``. The current coefficient set is
``s = PLAN * 8 + gain state``.

Coefficient sets and the tap registers
--------------------------------------

The tap registers hold the taps in use by the canceller and the LMS engine. The current set is
loaded into them:

- when the core reset ends,
- when ``PLAN`` or the gain state changes,
- after a set write to the current set,
- on a load command,
- after a training is aborted.

A load takes effect within 16 ``core`` cycles of its cause. The canceller uses new taps from the
sample at which they are written, so output samples around a load or during a training are not
given exactly. Every sample computed after the last tap change is. After a training, every output
sample from ``m_det + 16 + 1024 B + R / 2 + 64`` on is given exactly. Here ``m_det`` is the
decimated sample of the detection that started it, ``B`` is ``floor(TRAIN_CYCLES / 2048)``, and
``R`` is 1,024 with one pass and 2,032 with two.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - set write, tap load and write-back pending together on the coefficient SRAMs
     - served one at a time in the order write-back, set write, load
   * - set write to the current set, then load
     - the load returns the new taps
   * - load command or plan or gain change during a training
     - the training is aborted, nothing is written back, and the current set is loaded
   * - set write to the current set during a training
     - the set is written, the training is aborted, and the new set is loaded
   * - set write to another set during a training
     - the set is written, the training goes on
   * - two set writes to one set
     - the later one stays
   * - a second adjacent packet during a training, either reference
     - ignored
   * - both references detect at the same sample
     - the lower reference trains
   * - a detection within 32 samples of a training's end
     - free: it is ignored or it starts a new training
   * - mode switch during a training
     - the training is aborted and the current set is loaded
   * - capture of a block and replay of the previous block
     - on different halves, never the same half
   * - configuration packets while a set write waits for the SRAMs
     - ``cfg_ready`` stays high while the FIFO has room, and the decoder takes the next packet
       after the set write is done
   * - core reset alone, in mid-traffic
     - ``core`` stops, ``cfg_ready`` and ``smp_valid`` fall within 3 ``bb_clk`` cycles, both
       FIFOs are flushed, a cut packet is discarded; after the reset the registers hold their
       reset values, the current set (plan 0, gain 0) is loaded, one strobe with code 0 is sent,
       and the sample stream restarts at word 0 with the first valid ADC sample; a core reset
       leaves the coefficient sets as they are, and a set write or write-back that the store has
       begun is done whole or not at all
   * - baseband reset alone, in mid-traffic
     - ``cfg_ready`` and ``smp_valid`` are low while ``bb_rst_n`` is low and for 16 ``bb_clk``
       edges after it, both FIFOs are flushed, words in flight are lost, a partly received packet
       is dropped; the core goes on, and the stream continues with the next whole word made after
       the flush
   * - an access in the first cycle after either reset ends
     - ``cfg_ready`` and ``smp_valid`` stay low until both sides have left the flush, so a word
       offered then waits and is not lost
