Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and the bench must catch 85% and 70% of them. The first draw on the passing
bench (commit 32f3425) caught 18 of 30 (60%) and 13 of 20 (65%).

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Bench time
   * - First draw
     - 18 of 30 (60%)
     - 13 of 20 (65%)
     - about 30 s
   * - After the new tests (a3f86f7)
     - 25 of 30 (83.3%)
     - 16 of 20 (80%)
     - 33.9 s alone, 37.5 s loaded

New tests
---------

Each survivor got a test of what the specification states, in the existing
twelve runs:

* Dropped frames (errors run): group 1 is owned but its HANC is full, so
  frames are dropped; DROPPED must count one per frame, the drop interrupt
  must set, clear and set again, and DROP_CLEAR must clear the count.
  Catches survivors in the register block's drop snapshot, its
  synchronizer and the embed FIFO's full flag.
* BCH errors walk through packet positions 4 to 29 with a changing plane,
  and three errors in one plane that alias a single error in an ADF word
  must raise CHECKSUM_ERR.
* More than 15 replaceable packets in the Y stream (hd_720p24), and slots
  spread apart by other packets (hd_1080p24), which reach the accounting's
  record positions and the builder's buffer wait.
* A group stays silent until it has sent INTERP_TAPS packets since it
  started or since vrst_n, and TDM output after vrst_n in mid-frame is
  silence.
* The tone amplitude must match within 0.2%; every coefficient phase is
  within 0.12% of unity gain from 500 Hz to 2 kHz, and a single flipped
  coefficient bit moves it by 0.3 to 0.7%.

Survivors left
--------------

Five of the all-modules draw and four of the control draw survive. They were
read and argued, not proved:

* glitch_free_mux, '~enable_b' stuck at 1 in the scan mux's synchronizer:
  the scan muxes' selects are complements, so whenever that synchronizer is
  out of reset the other leg's enable is held clear and the term is 1.
* packet_merge, op_tag[0] inverted: the case it selects only arises at
  position 0 of a buffer, which is 000h for every tag.
* video_front_end, luma4[5] stuck at 1 in the CRC function: that copy runs
  only on the phase-1 path at word 8, whose value the next SAV discards.
* anc_parser, records_c[3] stuck at 0: the accounting stops storing records
  at 15 on its own, and it is the only reader.
* phase_loop, bit 13 of phase_error (1/128 sample): below the read
  position's 1/32-sample resolution; outputs were bit-identical in the runs.
* Control draw: the accounting's plan_end condition and take term move only
  state that the next line start resets; a packet header inside words 0 to 7
  cannot form from valid XYZ, LN and CR words; a counter's saturation needs
  65,535 events, far beyond the bench's time.

The all-modules bar stays unmet at 83.3% against 85% and stands in
signoff/pending.
