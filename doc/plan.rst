========================
Cowrie-AED specification
========================

Cowrie-AED is the embedded-audio block of a 3G-SDI loop-through chip. It takes
the 40-bit word of the receive deserializer, takes the SMPTE 299 audio of up to
four groups (16 channels) out onto two TDM8 streams, puts two TDM8 streams of
local audio into the horizontal ancillary space (HANC) of the same video, and
hands the word to the transmit serializer exactly 400 vclk cycles after it
arrived. The word is always 40 bits, so the word clock follows the line rate.
In 3G (SMPTE 424 Level A) vclk is ref_clk at 74.25 MHz, and in HD (SMPTE 292)
it is ref_clk divided by two, 37.125 MHz.

The block is built flat as one level, ``cowrie_aed``, in sky130_fd_sc_hd with
six 512x32 SRAMs (sky130_sram_2kbyte_1rw1r_32x512_8) and about 31,000
placed standard cells at INTERP_TAPS = 32. The chip holds one instance, with the receive deserializer to
its west and the transmit serializer to its east. You set it up through
32-bit AHB-Lite registers on hclk. Every port and register, and the outcome
wherever two requests meet, is given in *Cowrie-AED interface*. How the
chip connects the block is in the integration notes.


Normal operation
================

Video enters on rx_data with rx_valid and rx_format and leaves on tx_data
400 cycles later. Every vclk stage advances on every cycle and nothing
stalls, so the latency is fixed by the number of register stages. rx_valid
travels with the word as a flag, and a word with rx_valid low is passed on
with tx_valid low.

On the way through, the block does two things to the HANC of each line:

* De-embedding. The parser finds the audio data packets of every group in the
  C stream. Each packet is corrected by the BCH decoder, and its four samples
  are written to the de-embed FIFOs. The resampler locks each group to the
  local 48 kHz and sends the 16 channels out on tdm_dout. The packets
  themselves stay in the video unless their group is owned for embedding.
* Embedding. The 16 channels arriving on tdm_din are written to the embed
  FIFOs. For every group that you own (CTRL.OWN), new audio data packets are
  placed in the C stream's HANC and new audio control packets in the Y
  stream's HANC, over the packets of that group already there, and the line
  CRC of both streams is regenerated.

The video itself is never changed outside the HANC and the CRC words, and a
line is changed only while the front end is locked to it.


Video formats
=============

The block carries the formats below. A stream is the Y or the C words of the
interface (each cycle carries two words of each). Words per line and HANC
words are per stream. HANC runs from word 8 (after the EAV, the line number
and the CRC words) to the word before SAV.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 12 26

   * - Format
     - Interface
     - Words per line
     - Cycles per line
     - HANC words
     - HANC covered by embedding
   * - 1080i 50, 1080p 25
     - HD
     - 2640
     - 1320
     - 708
     - all (8 to 715)
   * - 1080i 59.94, 60 and 1080p 29.97, 30
     - HD
     - 2200
     - 1100
     - 268
     - all (8 to 275)
   * - 1080p 23.98, 24
     - HD
     - 2750
     - 1375
     - 818
     - 8 to 727
   * - 1080p 50
     - 3G Level A
     - 2640
     - 1320
     - 708
     - all (8 to 715)
   * - 1080p 59.94, 60
     - 3G Level A
     - 2200
     - 1100
     - 268
     - all (8 to 275)
   * - 720p 23.98, 24
     - HD
     - 4125
     - 2062.5
     - 2833
     - 8 to 727
   * - 720p 25
     - HD
     - 3960
     - 1980
     - 2668
     - 8 to 727
   * - 720p 29.97, 30
     - HD
     - 3300
     - 1650
     - 2008
     - 8 to 727
   * - 720p 50
     - HD
     - 1980
     - 990
     - 688
     - all (8 to 695)
   * - 720p 59.94, 60
     - HD
     - 1650
     - 825
     - 358
     - all (8 to 365)

HANC words are the words per line less the active picture (1920 or 1280) and
less 12 words of timing reference (EAV 4, line number 2, CRC 2, SAV 4). The
last column is explained in section `Look-ahead and the HANC cut-off`_.

Note that 720p at 24 and 23.98 Hz has an odd number of words per line
(4125), so a line takes 2062.5 cycles and the EAV starts in the second slot
of the cycle on every other line. The front end finds the TRS phase on every
line and carries it with the word, and the CRC check and regeneration work
in both phases.


Line structure
==============

Within a line, each stream's words are numbered from the EAV. The EAV's 3FF
is word 0, followed by 000, 000 and XYZ, the line number words LN0 (4) and
LN1 (5), the CRC words CR0 (6) and CR1 (7), the HANC from word 8 to the word
before SAV, the SAV and the active picture. XYZ bit 6 (H) is 1 for EAV and 0
for SAV. The line number is 11 bits, with L[6:0] in LN0 bits 8:2 and
L[10:7] in LN1 bits 5:2.

Each 40-bit word holds two sample pairs, slot 0 in bits 19:0 (Y in 19:10, C in
9:0) and slot 1 in bits 39:20 (Y in 39:30, C in 29:20). Slot 0 is first in
time. The pair index p counts cycles from the cycle that holds the EAV's 3FF
(p = 0). The phase is 0 when that 3FF is in slot 0 and 1 when it is in
slot 1. Slot s of cycle p then holds word w = 2p + s - phase, where w = -1 is
the last word of the previous line.

The front end is locked when the last two EAVs were found exactly one line
apart (with the phase allowed to alternate on odd-length lines) and rx_valid
has stayed high since. A word with rx_valid low clears the lock. The lock is
also lost in the cycle after the one in which the next EAV was due, if it has
not arrived.

Delay-line word
---------------

The front end writes a 64-bit word into the delay line on every cycle. It
carries the video and the flags that the embedder needs on the way out.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - spare
     - always 0
   * - 57
     - locked
     - the front end was locked for this word
   * - 56
     - line_start
     - pair = 0 and locked
   * - 55:44
     - pair
     - cycle count from the EAV cycle of this line (EAV cycle = 0)
   * - 43
     - phase
     - slot of the EAV's 3FF on this line
   * - 42:41
     - format
     - rx_format of this word
   * - 40
     - valid
     - rx_valid of this word
   * - 39:0
     - video
     - rx_data of this word


Latency
=======

The latency is 400 vclk cycles from port to port, in every format and at both
rates. A word that the block samples from rx_data at rising edge n is the one
that the transmit PHY samples from tx_data at edge n + 400. It is built from
three fixed depths, counted in register stages on the video word:

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Depth
     - Stages
     - Path
   * - FRONT_DEPTH (F)
     - 6
     - rx ports to the front end's output word (the input register is stage 1)
   * - DELAY_DEPTH (D)
     - 382
     - inside the delay line, including its SRAM read and capture
   * - EMBED_DEPTH (E)
     - 12
     - delay-line output to the tx ports (the output register is the last)
   * - F + D + E
     - 400
     -

D is derived as 400 - 6 - 12 = 382 in the design's package, so a change of
either end moves it. Because every stage advances on every cycle, the
latency in cycles holds through a rate switch as well.

After vrst_n the delay line holds no valid words. A fill counter, cleared by
the reset, forces valid, format, phase, locked and line_start of its output
word to 0 until 382 words have been written, so tx_valid stays low until the
first word that entered after the reset leaves, exactly 400 cycles after it
entered.


Line CRC
========

Each stream carries its own line CRC, which the front end checks and the
embedder regenerates. The CRC is CRC-18 with the polynomial
x^18 + x^5 + x^4 + 1. The register is cleared to 0 and every 10-bit word is
fed in LSB first. As SMPTE 292 defines it, the CRC covers the active line,
from the first word after the SAV of the previous line through LN1 (word 5)
of this line's EAV. HANC words and the SAV itself are not covered, so a
change to the embedded audio alone leaves the CRC as it was. The result
c[17:0] is sent as CR0 = {~c[8], c[8:0]} and CR1 = {~c[17], c[17:9]}.

Both the check and the regeneration take two words of each stream per cycle
and work in both TRS phases. In phase 1, LN1 and CR0 share a cycle, so the CRC
that includes LN1 is needed within that same cycle. A mismatch gives one
error event per stream (CRC_ERR_Y, CRC_ERR_C) on each line whose EAV finds
the front end locked, the line whose EAV completes the lock included, where
rx_valid stayed high since the previous line's CRC words.

While the front end is locked, the embedder replaces CR0 and CR1 of both
streams with values computed over the outgoing words, where every word that
they cover passed while the front end was locked, so the CRC words of the
line whose EAV completes the lock leave as they arrived. Note that this also
corrects a line that arrived with a wrong CRC. Words with valid = 0, or of an
unlocked line, leave unchanged.


Audio packets
=============

An ancillary packet starts with the data flag 000 3FF 3FF, followed by DID,
DBN, DC, DC user words and a checksum, so it is DC + 7 words long. Header and
user words carry even parity of b7:0 in b8, and b9 = ~b8. The checksum is the
9-bit sum of b8:0 of every word from DID to the last user word, with
b9 = ~b8.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 15 15

   * - Packet
     - Group 1
     - Group 2
     - Group 3
     - Group 4
     - DC
     - Stream, length
   * - Audio data
     - 2E7h
     - 1E6h
     - 1E5h
     - 2E4h
     - 218h
     - C, 31 words
   * - Audio control
     - 1E3h
     - 2E2h
     - 2E1h
     - 1E0h
     - 10Bh
     - Y, 18 words
   * - Deleted
     - 180h
     -
     -
     -
     - any
     - either

The parser searches both streams, in either slot and across cycle
boundaries. The parser takes a packet's length from its DC word as received,
before the decoder's correction. A packet is complete when its last word lies
before the SAV. The embedding is planned with the SAV position of the previous
line, since every line of a format has the same HANC, and a line whose own
SAV lies elsewhere is left unchanged (section `Packet placement`_).
Truncation and decoding follow the line's own SAV, which the parser finds in
the stream. A packet whose header is found but which does not end before that
SAV is truncated. A data packet that is still being decoded when the SAV
arrives is dropped, and no header after the SAV is decoded. It gives a
TRUNCATED event and is never changed. It is not decoded. A data packet that
rx_valid low cuts is decoded with whatever rx_data holds in those cycles, as
if they were its words.

Audio data packet layout
------------------------

An audio data packet holds one sample of each of the four channels of its
group. After the six header words (ADF 0 to 2, DID, DBN, DC) come 18 user
words (UDW0 to UDW17), six ECC words and the checksum.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Contents (b7:0 unless noted)
   * - UDW0
     - clock phase word CLK bits 7:0
   * - UDW1
     - b3:0 CLK bits 11:8, b4 mpf, b5 CLK bit 12, b7:6 = 0
   * - UDW 2+4(n-1)
     - channel n: b0 Z, b3:1 = 0, b7:4 aud[3:0]
   * - UDW 3+4(n-1)
     - channel n: aud[11:4]
   * - UDW 4+4(n-1)
     - channel n: aud[19:12]
   * - UDW 5+4(n-1)
     - channel n: b3:0 aud[23:20], b4 V, b5 U, b6 C, b7 P
   * - ECC0 to ECC5
     - BCH parity, one bit per bit plane (section `ECC`_)

