Design mends after release 1.1
==============================

Four faults of release 1.1 (e7ec661) were mended in one RTL change, 4fa9276, and the block was laid
out again from it. Each fault has a test that fails on the RTL of d5ee0fd, which is release 1.1's
RTL, and passes on 4fa9276. The tests were built as sign-off builds the bench (Verilator), with the
earlier file copied into the build folder only.

PLAN limit
----------

``register_file`` compared the whole 32-bit ``data`` of a ``PLAN`` write with 11, so a write with
any bit from 4 to 31 set was ignored, although the interface applies the limit to ``data[3:0]``. It
now compares ``data[3:0]``. The model already masked the data to the register's bits.

The case ``plan_bits`` (wide, 2,400 samples, played in the bench's ``config`` run) writes sets 24
to 31 and then ``PLAN`` with data 0x13. The config parser's unit bench writes the same word.

.. list-table::
   :header-rows: 1

   * - test
     - d5ee0fd
     - 4fa9276
   * - ``plan_bits``
     - ``BENCH FAIL plan_bits word 304: got 000d000e0016ffff, expected 00060007000bffff``
     - passes
   * - config parser unit bench
     - ``FAIL plan from data[3:0]: register 1 is 7, expected 3``
     - passes

Packet detection
----------------

Every rising edge of ``packet`` was a detection, and the floor was held only while ``packet`` was
high. With silent references before a packet the floor stays near 0, so ``packet`` is the envelope
test alone, and the envelope of a strong packet dips below ``ENVELOPE_MIN`` between peaks. A packet
that was still present then started a second training once the engine was free. That training
could swallow the other reference's detection, or run past the packet's end and write back a set
trained mostly on silence. The same rule let ``packet`` fall and rise in the silence after a packet.

A detection is now a rise of ``packet`` on a quiet reference, one whose ``packet`` has been low for
256 samples, and the floor holds from the detection until the reference is quiet again (plan,
Training). The estimator keeps a 9-bit count of low samples for each reference in place of the
stored ``packet`` bits. The reference model and the unit tests' model follow the same rule.

Two cases follow the plan's depth scenario (silent references, zero taps, ``ENVELOPE_MIN`` 192,
``ATTACK_LEVEL`` 4095), played in the bench's ``training`` run:

- ``packet_present`` (wide, 22,400 samples): the upper packet stays on, and a lower packet starts
  after the upper training has ended. Its check asks for one training of each reference, the lower
  one starting at its own packet.
- ``packet_after`` (wide, 26,600 samples): the upper packet is on for one training and 3.7 us, then
  silence, then a later upper packet with training off, which shows the set written back. Its check
  asks for exactly one training.

At the depth scenario's 330 LSB RMS on the complex sample the earlier rule did not fail: the floor,
released in each dip, caught up with the packet within about 1,000 samples, and the flag then stayed
low (seeds 1 to 1,499 of the earlier model gave no second detection). Both cases therefore use
330 LSB RMS on each rail (467 LSB on the complex sample), where the earlier rule's flag stays high
with short dips.

.. list-table::
   :header-rows: 1

   * - case
     - d5ee0fd
     - 4fa9276
   * - ``packet_present``
     - ``BENCH FAIL packet_present word 5457: got f956f7b3fd4104b4, expected ff14fed2fa4ffc18``
     - passes
   * - ``packet_after``
     - ``BENCH FAIL packet_after word 6405: got ffd3ffc70212fce8, expected ffd3ffc70212fce7``
     - passes

The ``config`` case had relied on the earlier rule. Its 200-sample gaps did not make the references
quiet, so a set write found no training to abort, and two of its stretches are now 700 samples.
The other cases came out unchanged, and ``python3 model/depth.py`` gives the plan's depth table
exactly.

Switch after a switch
---------------------

The clock select held for 8 ``core`` edges after a change, most of them counted on the new clock, so
a switch asked for just after another waited for the rest of the count. It now holds for two edges,
the old branch's last two pulses, and can change again from the new branch's first pulse. The switch
benches and their runs are in runs/clock_switch.rst: on the RTL of d5ee0fd 1,249 and 1,248 cases
fail (worst 8.49 ``adc_n`` cycles), and on 4fa9276 none does (worst 6.47 in RTL, 6.42 and 6.34 on the
netlist with SDF at the slow and fast corners).

Torn set write
--------------

The coefficient store writes a set's words ``2s`` and ``2s + 1`` in two steps through registered
SRAM port signals. ``rst_n`` stops ``core`` at once, and at the first edge after the reset the SRAM
still took the registered first word, while the reset cleared the operation, so the second word
(taps 4 to 7) was never written. A training's write-back takes the same two steps. With ``TAPS`` 4
the second word holds only unused slots, so the delivered build does not show it.

The SRAM enables are now dropped while the core reset is active unless the port registers hold the
second word of a write. A reset after the first word's edge leaves the old set, and one after the
second word's edge leaves the new one.

The coefficient store's unit bench stops its clock with the core reset asserted after each of
edges 0 to 3 of a set write and of a write-back, restarts it under reset, and reads the set back.

.. list-table::
   :header-rows: 1

   * - test
     - d5ee0fd
     - 4fa9276
   * - coefficient store unit bench
     - ``set write ... after edge 0: set 77 holds torn/torn``, ``write-back ... after edge 0:
       old/torn``, ``COEFFICIENT_STORE FAIL (2)``
     - passes: after edge 0 the old set, after edges 1 to 3 the new one

Bench figures
-------------

``make check-cases unit-tests bench SIGNOFF_CORES=4`` passed on the tests' own branch (580cffd),
where the twelve bench runs took 3.26 s of simulation together (2.71 s before), and again on the
merged main line (0b38977), with the switch checks, where they took 3.78 s. Coverage is 99.57% of lines (931 of 935)
and 98.41% of branches (494 of 502). The mutant draw is caught 28 of 30 and 19 of 20 in control
logic, with the three survivors that runs/mutants.rst argues. The new estimator logic's mutants
are caught.
