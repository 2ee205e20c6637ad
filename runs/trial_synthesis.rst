Trial synthesis and the tap count
=================================

The first synthesis of the whole RTL ran at ``TAPS`` = 6 with the flow's settings of the time
(``make synth``: ``CORNER`` = WC, empty adder map, ``-noabc`` for Yosys's own pass, the flow's
speed script for ABC, LVT flops, 833 ps constraint).

::

   143316 2.68E+04 cells
    17311 5.05E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\aci': 26825.977300

The count is nearly three times the plan's 50,000. A generic Yosys count per unit (``synth
-flatten`` on each unit alone, not mapped to ASAP7) shows where it goes:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, TAPS 6
     - cells, TAPS 4
     - planned (TAPS 6)
   * - band_splitter
     - 27,964
     - 27,964
     - 12,000
   * - canceller
     - 42,808
     - 30,502
     - 21,000
   * - lms_engine
     - 45,501
     - 32,205
     - 22,000
   * - estimator
     - 3,417
     - 3,417
     - 1,500
   * - output_packer
     - 3,588
     - 3,588
     - 2,000
   * - config_parser
     - 2,516
     - 2,516
     - 2,500
   * - capture_buffer
     - 2,552
     - 2,552
     - 1,500
   * - coefficient_store
     - 1,604
     - 1,604
     - 1,000
   * - backoff
     - 541
     - 541
     - 400

A tap step costs about 6,200 cells in the canceller and 6,600 in the LMS engine, twice the plan's
figure, because each complex product is four Booth multipliers with their carry-save trees and two
pipeline stages, and both FIRs keep their own operand and product registers. The band splitter is
more than twice its estimate, because its three halfbands and two channel filters compute a
result in every cycle and keep a reset history of every input.

Every tap count lies above 50,000, so ``TAPS`` was set to the nearest, 4, and the test vectors
were regenerated for it. The mapped synthesis at ``TAPS`` = 4:

::

   117846 2.37E+04 cells
    15511 4.52E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\aci': 23665.252000

About 10,000 of these cells are buffers that ABC inserts. SLVT cells are 20.1% of the total. The
model gives 6 dB of cancellation at ``TAPS`` = 4 against 17 dB at 6 (plan, Cancellation depth by
tap count). The cell count is still more than twice the plan's, and it stays open: computing the
halfbands in polyphase form at the decimated rate and sharing one operand pipeline between the two
FIRs are the changes that move it most.