Channel n runs from 1 to 4 within the group. Channel numbers on the TDM side
are 4(g-1) + n - 1, so group 1 is channels 0 to 3 and group 4 is channels
12 to 15.


ECC
===

Audio data packets are protected by the SMPTE 299 BCH(31,25) code, applied
separately to each bit plane b0 to b7. The 24 words from ADF0 to UDW17
(positions 0 to 23) are the data, and ECC0 to ECC5 (positions 24 to 29) the
parity. Per plane, a 6-bit state e is cleared and each word's bit d is taken
in order:

.. code-block:: text

   in = e[0] ^ d
   e[0] = e[1] ^ in
   e[1] = e[2]
   e[2] = e[3] ^ in
   e[3] = e[4] ^ in
   e[4] = e[5] ^ in
   e[5] = in

Bit b of ECCk is e[k] of plane b after the 24 words, and ECC words carry
the same parity bits b8 and b9 as user words. The decoder recomputes
this over the received words and XORs it with the received ECC bits, giving
a 6-bit syndrome per plane. A zero syndrome is clean. A syndrome that equals
the syndrome of a single error at one of the 30 positions is corrected at
that position. Any other syndrome makes the packet uncorrectable, and it is
dropped (ECC_UNCORRECTABLE). After correction the checksum over positions 3
to 29 must match, or the packet is dropped (CHECKSUM_ERR). A packet whose DC
is not 218h is dropped as well. Whether it also counts in ECC_UNCORRECTABLE is
free. A packet with at least one corrected plane counts once in
ECC_CORRECTED. Packets can follow each other every 16 cycles, so the
decoder's packet buffer is double.


De-embedding
============

Accepted packets are written to the de-embed FIFOs, groups 1 and 2 to DE0 and
groups 3 and 4 to DE1, 64 samples per channel. Each entry is a sample word:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:0
     - audio
   * - 24, 25, 26, 27
     - V, U, C, P
   * - 28
     - Z (block start)
   * - 31:29
     - 0

For every group the FIFO keeps the next slot to be written, the time of the
newest sample (the vclk count at the EAV of the line that carries its packet,
or of the line before that when mpf is 1, plus CLK, or CLK/2 in HD; every EAV
found in valid words counts, locked or not) and
a fresh count of samples written since reset, since the group was lost or
since a gap of eight samples or more. A sample that arrives k sample periods
after the next slot's time is written k slots further on, so that the slot
index keeps to the sample time, and the skipped slots are then filled with
copies of the sample before the gap, with Z cleared, so that the lost samples
are held. A gap of eight samples or more, or one that arrives while the
group's last gap is still being filled, starts the fresh count again. A
sample with CLK = 8191 has no known time. It is dated one sample period
(1547 vclk cycles in 3G, 773 in HD) after its group's newest sample, or at
its line's EAV when the group has no fresh sample, and no gap is judged from
it. A sample dated before its group's newest sample judges no gap either.
The FIFO keeps the age of each group's newest sample in vclk cycles, signed
and 18 bits wide, and holds it at 131,071 cycles, which is longer than a
group stays present. Gaps are judged from that age, so a stop of any length
reads as a gap and never as a sample dated before the newest. A group is present or lost by the rule of STATUS bits
7:4 (interface, section STATUS), and a lost group's fresh count returns to
0.

The resampler runs one phase loop per group, time-shared, which compares the
group's write slot and sample time with its own read position and steers an
NCO through a PI filter. At each local 48 kHz frame (aclk / 512, passed to
vclk as a toggle) the polyphase interpolator computes all 16 channels with
one 24x18 multiplier, INTERP_TAPS taps and 32 phases. That takes
16 x INTERP_TAPS cycles (512 at 32 taps) of the 773 cycles that HD leaves in
each 48 kHz period. INTERP_TAPS can be 8 to 32, and trial synthesis (run
record Choice of INTERP_TAPS) set it to 32, the value that brings the cell
count nearest 38,000. The requirements give 38,000 as an estimate, and the
function does not reach it: at INTERP_TAPS = 32, the top of the range, the
block has about 31,000 placed cells, which is the planned size. No logic is
added to reach the estimate.

A channel whose group has fewer than INTERP_TAPS fresh samples is sent as
audio 0 with V = 1. Its audio starts with the first frame in which every
interpolator tap reads a fresh sample, when the group has about
32 + INTERP_TAPS / 2 fresh samples (about 1 ms after its first sample at
INTERP_TAPS = 32). This holds at start-up, for a group that is absent, and
for INTERP_TAPS samples after a lost group comes back, so the interpolator
never mixes old and new samples. A channel is also sent as audio 0 with V = 1
once its newest tap has passed the group's newest sample, from about
32 - INTERP_TAPS / 2 sample periods after the group's packets stop, until its
newest tap is at or before its newest sample again or the group is lost, so
the taps never read the previous pass of the FIFO. The phase loop takes the
pass from the ring distance while the newest tap is up to 40 slots ahead
(28 at 8 taps), and from the newest sample's age once that age reaches
24 sample periods (36 at 8 taps), where no loop error can leave the tap
behind. A sample dated next to an old newest sample therefore leaves the
group silent. The results go to a ping-pong buffer that
the TDM transmitter reads in the next frame.


Embedding
=========

TDM frames arriving on tdm_din are written to the embed FIFOs (channels 0 to
7 in EM0, 8 to 15 in EM1), one shared write slot for all 16 channels of a
frame. A frame is written whole or not at all. When any group that is being
embedded has no free slot, the frame is dropped and counted in DROPPED.
Frames of embedded groups keep waiting while the front end is unlocked, so
video that stays unlocked fills the FIFO once 64 frames wait, at most 1.33 ms
after the loss, and the later frames are dropped and counted. After vrst_n the
frames that end before the first line planned after the release are
discarded instead (interface, section Embedding after a reset). Each group has its own read
pointer, and the time at which each sample became visible to vclk is kept
with it.

Packet placement
----------------

The embedder works line by line from the parser's records of that line. It
takes CTRL.EMBED_EN and OWN once per line, when the line's EAV enters the
delay line, and records, plans, drains, builds and merges the whole line under
those values. A packet is *replaceable* when all of these hold:

* CTRL.EMBED_EN is 1 and the line is locked.
* the packet is complete and wholly inside the HANC, starting at word 8 or
  later and ending before both the SAV and word HANC_CUTOFF (728).
* its DID has good parity and either names a group that you own, of the
  kind that belongs in that stream (audio data in C, audio control in Y), or
  is 180h (deleted).
* its DC is the value for the stream (218h in C, 10Bh in Y).

The checksum is not part of the test, so an owned packet that arrived
damaged is still replaced, and deleted packets of the right length are
reused. Up to 15 replaceable packets per stream and line are recorded, and
any further packet is treated as occupied. Every other packet, including
packets of groups that you don't own, truncated packets and packets beyond
word 727, is left exactly as it arrived. A line that loses lock before its
summary, or whose own SAV does not end the HANC where the previous line's
did, gets no new packets, and its records are dropped when its EAV reaches
the merge, so that a later line is never planned with them.

On each line, every owned group sends min(waiting samples, 3) samples,
interleaved in group order (group 1 sample 0, group 2 sample 0, and so on,
then sample 1 of each). The new audio data packets go into the replaceable C
slots in word order, then are appended after the last packet in the C HANC
while at least 31 free words remain before the SAV or word 728, whichever is
first. Samples that don't fit wait in the FIFO for the next line. A
replaceable slot that gets no new packet is marked deleted, with its DID set
to 180h and its checksum recomputed.

Each new packet carries:

* CLK, the time from the EAV of the line in which the sample became visible
  to the moment it became visible, in 74.25 MHz clocks (twice the vclk count
  in HD), saturating at 8191. A sample that became visible three or more
  lines before its packet's line, or before the EAV of the first locked line
  after the front end was unlocked, or that is sent while more than eight
  frames of its group wait, goes out with mpf = 1 and CLK = 8191.
* mpf = 1 when the packet goes out later than the line after that one.
* DBN counting 1 to 255 per group and wrapping to 1.
* ECC words from the encoder of section `ECC`_, and a checksum.

Audio control packets are handled the same way in the Y stream. On the line
whose number equals CTRL.CTL_LINE, one new control packet per owned group
goes into the replaceable Y slots and then is appended. Its 11 user words
are AF (the frame count), RATE (48 kHz synchronous), ACT = 0Fh and DEL0 to
DEL7 = 0. On every other line, replaceable Y slots are marked deleted.

With this policy a 2-sample line of 1080i59.94 with all four groups owned
needs 8 packets (248 words), which take the space of the 8 packets that they
replace within the 268-word HANC.


Look-ahead and the HANC cut-off
===============================

The embedder must know where a line's packets are, and how much HANC is free,
before that line reaches the merge. The delay line gives it that look-ahead.
It holds 382 cycles, so the front end is always 2 x 382 = 764 words ahead of
the delay-line output in each stream.

The first word that the embedder may change is word 8. When the delay-line
output holds word 8 of a line, the front end holds word 8 + 764 = 772 of the
same line. The line's summary (append positions and free space) must be
ready before that, and its pipeline (the parser's summary step, the
accounting, the scheduler and the first builder word) is given 22 cycles,
that is 44 words. The accounting therefore covers the words below

    HANC_CUTOFF = 8 + 764 - 44 = 728.

Every format whose SAV lies at or below word 728 is covered in full. In
1080p at 24 and 23.98 Hz (818 HANC words) and in 720p at 30 Hz and below,
the requirements ask for one full HANC of look-ahead and an exact latency of
400 cycles, and both can't hold. The latency wins, because the plant
downstream is genlocked to it. As a deviation from the requirements, the
embedder accounts for HANC words 8 to 727 only in those formats. Packets
that start or end at word 728 or later pass unchanged and count as
occupied, and no new packet is placed there. 720 words still hold every new
packet of a line (at most 3 x 4 x 31 = 372 words).


TDM format
==========

The block is the TDM master. tdm_bclk is aclk / 2 (12.288 MHz), registered,
and a 48 kHz frame is 512 aclk cycles, or 256 bclk periods. Each of the two
streams in each direction carries 8 slots of 32 bits, MSB first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slot bits
     - Contents
   * - 31:8
     - audio[23:0]
   * - 7, 6, 5, 4
     - V, U, C, Z
   * - 3:0
     - 0

