Release 2.4, long stops of the video
====================================

Release 2.3's RTL (CONFIG.REVISION 3) showed three faults when rx_valid
went low just after a line's last audio packet. A stop that left a group's
newest sample 57,344 to 65,535 vclk cycles old made the group replay the
previous pass of its FIFO, both when the next sample came with CLK = 8191
and when it came with its true CLK. The same stops, and shorter ones, made
the first TRS after rx_valid returned count a TRUNCATED event. Release 2.4's
patches (eco/rel24_long_stop/rtl.patch and bench.patch) apply after release
2.3's to copies of the frozen RTL and bench (make src). CONFIG.REVISION
reads 4.

Causes and mends
----------------

Both replays came from 16-bit times. deembed_fifo judged a gap from the
16-bit difference of a sample's time and its group's newest, and read
differences from -8,192 to -1 as a sample dated before the newest. A group
stays present for up to 16 ticks of 4,096 cycles, so a sample that came
57,344 to 65,535 cycles after the newest read as an early one, went into the
next slot and kept the fresh count. phase_loop placed the newest sample from
the same 16-bit age, so its ring distance put the newest tap 41 to 48 slots
past the newest sample, beyond the 40 slots in which it is taken as passed.
A sample with CLK = 8191, dated one period after the old newest, then
cleared the loop's record of the pass, and the group played the ring's
previous pass.

deembed_fifo now keeps the age of each group's newest sample in vclk
cycles, signed and 18 bits wide, counting up every cycle and held at
131,071 once there. A written sample of known time takes its 16-bit lag
behind vtime (read from -8,192 to 57,343, since such a sample is dated
within a line ahead and a few lines behind), and one dated from the newest
sample takes that sample's age less one period, held if the age was held.
The elapsed time of a new sample is the newest sample's age less the new
sample's lag, 19 bits signed, so a stop of any length reads as a gap, and
only a sample truly dated before the newest judges none. phase_loop takes
the age from deembed_fifo, less the cycles since the strobe, which gives
the strobe's age as before while no wrap is possible. A group counts as
passed when its age reaches 24 sample periods (36 at 8 taps), where the
newest tap lies at least three slots past the newest sample whatever the
loop error. The ring distance still decides below that, and the record of
the pass is kept as in release 2.3.

anc_parser kept each stream's latest header before the SAV until a line
start or a SAV event. After rx_valid low the first TRS came before any line
start and was judged against the stale header. A word without lock now
drops the record, so no line in which the front end lost lock is judged for
truncation.

Bench checks
------------

Each check sits in one of sign-off's twelve runs and stops rx_valid just
after a line's last audio packet. The source can now drive rx_data to zero
during a stop, since with the line's words still there the parser saw the
line's own SAV and the third fault did not show.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Stop
     - Check
   * - hd_720p24
     - 56,283 cycles, samples kept, then one a line per group with mpf 1 and
       CLK 8191; the first comes with the newest sample 58,001 cycles old
       and the group's timer at 15
     - silence once the taps pass the newest sample, no valid word older
       than one already played, 16 frames after the first kept sample
   * - absent_groups
     - 1080p50 3G, 56,000 cycles, samples lost; the first live sample
       comes 58,781 cycles after the newest, timer at 15
     - no older word, and silence until 32 packets have come since the
       return, since the gap restarts the fresh count
   * - hd_1080i
     - 1,500 cycles from word 136 of a line, back after the next line's SAV
     - TRUNCATED and IRQ_STATUS bit 4 unchanged three lines later

Each run also checks that its groups are still present when their first
packet after the stop is decoded, so that a stop that missed the window
fails instead of passing untested.

Results on release 2.3's RTL (make src without release 2.4's RTL patch):

.. code-block:: text

   ERROR ... rx_valid low for 56283 cycles, kept samples sent with CLK 8191: TDM output
     channel 4 played 9 valid words older than samples already played, down to sample 75.27
     after sample 95.98 at 1747.8 us after the stop; expected none below 93.98
   ERROR ... rx_valid low for 56000 cycles, samples lost: TDM output channel 0 played 4 valid
     words older than samples already played, down to sample 69.12 after sample 84.17 at
     815.9 us after the stop; expected none below 82.17
   ERROR ... rx_valid low for 1500 cycles after a line's last packet: TRUNCATED went from 0
     to 1, expected no change, since no packet was cut or ran past its SAV

On release 2.4's RTL all twelve runs end in BENCH PASS. The three runs took
about 4.2 ms more simulated time, and the twelve about 38 s against 33 s,
run one at a time on a loaded machine. hd_720p24 now ends at 5.61 ms against
the bench's 6 ms limit.

Not run
-------

* The new checks were run at INTERP_TAPS = 32 only, not at 8.
* Section 3's stop was run in 1080i HD only, not in 3G.
* A received sample with mpf 1 and a true CLK in the first line after a
  stop is dated from the stamp of the line before it, which can be a stamp
  from before the stop. Its lag then reads outside -8,192 to 57,343 cycles
  and its age is wrong. No run sends such a sample.
* At the end of hd_720p24 the source still holds 85 kept samples; nothing
  after that is checked.
