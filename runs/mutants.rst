Mutant survivors
================

Sign-off's mutant check of the release run (``make signoff`` of e7ec661, runs/signoff.rst) caught
28 of 30 mutants in the main draw (bar 26) and 19 of 20 in the control draw (bar 14). Line coverage
is 99.57% and branch coverage 98.39% in the same run.

The closing run of f447304 drew the same mutants and left four survivors. One of them, the
estimator's decayed envelope with bit 0 stuck at 0, could change an output. The envelope decays by
``envelope - (envelope >> DECAY_SHIFT)`` and stops at ``2^DECAY_SHIFT - 1``, where the shift gives
zero. With bit 0 stuck the stored envelope is rounded down to even at every step, so it rests one
lower, at 62 for ``DECAY_SHIFT`` 6. A packet whose peaks stay below ``ENVELOPE_MIN`` is detected
only while the resting envelope reaches it, and no case had set ``ENVELOPE_MIN`` there. The case
``envelope`` (e3623c9, run by ``+test=envelope`` since e7ec661) sets ``DECAY_SHIFT`` 6 and
``ENVELOPE_MIN`` 63, lets a strong upper packet pass with training off, and then sends a weak upper
packet (operand peaks 37) with training on. The RTL detects it on the resting envelope and trains
the upper taps from zero. The mutant starts no training and fails the bench at the first compared
word after the training's window:

.. code-block:: text

   BENCH FAIL envelope word 1115: got ff3b02e6fd8bff97, expected ff3e02d9fd93ff9d (10 errors)

That failure was seen on a Verilator build of the bench with a copy of rtl/estimator.v whose decayed
envelope is ANDed with ``12'hffe``. The mutant check of ``signoff run --only
lock,design,bench,coverage,mutants`` on e7ec661 then marked mutant 8 caught, and the release run
repeated that.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - main draw, output_packer.v line 36: ``first_sample[18]`` inverted at the register's output
     - No output can change. The inversion sits on the register's output, which also feeds its
       own hold path, so the stored bit toggles on every cycle that it is held and reads inverted.
       ``residual_valid`` is high on every second core cycle from the stream's start until a
       reset, since the stream's valid is sticky and the band splitter's phase toggles on every
       cycle. ``first_sample`` is therefore always read exactly two cycles after it is written, and
       the value read is the value written.
   * - main draw, mixer_output.v line 31: the down-mix saturation test stuck at 1
     - No output can change once reset is released. For 12-bit data and every entry of the
       ``FREQUENCY`` 4 table, ``|i c - q s|`` is at most 2048 x 2891 (the largest ``|cos| + |sin|``,
       at 1370 and -1521), which is 5,782 after the 10-bit shift and rounding, and saturation starts
       at 8,192. Only the power-up contents of the table, product and sum registers can reach it.
       They load on every edge, so real products fill them within three edges, long before reset
       is released.
   * - control draw, coefficient_store.v line 120: the load's last step inverted
     - The output can move only inside a load's window, which the specification leaves free. With
       ``TAPS`` 4 all four taps of a set sit in its first word, so a load that stops after one step
       writes the same taps in the same cycle and frees the SRAM port two cycles sooner. A load may
       take up to 16 cycles, and the bench compares no output word around a load.

The mutant of output_packer.v and the one of mixer_output.v were argued here from the RTL of the
release commit. For the coefficient store's, a probe in the testbench logged every tap change,
every coefficient SRAM write and every output word over the eleven bench runs of 84aa953, on the RTL
and on a copy with the mutant. Tap values, SRAM writes and output words were the same, and one tap
change landed 2 ns earlier. The probe was a scratch file and is not committed, and it was not run
again on the twelve runs of e7ec661.