Stream 0 (tdm_dout[0], tdm_din[0]) carries channels 0 to 7 and stream 1
carries channels 8 to 15. tdm_fsync is high during the first bit of slot 0.
Outputs change at the falling edge of tdm_bclk and inputs are sampled at its
rising edge. P is not received. The packet builder computes it. While arst_n
is asserted, tdm_bclk, tdm_fsync and tdm_dout are held at 0.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 47 12 13

   * - Module
     - Function
     - Clock
     - Planned cells
   * - clock_reset
     - divider, three-leg vclk mux, aclk and hclk scan muxes, reset synchronizers
     - ref_clk, all
     - 300
   * - video_front_end
     - input registers, TRS, line number, CRC check of both streams
     - vclk
     - 2,500
   * - anc_parser
     - packet search in both streams, records and line summary
     - vclk
     - 3,000
   * - bch_decoder
     - syndromes of 8 bit planes, correction, checksum, packet buffer
     - vclk
     - 3,500
   * - deembed_fifo
     - DE0 and DE1 writes, per-group slots, times, fresh counts and gap fills
     - vclk
     - 1,500
   * - audio_resampler
     - phase_loop and polyphase_interpolator, ping-pong buffer
     - vclk, aclk
     - 9,000
   * - tdm_transmitter, tdm_receiver
     - two TDM8 streams each way, bclk and fsync
     - aclk
     - 3,000
   * - embed_fifo
     - dual-clock FIFO over EM0 and EM1, Gray sample pointers
     - aclk, vclk
     - 1,000
   * - video_delay_line
     - DL0 and DL1, pointers, read capture, fill counter
     - vclk
     - 800
   * - hanc_accounting, packet_scheduler
     - free HANC per stream, placement, clock-phase words
     - vclk
     - 3,000
   * - packet_builder, bch_encoder
     - audio data and control packets, ECC, checksum
     - vclk
     - 3,000
   * - packet_merge, crc_regenerator
     - replacement, deletion, insertion, CRC of both streams
     - vclk
     - 2,700
   * - ahb_registers
     - AHB-Lite slave, registers, crossings
     - hclk
     - 4,000

The planned cells add up to 37,300. SRAMs, clock gates
(sky130_fd_sc_hd__sdlclkp, test enable on scan_en), synchronizers and the
clock muxes are used only through the wrappers ``sram_512x32``,
``clock_gate``, ``synchronizer`` and ``glitch_free_mux``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Instance
     - Contents
     - Port 0 (write)
     - Port 1 (read)
   * - DE0, DE1
     - de-embedded channels 0 to 7 and 8 to 15, address {channel, sample}
     - vclk
     - vclk
   * - EM0, EM1
     - channels to embed, 0 to 7 and 8 to 15, same layout
     - aclk
     - vclk
   * - DL0, DL1
     - delay line, word bits 31:0 and 63:32
     - vclk
     - vclk

A read address presented before rising edge k is taken by the SRAM at k, its
data appears after the following falling edge, and the capture register
beside the dout1 pins loads it at edge k + 1. Writes take effect at the edge
that samples them. Chip selects are held inactive while scan_en is high.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 28 20 38

   * - Clock
     - Source
     - Period
     - Clocks
   * - ref_clk
     - pin, 74.25 MHz genlocked VCXO
     - 13.468 ns
     - divider, rate enables, vclk in 3G
   * - ref_div2
     - divider output (a generated clock on its Q pin)
     - 26.936 ns
     - HD enable, vclk in HD
   * - vclk
     - output of the vclk mux
     - 13.468 ns (3G), 26.936 ns (HD)
     - every video register and the ten SRAM clock pins on vclk
   * - rx_vclk, tx_vclk
     - generated on the output ports
     - as vclk
     - the PHYs' word interfaces
   * - aclk
     - pin, audio PLL
     - 40.690 ns
     - TDM, embed FIFO write side, ping-pong read side
   * - hclk
     - pin, AHB fabric
     - 20.000 ns
     - registers
   * - scan_clk
     - pin, 25 MHz
     - 40.000 ns
     - every scan register in scan shift

