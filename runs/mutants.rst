Mutant survivors
================

The mutant run of ``make bench`` on the RTL of 32314de, with the vectors of 84aa953, caught 27 of
30 mutants in the main draw (bar 26) and 18 of 20 in the control draw (bar 14). Line coverage is
99.1% and branch coverage 97.9% (``signoff run --only
lock,design,bench,coverage,mutants``, the same run as ``make bench``).

Before 84aa953 the control draw left three survivors. One was a real gap in the vectors: the
mutant of coefficient_store.v line 143 keeps a load request only for the cycle of its event, so a
load that finds the store busy is lost. Every load in the vectors found the store idle a cycle
later. ``gain_abort`` now ends with two attacks on adjacent samples and no holdoff, which move the
gain state to 1 and then to 2 while the store still loads set 1. The RTL ends on set 2 (written at
the start with the trained taps at half scale) and the mutant on set 1; the bench fails on it at
the first compared word after the load window, and passes on the RTL.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output can change
   * - main draw, third_order_basis.v line 90: a bit of ``square_rows_q1`` stuck at 1
     - the carry-save rows of a sum of two squares never set that bit, since the sum is never 6 or
       7 modulo 8 (argued on 40e878c; the file is unchanged since)
   * - main draw, output_packer.v line 36: a bit of ``first_sample`` inverted
     - the register is inverted where it is written and where it is read, so the packed word is
       the same (argued on 40e878c; the file is unchanged since)
   * - main draw, mixer_output.v line 31: the down-mix saturation test stuck at 1
     - the down-mix product cannot reach the saturation range (argued on 40e878c; the file is
       unchanged since)
   * - control draw, coefficient_store.v line 120: the load's last step inverted
     - with ``TAPS`` = 4 all four taps sit in the first word of a set, so a load that stops after
       one step writes the same taps in the same cycle and only frees the SRAM port two cycles
       sooner; outputs around a load are not compared, and a load may take up to 16 cycles
   * - control draw, lms_engine.v line 228: ``cubic_delay`` loaded every cycle
     - its product is used only for an accepted record that is not the first of its pass, and such a
       record always follows an accepted one: within a pass ``replay_valid`` is high every cycle,
       the second pass follows the first without a gap, and a gap ends only at a pass end or an
       abort, after which the next record is a first record

For the two control survivors, a probe in the testbench logged every tap change, every coefficient
SRAM write and every output word over the eleven bench runs, on the RTL and on a copy with each
mutant. Tap values, SRAM writes and output words were the same; with the load mutant one tap
change landed 2 ns earlier. On the RTL the probe saw 12,469 accepted records, 13 first records and
8 gaps, and no record after a gap that was not a first record. The probe was a scratch file and is
not committed.
