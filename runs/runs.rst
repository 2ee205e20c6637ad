Runs
====

Each row is one run of the flow on the whole design, newest last. Timing is at the slow corner
(SS) with the mode's SDC, OCV and uncertainty, ideal clocks and placement parasitics. Area is the
synthesized standard-cell and SRAM area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, TAPS 6
     - c483de4 (RTL of that commit with TAPS 6)
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 26,826
     - trial_synthesis.rst
   * - trial synthesis, TAPS 4
     - c483de4
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 23,665
     - trial_synthesis.rst
   * - first placement, TAPS 4
     - working tree between c483de4 and c29c4a2
     - detailed placement
     - -113.8 (wide)
     - -91,446 (wide)
     - not run
     - 0.194 at the end of global placement
     - not run
     - 23,659
     - first_placement.rst
   * - clean-checkout CI run, TAPS 4
     - this commit's parent
     - detailed placement, floorplan and setup checks
     - -106.4 (wide), +549.0 (narrow core)
     - -70,252 (wide), 0 (narrow)
     - not run
     - not recorded
     - not run
     - die 257.5 x 172.3 um
     - first_placement.rst