The vclk path runs from the ref_clk pin through the divider (a toggle
flip-flop on ref_clk, whose output is ref_div2) and one three-leg mux into
one tree. The mux has a leg for ref_clk (3G), one for ref_div2 (HD) and one
for scan_clk (test_mode). The divider takes its clock from the ref_clk pin
net, ahead of the pin's clock buffer, and no buffer stands between the
divider and its leg. The divider flip-flop (dfxtp_2) is sized for its few
loads (its leg, the HD leg's enable flip-flop and its own toggle gate). aclk and hclk each pass
a two-leg scan mux. rx_vclk and tx_vclk leave the tree at the depth of the
I/O registers, through clock buffers.

Every mux is built from kit cells with a NAND2 leg for each clock. An edge
on the ref_clk leg passes the leg's NAND2 and the output NAND2, one rising
and one falling transition, so the 3G duty cycle is kept. The ref_div2 and
scan_clk legs are joined by a NAND2 and an inverter ahead of the output
NAND2. That join has unequal edges, but HD and scan_clk phases are twice
as long or more. A NAND3 output was rejected, because its falling edge at
ss is 40 to 80 ps slower than its rising edge, which is more than the 34 ps
that the 3G low phase allows. In the aclk and hclk scan muxes both legs meet the output
NAND2 directly. Each leg is enabled by a flip-flop on the falling edge of
that leg's clock, so a leg is opened and closed only while its clock is low.
The enables reach the legs as clock-gating checks in every mode.

In the vclk mux, the ref_clk and ref_div2 legs come from one root, so their
enables hand over to each other as ordinary timed paths, with one flip-flop
per leg and no reset of their own. A leg opens only once the other rate leg's enable is
clear. The running rate is a register on the rising edge of ref_clk. The
3G enable samples it on the falling edge of ref_clk, and the HD request is
launched on the falling edge of ref_clk and sampled on the falling edge of
ref_div2, which follows a rising edge of ref_clk. Each request therefore
reaches its enable half a ref_clk period ahead.

While test_mode is 1, both rate enables are cleared asynchronously and a
two-stage synchronizer on the falling edge of ref_clk is held at "scan leg
open". The scan leg's enable is held clear while test_mode is 0, and opens
through its own two-stage synchronizer two falling edges of scan_clk after
test_mode rises. When test_mode falls, the scan enable clears at once, and
the rate enables, which then see a 0 at their inputs, open only after the
ref_clk synchronizer has passed "scan leg closed" through both of its
stages. Scan entry therefore needs only scan_clk, and scan exit and power-up
need only ref_clk.

Each scan mux for aclk and hclk works the same way with two legs: test_mode
clears the enable of the leg that it turns off asynchronously, and the leg
that it turns on is enabled through a two-stage synchronizer in that leg's
own clock.

vrst_n reaches the ref_clk registers of clock_reset through a two-stage
ref_clk synchronizer with no asynchronous reset, so both its assertion and
its release are synchronous to ref_clk. The divider resets to 0. While it
is held, the HD enable gets no clock edge, so it is cleared asynchronously
by a flag that a falling edge of ref_clk sets once the divider is held low
and clears at the first falling edge after the release, both while ref_div2
is low. The ref_clk leg can then open in 3G during vrst_n, whatever state
the HD enable had. A reset can therefore lengthen a low phase but never cut
a pulse short.

The clock_reset flip-flops that control the clocks (divider, running rate,
the mux enables and their synchronizers) are not on a scan chain, because
shifting them would stop or switch the clock that shifts the chain. Their
faults are covered by the bench's rate-switch and scan runs only.

At power-up the rate enables can start in any state. If both start at 1,
both legs are open for up to half a ref_clk cycle and one long high phase
(up to 1.5 ref_clk periods) reaches vclk, rx_vclk and tx_vclk, after which
both clear and the selected leg opens. vrst_n must be asserted at power-up,
so the block's registers ignore that phase. The PHYs may see it.

Duty cycle
----------

The high and low phases of vclk, rx_vclk and tx_vclk must stay at or above
6.7 ns, which every mode's constraints state as a minimum pulse width.
Sign-off's pulse-width check takes each cell's Liberty minimum instead, so the
project's clock edge script measures the 6.7 ns. A 50% ref_clk gives
6.734 ns, so the whole path may take only 34 ps from either phase. Any
duty-cycle error of ref_clk at the pin comes off this margin. Two rules
follow:

* Muxes are NAND-NAND. AND and OR legs stretch the high phase by 0.3 to
  1.2 ns at ss.
* The tree is built from inverter pairs, and every clock buffer on the way
  works near the load at which its rise and fall delays match. A clock
  buffer on a long, heavily loaded net delays the rising edge more than the
  falling one (80 to 170 ps for a clkbuf_16 tap at ss in the first tree), and
  every such level takes its share from the high phase. In an inverter pair
  each edge passes one rise and one fall, so the difference cancels when
  both inverters see about the same load and input slew.

The whole path from the ref_clk pin to each sink has 34 ps of distortion to
share at every corner, in either direction. The mux takes from the high
phase, and the leaf buffers and port buffers give some of it back, so the
budget is kept as a sum along each path. The mux's loss is the same on every
sink and grows from ff to ss. A gate copy (sdlclkp_4) gives back far less of
it at ss than at tt or ff, because its rise minus fall delay falls steeply
with its input slew at ss (doc/clock_cells.txt), so the gated sinks are the
shortest at ss and the longest at tt and ff. A change at the root moves every
sink alike and cannot narrow that spread.

ECO 1 on the routed layout of release 1.1 therefore resizes cells where the
spread arises (change list eco/eco1_vclk_duty/changes.txt, 31 cells):

* 19 level-0 inverters go from clkinv_16 to clkinv_8. The slower edge that
  they give their loads lengthens the high phase of the sinks below them by
  11 to 36 ps at ss, 2 to 11 ps at tt and -2 to +6 ps at ff, most on gate
  copies. Fifteen of them drive mostly gate copies, and four drive free
  leaves whose clusters reached the low end at ss.
* 12 lightly loaded leaf buffers grow from clkbuf_8 or clkbuf_4 to clkbuf_16
  (one to clkbuf_8). At light loads a larger clkbuf delays the falling edge
  more against the rising one at every corner, which gives their sinks 15 to
  31 ps at ss, 8 to 16 ps at tt and 6 to 12 ps at ff.

The figures below are the smallest and largest high-phase change of each
stage over the 6,814 registers and 10 SRAM clock pins on vclk, in ps, from
``make clock-stages`` (run record *ECO 1, vclk duty cycle*). Base is the
layout of release 1.1, expected is that layout with the change list's
resizes timed on its own wires, before placement and routing, and measured is
the ECO's routed and extracted layout. Each corner is read with its own
extraction, tt with the kit's nominal wire rules. The port buffers stand
outside this table, and the clock edge script gives the ports' phases.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 12 12 12

   * - Stage
     - Cells
     - Budget
     - ss
     - tt
     - ff
   * - Pin
     - board driver, clkbuf_16 at the pin
     - 0 to +10
     - +6
     - +4
     - +3
   * - Mux
     - leg NAND2, output NAND2
     - -35 to -15
     - -31
     - -22
     - -17
   * - Inverter levels 3 to 0
     - clkinv_16, a few clkinv_8, two pairs (19 more clkinv_8 at level 0
       after the ECO)
     - -30 to +10
     - -19 to +3 base,
       -17 to +6 expected,
       -14 to +5 measured
     - -23 to -10 base,
       -23 to -10 expected,
       -23 to -10 measured
     - -22 to -9 base,
       -24 to -9 expected,
       -24 to -9 measured
   * - Leaf
     - clkbuf_16, clkbuf_8 or clkbuf_4, or sdlclkp_4 gate copy
     - -10 to +50
     - -9 to +46 base,
       -3 to +53 expected,
       -3 to +56 measured
     - +9 to +51 base,
       +9 to +56 expected,
       +9 to +58 measured
     - +7 to +45 base,
       +9 to +50 expected,
       +9 to +50 measured
   * - Sum at each sink
     -
     - -34 to +34
     - -42 to +20 base,
       -27 to +30 expected,
       -28 to +30 measured
     - -32 to +19 base,
       -24 to +22 expected,
       -24 to +22 measured
     - -27 to +17 base,
       -20 to +17 expected,
       -20 to +18 measured

The leaf row passes its budget by up to 8 ps, on gate copies below a
clkinv_8 whose inverter levels give less, and every sum keeps its budget.
The expected sums lie within 0.6 ps of the measured ones. On the ECO's
layout every register and SRAM clock pin keeps at least 6.704 ns in either phase at ss, 6.710 ns
at tt and 6.714 ns at ff, and the ports at least 6.720 ns (section Duty
cycle of ref_clk in the integration notes).

The 6.7 ns holds in operation and through a rate switch. It does not hold
across a change of test_mode: each mux closes the legs that test_mode turns
off at once, without their clocks, so that scan entry needs only scan_clk and
scan exit only the functional clock (design review R3), and the phase in
progress at that moment can be cut. The bench exempts exactly that phase.

Modes
-----

Each mode has its own constraint file.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func_3g
     - 0
     - 0
     - vclk from ref_clk (13.468 ns)
   * - func_hd
     - 0
     - 0
     - vclk from ref_div2 (26.936 ns)
   * - scan_shift
     - 1
     - 1
     - every scan register on scan_clk (40 ns)

test_mode and scan_en are held by case analysis. The rate enables are
never held that way, because that would remove the clock-gating checks on
their legs. Instead the clock of each leg that the mode does not use is
stopped at that leg's NAND output (set_sense -stop_propagation), and vclk is
a generated clock on the vclk mux output with the live leg's clock as its
master. The enables of all three legs are then timed as clock-gating checks
in every mode. In the functional modes scan_clk is defined too, and stopped
at its leg's NAND output, so that the scan enable's gating check stays. The
divider's feedback through its toggle gate is an ordinary timed path. The
crossings into and out of the mux's two synchronizers are bounded like
every other crossing (section Timing budgets). In
scan_shift, ref_clk, ref_div2, aclk and hclk stay defined, because they clock
the muxes' own enable flip-flops, which are not on a chain. The setup
uncertainty is 3% of each period (0.404 ns for vclk in 3G) and hold
uncertainty is 50 ps. Clocks created on inner pins take at least 1.221 ns,
the largest 3% of any functional clock.

The ratio between vclk and the asynchronous clocks changes with the mode, so
every crossing is built to work at both rates (aclk : vclk is 1 : 3.02 in 3G
and 1 : 1.51 in HD).


Rate switch
===========

The rate is chosen by CTRL.RATE (1 = 3G). The running rate is a ref_clk
register, separate from CTRL, and STATUS bit 0 shows it. A write to CTRL
toggles a write-event signal that crosses to ref_clk beside the RATE level.
The level must reach ref_clk no later than the toggle, to avoid a write
event that takes the old level. hresetn clears the toggle on both sides and
makes no write event. While vrst_n is asserted the running rate follows the
synchronized level. At any other time it changes only on a write event, so a
reset of hclk alone never changes the rate of live video.

The hclk copy of the running rate (STATUS bit 0) is a two-flop synchronizer
with no reset, so it is right from the first cycle after hresetn. RATE has
no reset value of its own. At each hclk edge it is loaded, in this order of
priority (A1 is the first edge that samples hresetn low, E1 the first that
samples it high again; "vclk domain in reset" is the hclk view of the vclk
reset behind STATUS bit 2, set at once by vrst_n and cleared two or three hclk
edges after the vclk domain's release, and not cleared by hresetn):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition before the hclk edge
     - RATE becomes
   * - A1 to E1, with the vclk domain in reset
     - 1: power-up, or hresetn together with vrst_n
   * - the edge that ends a CTRL write's data phase
     - the value written
   * - no CTRL write since hresetn, the vclk domain out of reset
     - STATUS bit 0, the running rate
   * - otherwise
     - unchanged

Two new hclk registers serve this: one that is 0 in hresetn and 1 from the
edge after E1, and one that is 0 from hresetn to the first CTRL write. While
vrst_n is asserted the running rate follows RATE, so RATE does not follow the
running rate then: that loop could hold a power-up or stale value. The
ref_clk copy of RATE has no reset, so the running rate never takes a reset
value from it: after hresetn alone it carries RATE, which is the running rate,
and a write event that the reset's asynchronous clear of the toggle side may
make loads that level, the running rate or a value whose write was in flight.
hresetn with vrst_n gives 3G through the first row, which the running rate
follows during vrst_n. CONFIG bits 15:8 (REVISION) read 1 or more in the
design with this rule and 0 before it. The interface, sections Rate changes and When
requests meet, gives the windows around the resets' edges, counted in edges.

A switch starts at the first ref_clk edge at which a write event has brought
a synchronized RATE that differs from the running rate. It ends at the
rising edge that completes the first full vclk period at the new rate, at
the vclk mux output and at rx_vclk and tx_vclk. It must take at most 8
ref_clk cycles and give no high or low phase under 6.7 ns. With the enables
described in `Clocks and modes`_ it takes at most 5:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event (ref_clk cycles from the start)
     - 3G to HD
     - HD to 3G
   * - Running rate changes
     - 0
     - 0
   * - Old leg turned off, vclk held low
     - 0.5 (falling edge of ref_clk)
     - 1 or 2 (next falling edge of ref_div2)
   * - New leg turned on
     - 1 or 2 (next falling edge of ref_div2)
     - 1.5 or 2.5 (next falling edge of ref_clk)
   * - First rising edge at the new rate
     - 2 or 3
     - 2 or 3
   * - First full period complete (end of the switch)
     - 4 or 5
     - 3 or 4

During the hand-off vclk is only held low for longer, so no phase is short.
A write event during a switch loads the running rate at once, as at any
other time, and the enables hand over to the newest rate by the same rules.
vclk is then again only held low for longer, and the switch to the last rate
written ends within 8 ref_clk cycles of that write event.

Video in flight keeps its 400-cycle latency, and the receive PHY reports its
own format on rx_format.


Resets
======

Each domain has its own active-low reset. vrst_n (vclk and ref_clk) and
arst_n (aclk) are asserted asynchronously and released through a two-stage
synchronizer in their domain. hresetn is released in step with hclk by the
AHB system, as AHB-Lite specifies, so the block uses it without a
synchronizer and a transfer in the first cycle after its release is taken.
In test_mode every reset is held inactive.

A FIFO or handshake between two domains is cleared on both sides when either
side is reset, and the other side sees it as empty or idle until both are
out of reset. The ping-pong buffer is not cleared, since aclk reads it
without a synchronizer. Its aclk side sends silence after either reset until
a frame change takes bank 0, the first bank filled after the release. While a domain is in reset, no port accepts a transfer for the
logic behind it.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What you see
   * - vrst_n
     - The video path and every vclk register are cleared. tx_valid and
       tx_format are 0, and tx_valid stays low until the first word taken after
       the release leaves 400 cycles later. In 3G vclk, rx_vclk and tx_vclk
       keep running. In HD they stop low two to three ref_clk cycles after the
       assertion, while the divider is held, and start again after the release
       has passed the ref_clk synchronizer, with no short phase either way. The
       running rate follows CTRL.RATE. The embed FIFOs are cleared on both
       sides, so TDM frames arriving meanwhile are discarded (not counted as
       dropped). The aclk side of the ping-pong buffer takes vrst_n through a
       synchronizer of its own, so a slot that starts within 8 aclk cycles of
       the assertion can still carry its samples, each word whole, and every
       later slot carries silence, audio 0 with V = 1. The TDM clocks keep
       running. Registers of the vclk domain
       read their reset values, and COUNT_CLEAR answers ERROR.
   * - arst_n
     - tdm_bclk, tdm_fsync and tdm_dout are held at 0. The embed FIFOs are
       cleared on both sides, so no new packets are built and replaceable
       slots of owned groups are marked deleted. After the release, tdm_dout
       carries silence until the first or second frame change takes bank 0.
       Video passes with its 400-cycle latency, and de-embedding goes on.
       DROPPED reads 0 and DROP_CLEAR answers ERROR.
   * - hresetn
     - Every hclk register returns to its reset value, except CTRL.RATE and
       the synchronizers behind STATUS bits 0, 2 and 3, which only their own
       sources clear. CTRL reads 0x0009_0004 in HD and 0x0009_0005 in 3G,
       the running rate in bit 0, so embedding
       stops (EMBED_EN = 0) and the video passes unchanged, and IRQ_STATUS
       and IRQ_ENABLE clear, so irq falls. The running rate does not change,
       and RATE and STATUS bit 0 read it from the first access after the
       release, so a read-modify-write of CTRL starts no switch (interface,
       section Rate changes, gives the cases where a write event or vrst_n
       meets the reset). Counters in vclk and aclk keep their values.

Minimum lengths
---------------

A reset must last for two cycles of the slowest clock that it clears, plus
that clock's synchronizer, so that every clock, pipeline and handshake behind
it is cleared.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Reset
     - Slowest clock cleared
     - Derivation
     - Minimum
   * - vrst_n
     - HD vclk, 26.936 ns (ref_div2 stops while the divider is reset)
     - 2 cycles + 2 synchronizer stages = 4 HD cycles = 8 ref_clk cycles
     - 8 ref_clk cycles, 108 ns
   * - arst_n
     - aclk, 40.690 ns
     - 2 cycles + 2 synchronizer stages
     - 4 aclk cycles, 163 ns
   * - hresetn
     - hclk, 20 ns
     - 2 cycles, no synchronizer
     - 2 hclk cycles, 40 ns

These lengths also let the far side of every crossing see the reset, since
108 ns spans two aclk cycles and 163 ns spans six HD vclk cycles. The minimum
hresetn of 40 ns is shorter than one aclk period, so the hclk side of each
crossing into aclk must return that crossing to idle from its own side,
without relying on the aclk side seeing hresetn.


Floorplan
=========

Outline
-------

The outline is sized so that the standard cells, scan flip-flops included,
and the six SRAMs fill 45% of the core at the first placement, in a 2.2:1
rectangle from west to east.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - One SRAM
     - 683.1 x 416.54 um = 0.2845 mm2
   * - Six SRAMs
     - 1.707 mm2
   * - Standard cells with scan (estimate)
     - about 0.45 mm2
   * - Total
     - 2.157 mm2
   * - Core at 45%
     - 2.157 / 0.45 = 4.794 mm2
   * - Core height at 2.2:1
     - sqrt(4.794 / 2.2) = 1.476 mm
   * - Core
     - about 3,250 x 1,475 um (45.0%, 2.20:1)

The floorplan script applies the ratio to the die, with a margin of about
10 um round the core, which gives a core of about 3,260 x 1,470 um for the
same area. The cell area above is an estimate. The script takes the area of
the synthesized netlist, so the final outline is set after synthesis and
frozen with the RTL.

SRAM placement
--------------

SRAMs block met1 to met4 and have pins on all four edges, so none may sit
against the core edge, and each keeps at least 60 um of clear channel on
every side for pin access and routing round it. They stand in three columns
of two, in data-flow order, with the de-embed FIFOs (DE0, DE1) west, the delay
line (DL0, DL1) in the centre and the embed FIFOs (EM0, EM1) east. Index 0 is
in the north row and index 1 in the south row.

The read port of the macro (clk1, addr1 and dout1) is on its top edge.
Macros in the north row are mirrored (MX) and those in the south row are
unrotated (R0), so every read port faces the spine between the rows, and the
read captures sit in the spine.

The free width, 3,250 - 3 x 683.1 = 1,201 um, is split into six equal parts
of about 200 um. The two outer bands take two parts each and the two
channels between columns one each:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Region
     - Size (um)
     - Contents
   * - West band
     - about 400 wide
     - rx pins, front end, parser, BCH decoder
   * - Column channels
     - about 200 wide
     - routing, with a soft blockage across the SRAM rows
   * - East band
     - about 400 wide
     - CRC regeneration, output registers, tx pins
   * - North band
     - 100 tall
     - TDM pins at the centre, TDM receiver, embed FIFO write side
   * - Spine
     - about 440 tall
     - resampler, delay-line read capture, clock root, packet build and
       merge
   * - South band
     - 100 tall
     - registers, ref_clk, vrst_n and test pins

The spine is 1,475 - 2 x 100 - 2 x 416.54 = 442 um tall, less up to 14 um
where the script moves each row's top edge onto the 6.9 um grid that the
router needs to reach the pins there. Every channel is then at least 100 um,
above the 60 um minimum. Standard cells keep a 5 um halo from each SRAM.

The 64-bit delay-line word crosses the die through the centre column. It is
written from the west band, read into the spine and carried east. ref_clk
enters the south edge in line with the channel west of DL1. The clock root
(divider and muxes) stays beside the pin, and the top two inverter levels of
the vclk tree stand at the root. Moving the root into the spine would make
the long wire from the pin part of every path, and in a trial the cells left
behind at the pin loaded the moved nets, so the way to the root took 0.76 ns
more. The tree carries the clock into the spine from the root instead
(section Clock tree and insertion delay).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - West
     - rx_data, rx_valid, rx_format, rx_vclk
   * - East
     - tx_data, tx_valid, tx_format, tx_vclk
   * - North
     - aclk, arst_n, tdm_din, tdm_bclk, tdm_fsync, tdm_dout (near the
       centre)
   * - South
     - hclk, hresetn, the AHB-Lite pins and irq east of the centre. ref_clk
       in line with the channel west of DL1. vrst_n, scan_clk, test_mode,
       scan_en, scan_in and scan_out west of ref_clk.


Power grid
==========

The grid has met1 rails along the standard-cell rows, vertical met4 straps
and horizontal met5 straps. Signals route on met1 to met4, and met4 and met5
carry the grid. Over the SRAMs met4 belongs to the macro, so the met4 straps
stop at each SRAM's halo, while met5 crosses the SRAMs and drops to the
macro's met4 supply ring where it passes the ring's west and east sides.

The chip's grid joins the block on the met5 straps at the west and east
edges, and those points are the feed points (power.sources) for the IR drop
analysis. The drop is measured from them, never with whole straps held at
the supply. It must stay within 3% per rail (54 mV at 1.80 V), with each
SRAM taken at 5 mW. The chip's own drop to the feed points adds to this, so
the integration notes give the chip's share.

A met5 strap fed from both ends and loaded evenly has its worst drop at the
middle, I x R / 8, where I is the strap's current and R its end-to-end
resistance. met5 has 0.0285 ohm per square, so a strap of width w across the
3,260 um core has R = 0.0285 x 3260 / w ohm. For example, 54 straps per net
of 1.6 um give an effective 0.13 ohm for the whole net, and 54 mV would need
about 400 mA. The six SRAMs draw 17 mA. The standard cells' current is not
yet measured, and the sign-off IR check gives the drop of the built grid.


Clock tree and insertion delay
==============================

The vclk tree must keep skew within 0.6 ns in each domain and mode and an
insertion delay of at most 3.5 ns from the ref_clk pin to every vclk sink
(registers, SRAM clock pins and the two exported ports) at every corner. ss
is the hard case, and HD is the longer path, since the divider adds its
clock-to-output and the join of the ref_div2 and scan_clk legs adds two
cells. The same tree must also keep the 3G duty cycle (section Duty cycle).

In the layout the root sits beside the ref_clk pin on the south edge, and
the sinks fill the spine and the south band, so the farthest sinks in the
east band lie about 3.4 mm from the root along the wires. The clock tree
script builds the tree from the sinks up, in five cell stages below the
root for every sink:

* about 360 clkbuf_16 leaf buffers among their registers, each with at most
  130 fF of pins and estimated wire within 200 um of width and height, and
  beside them about 450 copies of the clock gates (sdlclkp_4), one for every
  group of a gate's registers of at most 25 fF, so that no gated register
  lies deeper than a free one. The span keeps every register's clock edge
  within 150 ps at tt, which a group of three registers 430 um apart
  broke. A leaf
  under 50 fF takes a clkbuf_8, and one under 25 fF a clkbuf_4, whose rise
  and fall delays match at that load;
* about 55 clkinv_16 inverters at level 0, each at the centre of at most
  340 fF of leaves and gate copies;
* about 12, 3 and 1 clkinv_16 inverters at levels 1 to 3, each with at most
  420 fF. Levels 3 and 2 stand at the root, so the root NAND drives one
  short net, and levels 1 and 0 stand 30% and 50% of the way from their
  driver to the centre of their loads, so that the long wires lie on the
  upper levels and the leaves get sharp edges.

Four inverter levels give the leaves the clock's own polarity. Inverters at
level 0 whose leaves come early are made weaker, down to clkinv_4, as long as
their leaves stay 0.10 ns short of the latest leaf and their own edge within
0.26 ns at ss. A forwarded clock leaves from the level-0 net ahead of its
I/O registers' leaf buffer, through a clkbuf_16. The script stops when any
vclk sink lies at another depth.

The tree that ships is this tree after ECO 1 on the routed layout, which
resizes 31 of its cells for the duty cycle (section Duty cycle): 19 level-0
inverters from clkinv_16 to clkinv_8, and 12 leaf buffers from clkbuf_8 or
clkbuf_4 to clkbuf_16 (one to clkbuf_8). The clock tree script itself is
unchanged, so that make rebuilds the base layout, and the ECO stage applies
the change list to it. The resized level-0 inverters delay their sinks by 80
to 135 ps at ss, none of which lies on the latest branch, and the larger leaf
buffers bring theirs up to 30 ps earlier.

The budget at ss for the latest register:

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 10 22

   * - Stage
     - Cells
     - 3G (ns)
     - HD (ns)
     - Measured (ns)
   * - Pin
     - board driver and clkbuf_16 at the ref_clk pin (3G), the pin net
       alone (HD)
     - 0.32
     - 0.06
     - 0.32 / 0.06
   * - Divider
     - dfxtp_2, clock to output
     -
     - 0.75
     - 0.73
   * - Mux leg
     - NAND2
     - 0.13
     - 0.13
     - 0.13 / 0.12
   * - Join
     - NAND2 and clkinv_2
     -
     - 0.23
     - 0.22
   * - Root
     - output NAND2 of the vclk mux
     - 0.23
     - 0.23
     - 0.22
   * - Levels 3 and 2
     - clkinv_16 at the root
     - 0.45
     - 0.45
     - 0.48
   * - Levels 1 and 0
     - clkinv_16, 30% and 50% of the way to their loads
     - 0.80
     - 0.80
     - 0.80
   * - Leaf
     - leaf buffer or sdlclkp_4 gate copy, with their wires
     - 0.50
     - 0.50
     - 0.40
   * - Total with wires, derated by 1.05
     -
     - 2.55
     - 3.32
     - 2.46 / 3.19

The cells up to the root take 1.34 ns in HD, which leaves 2.16 ns for the
tree. Measured figures are the latest register of the layout that ships, the
routed layout of release 1.1 after ECO 1, with extracted parasitics, from the
clock edge script's stage table in the run record Release 1.2 sign-off (3G /
HD where they differ). The ECO resizes none of that register's cells, but
its level-1 inverter also drives a resized clkinv_8 and switches 24 ps
sooner. HD meets 3.5 ns at ss with 0.31 ns in hand, and the vclk
skew is 0.42 ns.

In scan_shift every tree carries scan_clk. Delay cells on the scan_clk input
of each early tree's scan leg, ahead of its mux, centre the vclk, aclk and
hclk trees from the scan_clk pin at ss, so the skew over all three stays
within 0.6 ns and the functional latencies stay as they are.


Timing budgets
==============

Setup is closed at ss_100C_1v60 and hold at ss and ff_n40C_1v95, in all three
modes, with 5% OCV on cells and 10% on the SRAMs, which have only a typical
view.

Delay-line read
---------------

The SRAM gives its read data after the falling edge of clk1, and the capture
register loads it at the next rising edge. The window is the measured low
phase of vclk at the SRAM (not half the nominal period) plus the skew to the
capture register. In 3G:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - Low phase, 13.468 / 2
     - 6.73
   * - SRAM clock to dout1 at 27.6 fF (typical view, +10%)
     - -0.58
   * - Capture setup at ss
     - about -0.1
   * - Setup uncertainty
     - -0.40
   * - Wire under 150 um
     - about -0.05
   * - Slack
     - about 5.6

The wire limit comes from the dout1 pin, whose largest load is 27.6 fF. The
capture flip-flop takes 1.6 fF, and routes on met2 to met4 take about
0.14 to 0.21 fF per um, so the captures must sit within about 150 um of
their pins. In HD the window is twice as long.

Ports
-----

Port timing is referenced to the exported clock at its pin, with the same
absolute figures at both rates, so the 3G figures are the binding ones.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Interface
     - Budget
     - Left for the block in 3G
   * - rx_data, rx_valid, rx_format
     - in 6.0 ns after rx_vclk
     - 13.468 - 6.0 - 0.404 = 7.06 ns to the input registers, less the
       delay from the tree leaf to the rx_vclk pin
   * - tx_data, tx_valid, tx_format
     - out 5.4 ns before tx_vclk
     - 13.468 - 5.4 - 0.404 = 7.66 ns from the tree leaf through the output
       registers to the pins
   * - TDM (aclk)
     - 16 ns each way
     - 40.690 - 16 - 1.221 = 23.5 ns
   * - AHB-Lite (hclk)
     - in 11 ns, out 10 ns
     - 20 - 11 - 0.6 = 8.4 ns in, 20 - 10 - 0.6 = 9.4 ns out

Every port is driven by a sky130_fd_sc_hd__buf_4 and loaded with 20 fF, and
hold is checked with 0 ns external delay.


Test
====

Every functional register is a scan flip-flop, except the clock muxes'
enables and the divider. There are eight chains, on scan_in[7:0] and
scan_out[7:0]. No chain crosses a clock domain, and none ends on the first
stage of a synchronizer. The chains are split among vclk, aclk and hclk by
register count after synthesis and stitched by location after the first
global placement: six vclk chains of 1,134 to 1,136 flops, one aclk chain of
344 and one hclk chain of 266. ECO 2 adds two hclk flops to the hclk chain
(268), next to the nearest flop of that chain; its two new ref_clk flops stay
off the chains with the other ref_clk registers of the clock roots. In scan_shift every clock root takes
scan_clk, clock gates are opened by scan_en, and the SRAMs' chip selects are
held inactive. The project's shift simulation passes a pattern through every
chain.


Bench figures
=============

The top-level testbench prints figures that the sign-off goals read:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Figure
     - Bound
     - Meaning
   * - latency_cycles
     - exactly 400
     - port-to-port latency measured by every run, which fails itself on
       any word not at 400
   * - video_words_per_cycle
     - at least 1.0
     - workload run, tx_valid words over the cycles from the first to the
       last, with rx_valid high throughout
   * - interp_taps
     - 8 to 32
     - INTERP_TAPS read from CONFIG
   * - resample_cycles
     - at most 773, and at most 16 per tap
     - largest span from the first to the last multiplier issue in a 48 kHz
       period, plus one, read from RESAMPLE


Estimates
=========

The planned size is 31,000 placed cells at INTERP_TAPS = 32 (31,065 in the
third sign-off run at RTL freeze). The size limit of 62,000 cells is twice
that, because synthesis settings alone move the count by half. The outline
was frozen at RTL freeze at a die of 3215.86 x 1460.64 um, and every later
layout keeps it.

The SRAMs have only a typical Liberty view (tt, 1.80 V, 25 C), which is used
at every corner with 10% OCV. Every figure that passes through an SRAM pin
(the read budgets above, slack into and out of the SRAMs, SRAM power) is
therefore an estimate, as is the 5 mW per SRAM taken for the IR drop. The
cell area, the fixed-cell delays of the clock path and the register counts
per domain are estimates until the first synthesis and placement, and the
figures marked "not yet measured" are open.


Compact derivative
==================

Release 2.0 adds a derivative, ``cowrie_aed_compact``. It is the function
of release 1.3.1, the frozen RTL with ECO 2's patches, laid out from its own
synthesis on a smaller outline. Top module, clocks, modes, ports, pin edges
and order, constraints and targets are the block's. So are its sign-off
limits, except that a die of at most 3,300,000 um2 with a width over height
of 2.15 to 2.25 replaces the frozen outline of section `Estimates`_. The
layout runs the block's flow scripts with the settings in flow/compact.tcl,
which override the block's, and ``make compact`` builds it in build/compact.

Figures below that are not marked as estimates come from the derivative's
first synthesis and placement (run record *Compact derivative: first
synthesis and outline*), from its trials of floorplan and clock tree rules
(run record *Compact derivative: floorplan and clock tree trials*), or from
the block's runs named beside them. The figures of the derivative's routed
layout and the open items of release 2.0 are given in its run records and
in the README (section Targets and results).

Outline
-------

The outline is a 2.2:1 rectangle from west to east, sized so that the
standard cells, scan flip-flops included, and the six SRAMs fill 65% of the
core at the first placement. It is set from the first synthesis (26,766
cells, 7,454 of them registers) and frozen as 5,788 sites by 440 rows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells of the first synthesis
     - 318,892 um2
   * - Scan flip-flops in place of plain ones
     - 46,706 um2 more
   * - Six SRAMs
     - 1,707,231 um2
   * - Total
     - 2,072,829 um2
   * - Core at 65%
     - 2,072,829 / 0.65 = 3,188,968 um2
   * - Die at 2.2:1, with the block's margins of 10.12 and 10.88 um
     - about 2,683 x 1,219 um
   * - Core, rounded down to sites and rows
     - 5,788 x 440 = 2,662.48 x 1,196.80 um (3,186,456 um2, 65.05%)
   * - Die
     - 2,682.72 x 1,218.56 um = 3,269,055 um2, 2.202:1

The die limit is close. The largest 2.2:1 outline under it, with the same
margins, has a core of 5,817 sites by 442 rows (2,675.82 x 1,202.24 um) and a
die of 2,696.06 x 1,224.00 um (3,299,977 um2). At 65% that core holds
383,800 um2 of standard cells with their scan flip-flops, against 365,598 um2
from the first synthesis and about 366,100 um2 at the block's first
placement (45.09% of its core of 3,195.62 x 1,438.88 um). A later netlist
that needs more than 383,800 um2 takes that largest outline, and its
utilization rises above 65% (design review D1). The die limit is a sign-off
limit and 65% a sizing target, so the 65% gives way.

The utilization check takes the core from the rows, each row one site
(2.72 um) tall, so it reads the whole 2,662.48 x 1,196.80 um (design review
D7). On the first global placement it reads 65.07%, and about 65.4% after
repair. The placer's own figure after repair, 66.6%, also counts the 18,800
tap cells. The worst setup slack at placement with ideal clocks is
-0.44 ns, against -0.50 ns at the block's same stage.

Floorplan
---------

The SRAMs keep the block's three columns of two in data-flow order, with
the same orientations (section `SRAM placement`_), so each read port faces
the spine and each write port an outer band. The free width is 2,662.48 -
3 x 683.1 = 613.2 um and the free height 1,196.80 - 2 x 416.54 = 363.7 um.
They are shared out by what has to pass through each region, not in equal
parts.

* The column channels are 70 um, the 60 um minimum plus the two 5 um halos,
  because little more than the buses between the spine and the outer rows
  passes through them (section `Routing capacity`_). Rounding to sites gives
  69.92 um from SRAM to SRAM, which the floorplan script checks against the
  60 um minimum.
* The outer bands share the remaining 473.2 um in the ratio of their units'
  placed area in release 1.3.1, 68.8k um2 in the west (front end, parser,
  BCH decoder and de-embed FIFOs) and 85.6k um2 in the east (embedder, embed
  FIFOs and TDM transmitter). That gives 211 and 262 um.
* The north and south bands are set at 92 and 88 um, the south one for the
  AHB registers (about 20,000 um2) and the clock root, the north one for
  DL0's write bus, which runs along it through the resampler's banks. The
  script then moves each SRAM row's top edge onto the 6.9 um grid, towards
  the spine, which makes them 95.98 and 90.88 um. Release 2.0 set the north
  band at 76 um (82.18 um), and its horizontal wires overflowed above DL0
  (section `Release 2.1: causes and fixes`_).
* The spine takes the rest, 176.86 um (190.66 um in release 2.0), under half
  of the block's.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Region
     - Derivative (um)
     - Block (um)
     - Placed area (um2)
     - Contents at the first placement
   * - West band
     - 211.14
     - 382.26
     - 49.7k (6.4k)
     - rx pins, BCH decoder
   * - West column channel
     - 69.92
     - 190.90
     - 0.5k for both (1.5k)
     - delay-line write buses, de-embed read addresses
   * - East column channel
     - 69.92
     - 190.90
     -
     - embed FIFO write buses, delay-line read addresses
   * - East band
     - 262.20
     - 382.26
     - 69.4k (0.1k)
     - half the embedder, TDM transmitter, tx pins
   * - North band
     - 95.98
     - 103.46
     - 59.5k (0.2k)
     - TDM pins, part of the resampler
   * - Spine
     - 176.86
     - 397.66
     - 164.8k (362.8k)
     - read captures, front end, parser, FIFO logic, the rest of the
       resampler and embedder
   * - South band
     - 90.88
     - 104.68
     - 32.1k (35.0k)
     - AHB registers, clock root, ref_clk and test pins

The placed area is that of the derivative's placement in release 2.0 (north band at 82.18 um), 376.0k um2 in all,
with release 1.3.1's routed layout (406.0k um2) in brackets. In the block
nine tenths of the logic sat in the spine and the outer bands stayed nearly
empty. In the derivative the spine holds less than half, and the BCH
decoder, half of the embedder and nearly half of the resampler move out to
the bands. Note that about 37% of the area belongs to cells with no unit in
their name (unnamed cells from synthesis and the repair buffers), so the
unit figures behind the band ratio cover only part of the logic.

No placement region is used. Two kinds were tried: one that held the
resampler's sample banks in the north band over the west and centre
columns, and one for each SRAM that held its read captures within 40 um of
its read port. Both pulled logic away from where the placer had put it for
timing. They cost placement slack and left more gate copies on long wires
from their level-0 inverter, so the clock tree came later, not earlier.

Pins
----

The pins keep their edges and their order within each group, and the
floorplan script places them on the new outline, so their positions move
with it. ref_clk moves as well. In the block it enters the south edge in
line with the channel west of DL1. In the derivative it enters in line with
the channel east of DL1, between DL1 and EM1, because the vclk sinks' centre
lies east of the die's middle (x = 1,433 um at the first placement, with the
middle at 1,341 um). From the east channel 99% of the sinks lie within
2,262 um of the pin, and from the west channel within 2,676 um.

