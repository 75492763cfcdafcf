Release 2.5, mpf 1 after a loss of lock
=======================================

Release 2.4's RTL (CONFIG.REVISION 4) dated a received sample with mpf 1 in
the first locked line after a loss of lock from the EAV of the last line
that was locked before the loss, one line or more too early. In 720p25 with
every line's samples sent in the next line with mpf 1 and their true CLK,
rx_valid low for 4 cycles among a line's packets made group 1 play a sample
about 3.5 sample periods (70 us) before its time. Release 2.5's patches
(eco/rel25_mpf_dating/rtl.patch and bench.patch) apply after release 2.4's
to copies of the frozen RTL and bench (make src). CONFIG.REVISION reads 5.

Cause and mend
--------------

anc_parser took its two line stamps, the vclk count at the line's EAV and
the one before it, only at word.line_start. The front end raises that only
at an EAV that finds it locked, and after rx_valid low it locks again on the
second EAV. The first EAV after the loss was therefore never stamped, and
the line locked again took the last locked line's EAV as the line before.
The stale stamp reached every sample with mpf 1 in that line, and after a
long stop of the video it could be any age. By the FIFO's rule the early
samples were written into the slots of the samples lost in the stop, and
the next line's samples, dated correctly, found a gap that was filled with
copies.

The parser now takes both stamps at every EAV that the front end finds in
valid words, locked or not. Such an EAV is the one cycle in which the front
end's pair count reads 0 with a valid word, the same condition that the
parser already uses to start a line's record. A locked line is always
preceded by an EAV that was found, since the lock needs the measured
distance from it, so the line before a locked line is always dated from its
own EAV. Samples with mpf 0 are dated from a locked line's own EAV as
before. The embedder and the FIFO's line ticks still count locked line
starts only, as the interface gives.

Bench check
-----------

The check sits in sign-off's hd_720p run, which goes on, after its 720p59.94
part and all resets asserted together, into 720p25 (1,980 vclk cycles a
line, 2.56 sample periods), de-embedding only, four groups of ramps, every
line's samples sent in the next line with mpf 1 and their true CLK. It also
runs alone as mpf_lock_loss. rx_valid goes low twice among a line's packets,
for 4 cycles at C word 50 and for 36 cycles at C word 86 with rx_data at 0,
16 lines apart. The check needs STATUS to show the front end unlocked after
each stop. At the TDM outputs, no word may lead the de-embed delay measured
before the stops by more than the interpolator's ringing over a hold plus
the bench's delay tolerance of 0.25 samples, no frame may be silent, and the
delay once the newest sample has passed every tap must be within 0.25
samples of the delay before. The ringing is taken from the RTL's own
coefficient table: the largest lead over an unbroken ramp of one to seven
lost samples held with the sample before them, at every phase and place
among the taps (0.90 samples at 32 taps, 0.73 at 8).

Results, hd_720p on release 2.4's RTL with REVISION set to 5 so that the
bench's CONFIG check passes (every one of the 16 channels fails alike):

.. code-block:: text

   ERROR ... mpf 1 after a loss of lock: TDM output channel 0 played sample 113.33 at
     3759.1 us, 3.35 sample periods (69.8 us) before its time at the de-embed delay of
     688.1 us from before the stops; 8 of 107 words led by more than the 1.15 allowed
     (ringing over a hold 0.90, delay tolerance 0.25)

On release 2.5's RTL:

.. code-block:: text

   [4363.3 us] mpf 1: channel 0 led the delay by 0.39 samples at most over 107 frames,
     delay 688.11 us after the stops, 688.11 us before
   BENCH PASS

All twelve runs pass on release 2.5's RTL. hd_720p now simulates 4.36 ms
where it simulated 0.78 ms; the twelve runs took 17 s against 14 s, four at a
time.

One-off runs, not in the bench: at INTERP_TAPS = 8 release 2.5 leads by at
most 0.23 samples and release 2.4 fails at 3.20 periods early; in 720p24
release 2.5 passes (0.39) and release 2.4 fails (3.35); in 1080i59.94
release 2.5 passes (0.16) and release 2.4 fails only just (1.18 against
1.15, groups 3 and 4).

Weaknesses and what was not run
-------------------------------

* The lead check is one-sided. Late play is judged only by the delay after
  the stops.
* Two stops, both among a line's first packets, in one format in the bench.
  A long stop of the video with mpf 1 sources and a true CLK is not in the
  bench.
* The bound assumes a source clock without offset or drift, as in the run.
* In 1080i59.94 the fault clears the bound by only 0.03 samples, so the
  bench uses 720p25.
* The source marks samples sent in the next line with mpf 1, as the
  de-embedding rule dates them. The block's own embedder sends such samples
  with mpf 0.
