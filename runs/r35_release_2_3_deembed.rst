Release 2.3, de-embedder mends
==============================

Release 2.2's RTL (CONFIG.REVISION 2) showed two faults of the de-embedder
at its ports. A group whose packets stop was silent only while the
interpolator's newest tap lay within 64 slots past the group's newest
sample, and then replayed the previous pass of its FIFO until the group was
lost. A received sample with CLK = 8191 was dated EAV + 8191 clocks, so the
gap fill copied the sample before it into slots where none was lost, and the
next sample's elapsed time wrapped to a long gap and restarted the fresh
count of every group (design review row D16). Release 2.3's patches
(eco/rel23_deembed/rtl.patch and bench.patch) apply after release 2.2's to
copies of the frozen RTL and bench (make src). CONFIG.REVISION reads 3.

Causes and mends
----------------

phase_loop's audible term took the newest tap's distance from the newest
sample modulo the 64-slot ring, which reads "not passed" again once the
read position has run on past the newest slot. The loop now keeps a record
per group. It is set when the newest tap lies 1 to 40 slots past the newest
sample (28 at INTERP_TAPS = 8, so that the window stays clear of the normal
lag less an age a line below zero and the 4-sample slip limit), when the
16-bit age of the newest sample wraps, or at a loop restart with no new
sample, which can move the read position anywhere in the ring. Only a new
sample (a changed write slot, gap fills included) or the group stopping
being usable clears it. The first version took ages below zero as wrapped
and muted hd_1080i and hd_720p24, where samples are dated up to a line
ahead. The threshold became -8192 cycles.

deembed_fifo took each sample's time as the EAV stamp plus CLK and judged
gaps from it, and read an elapsed time below zero as a long gap. A sample
with CLK = 8191 is now dated one nominal sample period (1547 vclk cycles in
3G, 773 in HD) after its group's newest sample, or at its EAV stamp when the
group has no fresh sample, and judges no gap. An elapsed time from -8192 to
-1 cycles judges no gap. The sign bit alone would not do, because a present
group can go 16 lines of 2062.5 cycles (33,000 cycles) without a packet in
720p24. Nothing else in the RTL uses a received sample's time: the decoder
passes CLK and the stamp on, and the embedder produces CLK 8191 and reads no
received time.

Bench runs
----------

Both checks sit in existing runs, since sign-off runs exactly twelve.

* absent_groups (1080p59.94 3G): the ramp runs from the start. A source
  option holds every sample for two lines and then sends up to three held
  samples a group in each line, the first line's with mpf 1 and CLK 8191,
  later ones with their true CLK or with CLK 8191 for samples visible three
  or more lines before. The check asks for no silent frame, an advance of
  0.5 to 1.5 samples a frame and the old de-embed delay within 0.25 samples.
  Then rx_valid goes low for good, and the group must be silent from its
  newest tap's pass (plus 2 samples) until it is lost, and play no word more
  than 2 samples older than one already played.
* hd_720p24: the stopped group is watched until it is lost (17 lines plus 3
  frames), where the check used to end after two silent frames.

On release 2.2's RTL (simulator runs in Verilator, as sign-off builds the
bench):

.. code-block:: text

   ERROR at 1938413.665 ns: CLK 8191: TDM output channel 0 carried audio 0 with V = 1 in 35 frames, the first 83.3 us after the samples were kept; expected a valid word in every frame
   ERROR at 3855391.770 ns: rx_valid low: TDM output channel 0 carried valid words in 15 of 29 frames, the first (sample 88.91) 583.3 us after the stop; expected 00000080 (audio 0, V = 1) in every frame from 390.0 us on, once its newest tap passed sample 136
   ERROR at 3855391.770 ns: rx_valid low: TDM output channel 0 played 15 valid words older than samples already played, down to sample 88.91 after sample 120.28 at 583.3 us after the stop; expected none below 118.28

On release 2.3's RTL all twelve runs pass, and absent_groups reports no
silent frame, an advance of 1.00 samples a frame and a delay of 702.82 us
against 702.83 us before the hold. A copy of the RTL and bench with
INTERP_TAPS = 8 made both checks fail on release 2.2 (the mute 104.2 us
after the hold, and 19 older words with rx_valid low). That copy fails
every run for reasons outside these checks (CONFIG reads 01900208, and the
bench's reference model assumes 32 taps), so it is no bench run.

Sign-off's coverage and mutants checks on the new RTL (signoff run
--only coverage,mutants,faults): coverage passes, and mutants 26 of 30 and
15 of 20 in control logic. The survivors are 4, 7, 14, 32, 94, 99, 101, 102
and 107. Release 2.2's survivor 106 is killed, and 107 (u_toggle_sync's
first stage inverted) is new.

The bench's twelve runs took 59 s in sign-off's bench check on a machine
running two layouts beside it (sign-off notes that over 40 s makes gatesim
and mutants slow). absent_groups simulates 2,960 us where it simulated
727 us, and hd_720p24 4,200 us where it simulated 3,631 us.

What is left
------------

* With fewer than 22 taps in 3G and no line starts, silence starts when the
  16-bit age wraps (21 sample periods), before 32 - INTERP_TAPS / 2 periods,
  so up to 7 tail samples of a stopped group are not played.
* A sample of known time that comes 57,344 cycles or more after the one
  before it reads as below zero, not as a long gap. That needs 14 ticks of
  4096 cycles without a line start, while the group is lost at 16.
* A sample with CLK = 8191 that arrives after the age has wrapped is dated
  beside the old newest sample, clears the record and can replay.
* Dating a sample with CLK = 8191 as the next one hides a loss before it
  until the next sample of known time.
* The embedder can send CLK = 8191 for a 3G sample exactly 8191 cycles after
  its EAV, which the de-embedder now takes as a time not known.
* Only the first line's CLK 8191 form is sent in sign-off's runs: 1080p59.94
  holds about 1.4 samples a line, and the mpf 1 forms with a true CLK need
  HD lines. Both checks use group 1 alone.
* The silence is required 2 samples after the computed pass, so a design
  that mutes up to two frames late passes, and muting early is not flagged.