The test pins stay west of ref_clk and the AHB-Lite pins east of it. In
the block the AHB-Lite region starts 200 um west of the die's centre. In the
derivative that point lies west of ref_clk, so the region starts 20 um east
of ref_clk instead, at 1,712 um. The test pins take the edge from 100 um to
20 um west of ref_clk.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Edge
     - Pins
     - Derivative (um)
     - Block (um)
   * - West
     - rx_data, rx_valid, rx_format, rx_vclk
     - y 496.7 to 555.2
     - y 597.4 to 655.9
   * - East
     - tx_data, tx_valid, tx_format, tx_vclk
     - y 571.5 to 630.0
     - y 616.4 to 674.9
   * - North
     - aclk, arst_n and the TDM pins
     - x 1,484.7 to 1,491.1
     - x 1,458.0 to 1,464.4
   * - South
     - ref_clk, in line with the channel east of DL1 (block: west of DL1)
     - x 1,692.57
     - x 1,170.93
   * - South
     - vrst_n and the test pins
     - x 1,237.2 to 1,254.7
     - x 1,129.5 to 1,147.0
   * - South
     - hclk, hresetn, the AHB-Lite pins and irq
     - x 1,712.8 to 1,793.8
     - x 1,417.5 to 1,498.5

The derivative's positions are those of release 2.1's routed layout. The
floorplan script gives each group its region of the edge, and the pin placer
sets each pin within it, so the positions move with the placement (release
2.0 had rx at y 517.1 to 575.6, tx at y 594.7 to 653.1 and the test pins at
x 1,280.4 to 1,297.9).

