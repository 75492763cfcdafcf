Choice of INTERP_TAPS
=====================

INTERP_TAPS is the one sizing parameter (8 to 32). The whole design was
synthesized at 8, 16 and 32 taps with the same script and constraints.

.. list-table::
   :header-rows: 1

   * - INTERP_TAPS
     - Cells
     - Registers
     - Resample cycles
   * - 8
     - 24,292
     - 7,428
     - 128
   * - 16
     - 24,777
     - 7,432
     - 256
   * - 32
     - 26,590
     - 7,436
     - 512

Each tap adds about 52 to 115 cells (one coefficient column of 32 phases and
a wider tap counter), so no allowed value reaches 38,000. INTERP_TAPS is set
to 32, the allowed value nearest the estimate, which also gives the best
stop-band of the interpolator. 512 resample cycles stay within the 773 that HD
leaves in each 48 kHz period.

The placed count at 32 taps is 27,984 standard cells (taps excluded), after
port buffers and repair (:doc:`r03_first_placement`). The gap to 38,000 is
not filled: the requirements call the count an estimate, and logic added to
reach a size is out of scope.