Routing capacity
----------------

The SRAMs block met1 to met4, so signals cross a row of SRAMs only in the
column channels and the outer bands, and pass between the west and east
ends only in the spine and the north and south bands. The kit's pitches are
0.34 um on met1, 0.46 um on met2, 0.68 um on met3 and 0.92 um on met4, with
met1 and met3 horizontal.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region and direction
     - Layers
     - Derivative tracks
     - Block tracks
   * - Column channel, north to south
     - met2 / met4
     - 152 / 76
     - 415 / 207
   * - Spine, west to east
     - met1 / met3
     - 520 / 260
     - 1,169 / 584
   * - North band, west to east
     - met1 / met3
     - 282 / 141
     - 304 / 152
   * - South band, west to east
     - met1 / met3
     - 267 / 133
     - 307 / 153

The grid takes part of these. Each met4 strap pair (two 1.6 um straps,
1.6 um apart, every 40.48 um) takes about 6 met4 tracks. Its via stacks down
to the met1 rails put a 1.6 x 0.48 um pad on met2 and met3 at the rails,
which take about 9 met2 tracks under the pair and about half the met3
tracks where the pair crosses them. The west column channel holds two pairs
and the east channel one, which leaves about 134 met2 and 64 met4 tracks in
the west channel and about 143 and 70 in the east. In the spine about 130
met3 tracks run through from end to end, against about 290 in the block, and
met1 is mostly taken by the cells in the rows. These are estimates.

The widest buses are these:

* Each column channel segment, between the two SRAMs of a row, carries the
  write port of the SRAM to its east (din0, wmask0, addr0, csb0 and web0,
  47 signals) between the spine and the outer band, and the read address
  and select of the SRAM to its west (8 signals that leave through the
  channel or the outer edge). The west channel thus carries the 64-bit
  delay-line word to DL0 and DL1 in two halves of 32 bits, and the east
  channel the embed FIFOs' write buses. About 55 of some 200 tracks are
  needed in each segment.
* In the spine, the 64-bit delay-line word runs from its captures beside
  the read ports to the embedder, on 64 of the 130 met3 tracks, and the
  de-embed read data (64 bits) runs to the resampler. The 40-bit video words
  enter and leave in the outer bands, at the spine's height.

The spine is therefore the tightest region, and the router takes met1 and
the north and south bands for what met3 cannot carry there. At the first
placement the estimated wire length is 1.30 x 10^6 um, against
1.16 x 10^6 um for the block (11% more, because the logic is spread into
the bands), and the placer rates its most congested 1% of the die about as
the block's. Global routing's congestion report and sign-off's routing
check give the routed figures.

Clock tree
----------

The vclk tree keeps the block's targets at ss, tt and ff: an insertion
delay of at most 3.5 ns from the ref_clk pin, HD included, a skew of at most
0.6 ns, and high and low phases of at least 6.7 ns at each register, clock
gate, SRAM clock pin and exported port. HD at ss remains the hard case.

The smaller die does not shorten the tree. In the block the registers sat
in the spine and the south band, and in the derivative they are spread over
all the bands. Their distances along x and y from the ref_clk pin, in line
with the channel west of DL1 as at the first placement, are these:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Distance from the ref_clk pin
     - Derivative, first placement
     - Release 1.3.1, routed
   * - Median register
     - 1,374 um
     - 1,245 um
   * - 90th percentile
     - 2,281 um
     - 1,845 um
   * - Farthest register
     - 2,783 um (resampler bank, north band over EM0)
     - 2,195 um (CRC regenerator output, east band)

The clock tree script builds the block's tree from the sinks up: leaf
buffers and clock gate copies among their registers, then four levels of
clkinv_16 inverters, of which the top one stands beside the root NAND, so
every sink passes the same five cells below the root. The derivative's
settings change the root, the top, the loads of each level and where early
branches are held back.

The root stands at the pin. At the first placement the placer had drawn the
vclk mux about 530 um away from the divider at the ref_clk pin, towards the
middle of its sinks. The divider's output then crossed that distance bare
and took 0.76 ns more in the ref_div2 leg than in the block. Before it
builds the tree, the script therefore moves the vclk mux beside the ref_clk
pin, with the divider's loads, the pin's registers and the registers that
these cells clock, as the block keeps it (section `SRAM placement`_).

The top takes one inverter. Under the block's rule a driver takes a group
only while its estimated load stays within 420 fF, and a top above an even
number of inverter levels is a clkbuf_16, so that the leaves see the clock's
own polarity. With the registers spread over the whole core, the first trial
split the level above level 0 in two and then took a clkbuf_16 on top. That
fifth stage takes 0.30 to 0.43 ns at ss (doc/clock_cells.txt, 80 to 150 fF),
the whole of the block's HD margin of 0.31 ns. In the derivative, once one
more inverter gives the leaves the clock's own polarity, that inverter takes
the whole level below it as the top, provided their estimated load is within
3,000 fF. The estimate counts the wire to where the level-2 inverters were
built, but they then stand beside the top at the root, so the top's own net
stays short. The tree thus keeps four inverter levels.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 12 24

   * - Level
     - Cells
     - Load limit (fF)
     - Block (fF)
     - Placement
   * - Leaf
     - clkbuf_16, clkbuf_8 or clkbuf_4 leaf buffer, sdlclkp_4, sdlclkp_2
       or sdlclkp_1 gate copy, sized for the 3G phase
     - 130, gate copies 25, within 200 um
     - 130, 25
     - at the centre of its registers
   * - 0
     - clkinv_16
     - 300
     - 340
     - half way from its driver to its loads
   * - 1
     - clkinv_16, early ones trimmed to clkinv_8 or clkinv_4
     - 200
     - 420
     - half way (block 30%)
   * - 2
     - clkinv_16
     - 550
     - 420
     - beside the top, at the root
   * - 3
     - one clkinv_16
     - all of level 2, 3,000 estimated
     - 420
     - beside the root NAND

Level 1 takes lighter groups than in the block, because the outer bands
spread each group's loads further, and it stands half way to its loads, so
that the two long nets from level 2 down to level 0 are of about equal
length. Level 2 stands at the root and takes larger groups, which keeps the
top's own load near the block's. Of the trials, these level loads and the
level-1 placement gave the largest gain in both insertion delay and skew.

The load limits of the leaf buffers and of levels 0 to 2 are scaled with
the distance of each group from the root, from 1.5 times the limit beside
the root to 0.75 times at the farthest sink. Branches near the root thus
take more load and come later, and far branches take less and come sooner.

Early branches are held back at level 1. A level-1 inverter whose leaves
come early takes clkinv_8, then clkinv_4, as long as its leaves stay at
least 0.10 ns ahead of the latest leaf of the tree and its own edge within
0.50 ns at ss. The level-0 clkinv_16 below it sharpens the edge again. The
block trims at level 0 with a 0.26 ns slew limit. In the derivative, weaker
inverters at level 0 left their leaves' 3G high phase up to 40 ps long at
ss, and made it depend more on the corner than a leaf's size can take back.

Hold is repaired after the tree with a margin of 0.25 ns, against 0.15 ns
in the block. In scan_shift the rx_data inputs reach the front end's first
stage at the west band's far end from the root, and routing took up to
0.19 ns of their hold margin at ff after the tree.

The tree stage reports the insertion delay and skew on estimated wires, and
the clock figures check (``make own-clock-figures-compact``) gives those of
the routed and extracted layout at each corner. Release 2.0's budget for
the insertion delay left out the constraints' 5% late derate on the cells,
and its routed layout missed 3.5 ns in HD at ss. Section `Release 2.1:
causes and fixes`_ gives the budget that replaces it.

3G phase
--------

The 3G high and low phases must stay at or above 6.7 ns at every sink and
port, at ss, tt and ff, which leaves 34 ps either way from the 6.734 ns of a
50% ref_clk (section `Duty cycle`_). The block met this with ECO 1 on its
routed layout. The derivative has no ECO stage, and its tree sizes the
leaves for the phase instead.

Once the clock pins are buffered, the clock tree script times each leaf
buffer and gate copy at ss on estimated wires. Each takes the cell of its
own kind (clkbuf_16, clkbuf_8 or clkbuf_4 for a leaf buffer, sdlclkp_4,
sdlclkp_2 or sdlclkp_1 for a gate copy) whose 3G high phase at its output
lies nearest 6.734 ns, but no cell that makes its rising edge more than
30 ps later than the cell it has. Every leaf buffer starts as a clkbuf_16,
because the block's rule of smaller cells for light loads is not used. A
leaf's rise minus fall delay depends on its cell, its load and its input
edge (doc/clock_cells.txt), while its delay changes little between sizes,
so each leaf is timed rather than sized by a rule. The sizing waits for the
pin buffers because the bare nets from the pins shift every branch's phase
alike.

The first trial made ECO 1's resizes into rules by cell type: every leaf
buffer a clkbuf_16, and every level-0 inverter over gate copies a clkinv_8.
The slower edge of the clkinv_8 gave the heavily gated branches high phases
of 6.80 ns at ss, while the leaves under clkinv_16 sat at 6.65 ns. No rule
by cell type can centre both, so neither rule is kept, and level 0 stays
clkinv_16.

No phase stage follows routing. A stage that tried every leaf in each of
its sizes on the routed layout, at ss, tt and ff, found no sizes that bring
every phase up to 6.7 ns, so it was dropped. With these rules some
registers stayed short of 6.7 ns in release 2.0, in the high phase at ss and
in the low phase at tt and ff.

The clock edge check (``make own-clock-edges-compact``) measures the phases
at each sink of the routed and extracted layout at each corner, and its
figures decide. Its shortest high and low phases also give the duty-cycle
error of ref_clk at the pin that the layout tolerates, the smaller of their
margins over 6.7 ns, at each corner. Release 1.3.1 tolerates 4 ps at ss,
10 ps at tt and 14 ps at ff. The integration notes must give the
derivative's margins beside these, and a negative margin means that even a
50% ref_clk leaves that phase short.

Delay-line read wires
---------------------

The dout1 wires run from each read port to its captures in the spine in
both layouts, so they do not get shorter with the die. Their bound is the
macro's largest dout1 load, 27.56 fF, the last point of its delay table. A
capture flip-flop's D pin takes 1.6 fF, and the wire takes about 0.215 fF
per um on met3 and 0.137 fF per um on met2, which allows about 120 um of
met3 or 190 um of met2. A 150 um route on met3 comes to about 33.8 fF, so
the 150 um of section `Delay-line read`_ holds on met2 only. Each dout1 net
is therefore planned at no more than 24 fF, which leaves 3.6 fF for
extraction (design review D2).

No placement region holds the captures at their ports, because the trial of
such regions cost placement slack and made the tree later. The placer sets
them by timing, and where repair puts a buffer on a dout1 net, that net ends
at the buffer and the read path takes the buffer and the rest of the wire.
In the derivative's first placement the longest dout1 net, on EM0, has a
half perimeter of 108 um, almost all of it north to south, and the longest
of the delay line's has 92 um. At 0.215 fF per um all the way the former
comes to 24.8 fF, over the 24 fF planned, and to about 16.5 fF with its
vertical run on met2 (estimates). In release 1.3.1's routed layout the
longest half perimeter is 84 um. The read window and its slack stay as in
section `Delay-line read`_.

Sign-off's electrical check tests the capacitance of all 192 dout1 nets at
ss in func_3g. The dout1 load check (``make own-dout1-load-compact``) reads
each net's extracted wire and pins against 27.56 fF and the planned 24 fF,
and the derivative's run record gives the worst of them.

Power grid
----------

The grid is the block's, with met1 rails, met4 straps every 40.48 um and
met5 straps every 27.2 um, fed at the west and east ends of the met5
straps. The derivative's 1,196.80 um core holds 44 met5 straps per net
(176 feed points), against 53 in the block. A strap across the 2,682.72 um
die has 0.0285 x 2682.72 / 1.6 = 47.8 ohm, and with 44 in parallel, fed from
both ends, the net's effective resistance is 47.8 / 44 / 8 = 0.136 ohm. The
block's is 57.3 / 53 / 8 = 0.135 ohm. At a fixed aspect ratio and strap
pitch the strap length and the strap count scale together, so the met5
share of the drop is the block's for the same current. Release 1.3.1's
sign-off gives 90.1 mW, about 50 mA, which makes 6.8 mV on met5 (estimate).

The denser rows carry more current per length of met1 rail between met4
straps, so the local share of the drop grows (not estimated). Release 1.3.1
measured 7.27 mV (0.40%) on VPWR against a limit of 54 mV (3% of 1.80 V),
with each SRAM at 5 mW, so the grid is kept as it is. Sign-off's IR check
gives the derivative's drop per rail, and ``make own-ir-drop-compact`` reads
it against 3%.

Modes and test
--------------

Nothing changes in function or constraints. func_3g, func_hd and
scan_shift use the block's constraint files, with the same clocks, case
analysis, uncertainties and port budgets. The delay cells that centre the
vclk, aclk and hclk trees in scan_shift are chosen again by the clock tree
script for the derivative's trees.

The scan chains are stitched again by location on the derivative's first
global placement. There are eight, with the same domains on the same scan
pins and the same lengths as in release 1.3.1:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chain
     - Domain
     - Flip-flops
     - Release 1.3.1
   * - scan_in[0], [1], [3], [5], [6]
     - vclk
     - 1,136 each
     - 1,136 each
   * - scan_in[7]
     - vclk
     - 1,134
     - 1,134
   * - scan_in[4]
     - aclk
     - 344
     - 344
   * - scan_in[2]
     - hclk
     - 268
     - 268

The order of the flip-flops along each chain follows the new placement, so
the block's scan patterns do not apply to the derivative. The shift
simulation (``make own-scan-shift-compact``) passes a pattern through each
chain of the derivative's netlist.

Hand-off views
--------------

The hand-off views of the derivative name the cell ``cowrie_aed_compact``
in the GDS top cell, the LEF macro, the Liberty cell, the netlist module and
the SPEF design, so that a library can hold both releases (design review
D3). The top module stays ``cowrie_aed`` for synthesis, equivalence and
sign-off. The chip takes the derivative's LEF, since the pins move with the
outline.

Release 2.1: causes and fixes
-----------------------------

Release 2.0 missed the insertion delay in HD at ss (3.625 ns against
3.5 ns) and the 3G phase at the registers (high phase 6.684 ns at ss, low
phase 6.691 ns at tt and 6.692 ns at ff, against 6.7 ns). Its hand-off model
of func_hd at ss read tx_valid 59.5 ps from the flat netlist, against 50 ps,
and its global routing left 46 to 95 tracks of overflow. Release 2.1 keeps
the RTL, constraints, limits and die, and changes the derivative's floorplan
bands, placement, clock tree, routing settings and hand-off models. The run
records *Compact derivative: causes of the clock misses* and *Compact
derivative: release 2.1 trials* give the figures.

Insertion delay
~~~~~~~~~~~~~~~

``scripts/clock_path_stages.tcl`` follows the latest vclk register back to
the ref_clk pin on the extracted layout and gives each cell's delay and the
delay of the wire behind it. Its cell delays are nominal, and the clock
figures check adds the constraints' 5% late derate on cells, so release
2.0's path adds up to 3.48 ns of the 3.625 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Release 2.0 (ns)
     - Block (ns)
     - Cause of the difference
   * - Pin wire and divider
     - 0.876
     - 0.796
     - a heavier ref_clk net and divider load
   * - Mux legs, join and root NAND
     - 0.553
     - 0.563
     - none
   * - Level 3 (top) and its net
     - 0.277
     - 0.212
     - five level-2 loads against three
   * - Level 2 and its net
     - 0.465
     - 0.284
     - seven level-1 loads over 814 um, driven from the root
   * - Level 1 and its net
     - 0.350
     - 0.438
     - lighter groups
   * - Level 0 and its net
     - 0.443
     - 0.370
     - 0.223 ns in the wire, which runs 790 um on met1 and met2
   * - Leaf
     - 0.515 (sdlclkp_2)
     - 0.385 (clkbuf_16)
     - a gate copy made weaker by the phase rule
   * - Total
     - 3.480
     - 3.048
     -

The router keeps a clock net on met3 and met4 only where the net reaches no
register or clock gate pin. Every level-0 net reaches gate copies, so in
release 2.0 the tree's nets ran 2.0 mm on met1 and 5.1 mm on met2, at about
0.9 ohm per um against 0.16 ohm per um on met3 and met4. The tree stage
priced those nets on met3 and met4, which is most of the 0.12 to 0.18 ns by
which its estimate fell short of the extraction. The long wire also slows
the edge at the leaf, which lengthens the leaf's own delay.

A second cause lay in legalization. The tree script places each inverter
half way from its driver to its loads, and at 65% the legalizer then moved
level-0 and level-1 inverters up to 217 um, most of them off points that lie
over an SRAM.

3G phase
~~~~~~~~

``scripts/clock_stages.tcl`` splits each sink's high-phase change into the
stages from the pin, and ``scripts/clock_phase_by_leaf.py`` groups the sinks
by leaf cell. In release 2.0 the mean lay within 11 ps of 6.734 ns at every
corner, and the spread was 88 ps at ss, 82 ps at tt and 70 ps at ff against
the window of 68 ps. The mux took 28 to 40 ps off the high phase of every
sink, the inverter levels spread it by up to 25 ps, and the leaves most.
Gate copies sat about 30 ps below the leaf buffers at ss and 12 to 15 ps
above them at tt and ff. The leaves at either end of the spread could not be
moved further, because the strongest cell was already in place or because a
weaker one would have broken the slew limit or made the leaf the latest.

Fixes
~~~~~

All of these are settings of flow/compact.tcl, and the block's layouts do
not change.

* Trunk layers. The root net and every inverter level's net stay on met3
  and met4 (``vclk_trunk_layers``), apart from the way into a pin. The
  routed tree then has 8 um of met1 and 161 um of met2 in the first trial.
* Estimates. The tree and routing stages estimate wires with the slow
  corner's extraction rules (``estimate_rules``), and the global routing
  stage writes each corner's estimate as SPEF for the clock checks.
* Held sites. Each inverter of the tree takes the free site nearest its
  planned point within 100 um of rows and keeps it while the other cells are
  legalized (``vclk_hold_sites``). This took 0.08 ns off the insertion delay
  in the trials.
* Phase centre. The buffer behind the ref_clk pin carries the 3G leg of the
  mux alone, so its cell moves every sink's 3G phase alike without touching
  HD. A buf_12 there (``ref_clk_buffer_cell``) centres the phases at ss.
* Leaves. A leaf far ahead of the latest may take a weaker cell for the
  phase up to the latest leaf's arrival (``vclk_phase_guard``), and a leaf
  for which no cell meets the limits keeps its own.
* Floorplan and routing. The north band is 92 um (95.98 um after the grid
  snap), keep-outs of 40% over 40 um stand in front of the SRAM read ports
  during global placement (``sram_port_keepouts``), and global routing keeps
  less of each layer free (``routing_adjustments``); see `Global routing`_
  below.

The first trials also gave the 34 trunk nets above level 0 wires of twice
the width at twice the spacing. On release 2.1's floorplan the trial without
them came 81 ps earlier at the latest sink (3.446 against 3.527 ns,
extracted) and left 15 tracks of overflow against 25, so no wider wire is
used.

Budgets and pass criteria
~~~~~~~~~~~~~~~~~~~~~~~~~

At the constraints' late derate of 1.05 on cells, 3.5 ns allows 3.33 ns of
nominal delay. The pin, divider, mux and root NAND take 1.43 ns, which leaves
1.90 ns for the tree from the root to the latest register, against 2.05 ns in
release 2.0. On the trials' global routes the estimate lay between 52 ps
below and 21 ps above the extracted figure at the latest sink, so a trial is
taken forward when its global-route estimate of the HD insertion at ss is
within 3.45 ns.

Each trial is judged on its global routes by the clock figures check in
func_hd at ss and the clock edge check in func_3g at ss, tt and ff, both on
the estimated SPEF of each corner, and by the overflow of global routing. It
passes with an HD insertion within 3.45 ns, a skew within 0.6 ns, every 3G
phase at or above 6.7 ns at each corner and no overflow. The run record gives
each trial's figures, and the same checks on the extracted layout after
detailed routing.

The phase budget is the window of 68 ps for the registers' spread at each
corner. The trials reached spreads of 75 to 91 ps at ss, 50 to 54 ps at tt
and 43 to 48 ps at ff, so tt and ff can meet 6.7 ns once the phases are
centred, and ss cannot. At ss the best centring leaves the registers about
6 ps short on both phases.

Global routing
~~~~~~~~~~~~~~

In release 2.0 the overflow lay in the north band over DL0's write port (24
tracks), in the south band at the east channel's mouth (9), and at the read
ports of DE0, DL1 and DE1 (11). It was nearly all horizontal, on met1 and
met3, and 242 of the 245 overflowing gcells in eight runs lay on or beside a
met4 strap pair, whose via stacks down to the rails block met1 to met3 every
40.48 um. At DE0's read port no read bus crossed the mouth. The
interpolator's read logic stood there at 27 signal pins per 100 um2, twice
the spine's mean.

The fixes are the wider north band, the read-port keep-outs, which bring
DE0's mouth to 14 pins per 100 um2, and a lower reserve of met1 to met4 in
global routing. The run record gives the overflow of each trial, and the
detailed router's violations after it.

Hand-off model
~~~~~~~~~~~~~~

In func_hd the forwarded clocks leave through the divider, and the hand-off
script measured their arcs from ref_clk once, with no slew on the pin. The
divider's delay grows with the slew of its clock edge, and the constraints'
driver gives the derivative's ref_clk net 0.105 ns at ss (the block's
0.085 ns). The model's tx_vclk came 51 ps early, and tx_valid's hold slack
read 59.5 ps away from the flat netlist. The arcs are now timed at seven
slews and five loads and written as tables, and the largest difference on
release 2.0's layout falls to 21.2 ps (the block's from 49 ps to 12.3 ps).
