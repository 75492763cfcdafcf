====================
Cowrie-AED interface
====================

This document gives everything that you can see at the ports and registers
of Cowrie-AED, so that you can connect the block and verify it. How the
block works inside is in *Cowrie-AED specification*, which the sections
named below refer to.


Ports
=====

Timing figures are the specification's limits. Input delays are the latest
arrival after the clock edge at the named pin, output delays are the time
that the receiver needs before its next edge, and every minimum (hold) delay
is 0 ns. Every port is taken as driven by a sky130_fd_sc_hd__buf_4 and
loaded with 20 fF.

Video (west and east)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 6 6 10 22 44

   * - Port
     - Dir
     - Width
     - Clock
     - Timing
     - Description
   * - rx_vclk
     - out
     - 1
     - clock
     - vclk at the pin
     - vclk forwarded to the receive PHY, 74.25 MHz in 3G, 37.125 MHz in
       HD, high and low phases at least 6.7 ns
   * - rx_data
     - in
     - 40
     - rx_vclk
     - input 6.0 ns
     - two sample pairs, {Y1, C1} in 39:20 and {Y0, C0} in 19:0, Y above
       C in each, pair 0 first in time
   * - rx_valid
     - in
     - 1
     - rx_vclk
     - input 6.0 ns
     - rx_data holds a word
   * - rx_format
     - in
     - 2
     - rx_vclk
     - input 6.0 ns
     - 00 no signal, 01 SMPTE 292 (HD), 10 SMPTE 424 Level A (3G),
       11 reserved
   * - tx_vclk
     - out
     - 1
     - clock
     - vclk at the pin
     - vclk forwarded to the transmit PHY, as rx_vclk
   * - tx_data
     - out
     - 40
     - tx_vclk
     - output 5.4 ns
     - the word of rx_data 400 cycles earlier, with the HANC and CRC words
       changed by the embedder, same packing
   * - tx_valid
     - out
     - 1
     - tx_vclk
     - output 5.4 ns
     - rx_valid 400 cycles earlier, held at 0 during and after vrst_n until the
       first new word arrives
   * - tx_format
     - out
     - 2
     - tx_vclk
     - output 5.4 ns
     - rx_format 400 cycles earlier, 00 while tx_valid is forced low

Audio (north)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 6 6 10 22 44

   * - Port
     - Dir
     - Width
     - Clock
     - Timing
     - Description
   * - aclk
     - in
     - 1
     - clock
     - 24.576 MHz
     - audio clock, asynchronous to every other clock
   * - arst_n
     - in
     - 1
     - async
     - low for at least 4 aclk cycles (163 ns)
     - audio reset, active low
   * - tdm_din
     - in
     - 2
     - aclk
     - input 16 ns
     - two TDM8 streams in, channels 0 to 7 on bit 0 and 8 to 15 on bit 1,
       sampled at the rising edge of tdm_bclk
   * - tdm_bclk
     - out
     - 1
     - aclk
     - output 16 ns
     - aclk / 2, registered, low in even aclk cycles of the frame
   * - tdm_fsync
     - out
     - 1
     - aclk
     - output 16 ns
     - high during the first bit of slot 0
   * - tdm_dout
     - out
     - 2
     - aclk
     - output 16 ns
     - two TDM8 streams out, channels as tdm_din, changing at the falling
       edge of tdm_bclk

The TDM slot format is in the specification, section TDM format.

Control and clocks (south)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 6 6 10 22 44

   * - Port
     - Dir
     - Width
     - Clock
     - Timing
     - Description
   * - ref_clk
     - in
     - 1
     - clock
     - 74.25 MHz, 50% duty cycle
     - reference from the genlocked VCXO, used as vclk in 3G and divided by two in HD
   * - vrst_n
     - in
     - 1
     - async
     - low for at least 8 ref_clk cycles (108 ns)
     - video reset, active low
   * - hclk
     - in
     - 1
     - clock
     - 50 MHz
     - AHB-Lite clock
   * - hresetn
     - in
     - 1
     - hclk
     - input 11 ns, low for at least 2 hclk cycles (40 ns)
     - AHB-Lite reset, active low, asserted and released in step with hclk
   * - hsel
     - in
     - 1
     - hclk
     - input 11 ns
     - slave select
   * - hready
     - in
     - 1
     - hclk
     - input 11 ns
     - previous transfer complete
   * - hwrite
     - in
     - 1
     - hclk
     - input 11 ns
     - 1 for a write
   * - haddr
     - in
     - 12
     - hclk
     - input 11 ns
     - byte address, bits 11:2 select the register
   * - htrans
     - in
     - 2
     - hclk
     - input 11 ns
     - IDLE, BUSY, NONSEQ, SEQ
   * - hsize
     - in
     - 3
     - hclk
     - input 11 ns
     - must be 010 (word)
   * - hwdata
     - in
     - 32
     - hclk
     - input 11 ns
     - write data, in the data phase
   * - hreadyout
     - out
     - 1
     - hclk
     - output 10 ns
     - low only in the first cycle of an ERROR response
   * - hresp
     - out
     - 1
     - hclk
     - output 10 ns
     - 1 for ERROR
   * - hrdata
     - out
     - 32
     - hclk
     - output 10 ns
     - read data
   * - irq
     - out
     - 1
     - hclk
     - output 10 ns
     - level, high when any bit of IRQ_STATUS and IRQ_ENABLE are both 1
   * - scan_clk
     - in
     - 1
     - clock
     - 25 MHz
     - scan shift clock
   * - test_mode
     - in
     - 1
     - static
     - input 11 ns
     - 1 switches every clock root to scan_clk and holds every reset
       inactive
   * - scan_en
     - in
     - 1
     - scan_clk
     - input 11 ns
     - 1 shifts the chains
   * - scan_in
     - in
     - 8
     - scan_clk
     - input 11 ns
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - output 10 ns
     - chain outputs

Video and TDM timing applies in func_3g and func_hd, with the same absolute
figures at both rates. In scan_shift every input is timed at 11 ns and every
output at 10 ns against scan_clk.


AHB-Lite transfers
==================

The slave takes a transfer in the address phase when hsel, hready and
htrans[1] (NONSEQ or SEQ) are all 1. IDLE and BUSY transfers get a zero-wait
OKAY and do nothing. Every access must be a word (hsize = 010). haddr[1:0]
are not decoded, since an AHB-Lite master never issues an unaligned word.

An OKAY transfer has no wait states: read data is on hrdata in the data
phase, and write data is taken from hwdata in the data phase and holds from
the next cycle, so a read right after a write to the same register returns
the new value. An ERROR response takes two cycles, the first with hreadyout
= 0 and hresp = 1 and the second with both 1. A transfer answered with ERROR
changes nothing, and a read answered with ERROR returns 0.

The response is ERROR for:

* a transfer whose hsize is not 010
* a write to COUNT_CLEAR while the vclk domain is in reset
* a write to DROP_CLEAR while the aclk domain is in reset.

Every other transfer is OKAY. A write to a read-only register or to an
unmapped address is ignored, and a read of an unmapped address or of a
write-only register returns 0. A domain counts as in reset for these rules
in exactly the cycles in which its STATUS bit (2 for vclk, 3 for aclk) reads
1, sampled in the address phase. While hresetn is asserted the slave drives
hreadyout = 1, hresp = 0 and hrdata = 0, and it takes a transfer in the
first cycle after the release.


Registers
=========

Every register is 32 bits, at a word address. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 14 44

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - none
     - 0x4341_4544
     - the characters "CAED"
   * - 0x004
     - CONFIG
     - RO
     - none
     - 0x0190_0520
     - [7:0] INTERP_TAPS (32), [15:8] REVISION (5), [24:16] latency in cycles (400)
   * - 0x008
     - CTRL
     - RW
     - hclk
     - 0x0009_0005 at power-up; after hresetn alone 0x0009_0004 in HD and
       0x0009_0005 in 3G (RATE keeps the running rate)
     - [0] RATE, [1] EMBED_EN, [2] DEEMBED_EN, [7:4] OWN, [26:16] CTL_LINE
   * - 0x00C
     - STATUS
     - RO
     - mixed
     - see below
     - [0] running rate, [1] locked, [2] vclk in reset, [3] aclk in reset,
       [7:4] groups present, [11:8] resampler locked groups
   * - 0x010
     - IRQ_STATUS
     - W1C
     - hclk
     - 0
     - [0] drop, [1] CRC error, [2] uncorrectable, [3] checksum,
       [4] truncated
   * - 0x014
     - IRQ_ENABLE
     - RW
     - hclk
     - 0
     - same bits as IRQ_STATUS
   * - 0x018
     - LINE
     - RO
     - vclk
     - 0
     - [12:0] words per line, [28:16] SAV word index
   * - 0x01C
     - RESAMPLE
     - RO
     - vclk
     - 0
     - [9:0] resample_cycles
   * - 0x020
     - CRC_ERR_Y
     - RO
     - vclk
     - 0
     - [15:0] lines with a Y-stream CRC error
   * - 0x024
     - CRC_ERR_C
     - RO
     - vclk
     - 0
     - [15:0] lines with a C-stream CRC error
   * - 0x028
     - ECC_CORRECTED
     - RO
     - vclk
     - 0
     - [15:0] packets with at least one corrected bit plane
   * - 0x02C
     - ECC_UNCORRECTABLE
     - RO
     - vclk
     - 0
     - [15:0] packets dropped as uncorrectable
   * - 0x030
     - CHECKSUM_ERR
     - RO
     - vclk
     - 0
     - [15:0] packets dropped for a wrong checksum
   * - 0x034
     - TRUNCATED
     - RO
     - vclk
     - 0
     - [15:0] packets that do not end before the SAV
   * - 0x038
     - PACKETS_IN
     - RO
     - vclk
     - 0
     - [15:0] audio data packets accepted by the de-embedder
   * - 0x03C
     - PACKETS_OUT
     - RO
     - vclk
     - 0
     - [15:0] audio data packets embedded
   * - 0x040
     - DROPPED
     - RO
     - aclk
     - 0
     - [15:0] TDM frames dropped at a full embed FIFO
   * - 0x044
     - COUNT_CLEAR
     - WO
     - vclk
     - none
     - [0] write 1 to clear the counters 0x020 to 0x03C
   * - 0x048
     - DROP_CLEAR
     - WO
     - aclk
     - none
     - [0] write 1 to clear DROPPED

The counters are 16 bits wide and saturate at 0xFFFF, where they stay until
they are cleared.

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - RATE
     - see text
     - requested rate, 1 = 3G, 0 = HD. The running rate follows it as
       described in section `Rate changes`_. hresetn alone leaves it at the
       running rate; at power-up, and when hresetn and vrst_n overlap, it
       is 1
   * - 1
     - EMBED_EN
     - 0
     - 1 lets the embedder replace, delete and append packets. With 0 the
       HANC leaves as it arrived
   * - 2
     - DEEMBED_EN
     - 1
     - 1 lets the decoder accept audio data packets. With 0 no packet is
       accepted, so every group goes absent and tdm_dout carries audio 0
       with V = 1. The decoder still checks every packet and counts
       ECC_CORRECTED, ECC_UNCORRECTABLE and CHECKSUM_ERR, while PACKETS_IN
       counts nothing
   * - 7:4
     - OWN
     - 0
     - bit g-1 set means group g is embedded from tdm_din
   * - 26:16
     - CTL_LINE
     - 9
     - line number on which new audio control packets are sent

The fields that the video path uses (EMBED_EN, DEEMBED_EN, OWN, CTL_LINE)
are passed to vclk through synchronizers. The first line that uses a new
value is not specified, so allow two lines after the write. EMBED_EN and OWN
are taken once per line, when that line's EAV enters the delay line, and
every packet of the line follows those values. Within a line,
each packet is left alone, replaced or marked deleted as a whole.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Meaning
   * - 0
     - running rate
     - the rate of vclk now, 1 = 3G
   * - 1
     - locked
     - the front end is locked to the incoming lines
   * - 2
     - vclk in reset
     - the vclk domain is in reset
   * - 3
     - aclk in reset
     - the aclk domain is in reset
   * - 7:4
     - groups present
     - bit g-1: group g had an accepted packet within the last 16 lines.
       Group g is lost at the 16th locked line start after its last
       accepted packet (packets in lines N and N + 16 lose it, and the
       second starts a new fresh count). Unlocked line starts do not count,
       and 4096 vclk cycles without a locked line start count as one
   * - 11:8
     - resampler locked
     - bit g-1: the phase loop of group g is locked

Each bit is a synchronized copy of its source, a few hclk cycles late. Bits
1 and 4 to 11 read 0 while the vclk domain is in reset. Bits 0, 2 and 3 are
not cleared by hresetn. Bit 0 shows a change of the running rate after the
second or third hclk edge that follows it, at all times, from the first
access after hresetn's release too. Bits 2 and 3 read 1 from the assertion
of vrst_n and of arst_n, at once, until the second or third hclk edge after
their domain leaves reset.

CONFIG
------

CONFIG is read-only. REVISION (bits 15:8) counts changes of behaviour at the
ports and registers. Bits 15:8 read 0 in release 1.2 and every earlier
release, where hresetn sets CTRL.RATE to 1. They read 1 from release 1.3,
where hresetn alone leaves CTRL.RATE at the running rate (section
`Rate changes`_), and every later value keeps that rule. Software that serves
both tests REVISION >= 1. They read 2 from release 2.2, which writes and reads
UDW1 of the audio data packet as SMPTE 299-1 lays it out (b4 mpf, b5 CLK bit
12) and dates a received sample with mpf 1 from the line before its packet's
line. Release 2.2 also keeps the frames that wait in the embed FIFO across a
loss of lock, leaves the first line of a new format unchanged, takes
EMBED_EN and OWN once per line, holds the lost samples of a present group,
silences a group whose samples run out, and steps tdm_dout to silence
cleanly at vrst_n. They read 3 from release 2.3, which keeps a group whose
samples run out silent until a new sample is written, and plays a received
sample with CLK = 8191 in its place without judging a gap from it. They read
4 from release 2.4, which keeps such a group silent after a stop of any
length, judges a stop of any length as a gap, and counts no TRUNCATED event
for a line in which the front end lost lock before the SAV. They read 5 from
release 2.5, which takes the EAV of the line before a packet's line as found,
whether or not the front end was locked at it, so that a sample with mpf 1 in
the first line locked again after a loss of lock is dated from the line before.
ID and the other CONFIG fields are the same in every release.

LINE and RESAMPLE
-----------------

LINE holds the words per line of each stream, measured EAV to EAV, and the
word index of the SAV's 3FF in the last complete line. Both read 0 until
they are known. RESAMPLE holds the largest span, since reset, from the first
to the last multiplier issue in one 48 kHz period, plus one.

Interrupts
----------

An IRQ_STATUS bit is set by each event of its kind:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set by
   * - 0
     - drop
     - a TDM frame dropped at a full embed FIFO (as DROPPED)
   * - 1
     - CRC error
     - a line CRC error in either stream
   * - 2
     - uncorrectable
     - a packet dropped as uncorrectable
   * - 3
     - checksum
     - a packet dropped for a wrong checksum
   * - 4
     - truncated
     - a packet that does not end before the SAV

Writing 1 to a bit clears it, and writing 0 leaves it. irq is high while any
bit is set in both IRQ_STATUS and IRQ_ENABLE, from at most one hclk cycle
after the later of the two was set.

Counter snapshots
-----------------

The vclk and aclk counters, LINE and RESAMPLE reach hclk through a snapshot
handshake that copies all of them together and runs
continuously. A value that you read can therefore lag its domain by one
snapshot round trip (a few microseconds at most, the exact figure not yet
measured), and values read from one snapshot are consistent with each other.
Poll rather than expect a fixed delay. While a domain is in reset, and until
its first snapshot after the reset, its registers read their reset values.


Rate changes
============

The running rate is separate from CTRL.RATE. Every write to CTRL is a write
event, whether or not RATE changes. While vrst_n is asserted, the running
rate follows RATE. Otherwise it is loaded from RATE only at a write event,
and a switch follows only if the two differ. A switch takes at most 8
ref_clk cycles (5 with the planned structure) and gives no vclk, rx_vclk or
tx_vclk phase under 6.7 ns. The specification, section Rate switch, gives
its start and end points.

hresetn and RATE
----------------

This part holds for REVISION 1 and later (section `CONFIG`_). Edges are counted on
hclk: A1 is the first rising edge that samples hresetn low, and E1 the first
that samples it high again, so an access whose address phase is at E1 is the
first after the release. hresetn clears the ref_clk side of the CTRL write
handshake at once, and releases it through a two-flop ref_clk synchronizer.

STATUS bit 0 shows a change of the running rate after the second or third
hclk edge that follows it. STATUS bit 2 reads 1 from the assertion of vrst_n,
at once, until the second or third hclk edge after the vclk domain leaves
reset. hresetn clears neither.

RATE has no reset value of its own. At each hclk edge from A1 on it is
loaded, in this order of priority:

1. at A1 to E1, where STATUS bit 2 reads 1 before the edge: 1;
2. at the edge that ends a CTRL write's data phase: the value written;
3. while no CTRL write was made since hresetn, where STATUS bit 2 reads 0
   before the edge: STATUS bit 0, the running rate;
4. at any other edge it keeps its value.

The ref_clk copy of RATE is not reset. As before, the running rate loads it at
each write event and follows it while vrst_n is asserted.

What you see:

- hresetn alone never changes the running rate. RATE and STATUS bit 0 read
  the running rate from the first access after the release, and a
  read-modify-write of CTRL that keeps RATE starts no switch. A write of the
  other value switches the rate as before. The one exception is a write
  event of your own that was taken in the last two hclk cycles before A1
  (see `When requests meet`_): both then read the new rate from the second
  access after the release.
- While STATUS bit 2 reads 1, RATE is not loaded from the running rate
  (rule 3 waits), because the running rate follows RATE then, and the two
  following each other could hold a power-up or stale value.
- At power-up both resets are asserted, so rule 1 sets RATE to 1 and the
  running rate follows it during vrst_n: the block starts in 3G with
  RATE = 1. The same holds whenever vrst_n is asserted before E1 and lasts
  past it, and when hresetn is asserted 4 ref_clk cycles (54 ns) or more
  before vrst_n's release.
- vrst_n alone behaves as before: RATE keeps its value, and the running rate
  follows it during the reset.
- Close to vrst_n's release, hresetn can leave RATE at 1 while the running
  rate stays HD (see `When requests meet`_). This happens only while STATUS
  bit 2 reads 1. After hresetn, software that finds STATUS bit 2 = 1 waits
  until it reads 0: from the third hclk cycle (60 ns) after the access that
  read 0, RATE reads the running rate.

With REVISION 0 (release 1.2 and earlier), hresetn sets RATE to 1 while the
running rate is unchanged, and STATUS bit 0 reads 1 at the first access
after the release. On such a design write RATE with the value that you want
to run, never a value read back after hresetn.


Embedding after a reset
=======================

Each reset discards some TDM frames from tdm_din, and none of them is counted
in DROPPED or in any other register. A frame ends at the tdm_fsync that starts
the next one. At power-up the rule of vrst_n applies.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - Reset
     - Frames discarded
     - Frames embedded
   * - vrst_n
     - Every frame that ends before the EAV on which the front end locks
       again leaves tx_data. The front end locks on the third whole EAV
       that arrives on rx_data after the release (rx_valid high
       throughout), and that EAV leaves 400 cycles later. With video present
       this is two to three lines and 400 cycles after the release, so at
       least one frame is always lost. If that line loses lock in its HANC,
       frames are discarded until the next line that is planned.
     - Every frame that ends after that EAV leaves, in order. The first
       packet of each group has DBN 1. A frame that ends within 0.5 us of
       the EAV may be embedded or discarded.
   * - arst_n
     - The frame in progress at the assertion, and every frame that has
       ended but is not yet being built into a packet, since the embed FIFOs
       are cleared on both sides. A packet already being built still leaves,
       and the line in which the reset clears the FIFOs may carry fewer
       packets than were planned for it (see below).
     - Every frame from the first one that tdm_fsync starts after the
       release, in order. DBN counts on from the last packet before the
       reset.
   * - hresetn
     - EMBED_EN and OWN read 0, and the video path takes them within two
       lines. Every frame that ends from two lines after the reset until
       your CTRL write that sets them again is discarded. Frames still
       waiting in the embed FIFO when the video path takes EMBED_EN = 0 are
       discarded too.
     - Every frame that ends two lines or more after that write, in order.
       DBN counts on from the last packet before the reset. A frame that
       ends in the line before the reset, in the two lines after it or in
       the two lines after the write may be embedded or discarded.

The embedder plans the audio data packets of a line at its EAV, from the
frames that the embed FIFO holds at that time, and then reads their samples
from the FIFO one packet after another, in the order in which the packets
leave. When arst_n clears the FIFO before every sample of the line has been
read, the packets whose samples were read still leave and the other packets
of that line are withdrawn. A withdrawn packet that was to replace an owned
packet from rx_data leaves that packet marked deleted, as happens to every
owned packet that no new packet replaces. One that was to go into free space
leaves that space as it arrived. DBN has no gap, PACKETS_OUT counts only the
packets that leave, and no frame leaves twice. The bench's arst_in_frame run
asserts arst_n in each of the 512 aclk cycles of a TDM frame and found no
packet repeated or out of order (commit a96f713, ``make own-arst-in-frame``).
Its HD form, arst_in_frame_hd, found the same (commit 39b0f83, run record
Bench checks seen to fail).
The reset_min run asserts arst_n in each vclk cycle from 20 to 45 after a
line start reaches the embedder, which withdraws packets after the merge has
taken their places, and checks that no frame leaves twice or out of order
and that DBN counts on (commit 6359f91, sign-off's bench).

The embed FIFO takes in the TDM frame that is in progress when vrst_n is
released. Its slots that arrived before the release reached the aclk side are
not written again, so for them the FIFO holds samples from before the reset.
You never see that frame at tx_data. It ends at most one frame period
(20.8 us) after the release, the front end locks again two lines or more
after it, and the embedder discards every frame that ends before that. The
bench's resets run checks this after vrst_n alone. The frame in progress at
the release (frame 20) ended 64.79 us before the relocked EAV left tx_data
and was not embedded (commit ddcfe67, the run from an unknown start and both
runs of ``make own-random-start``).


When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A CTRL write while a rate switch is running
     - The running rate loads the new RATE at once. The clock mux hands
       over to that rate, with no vclk, rx_vclk or tx_vclk phase under
       6.7 ns, and the switch ends within 8 ref_clk cycles of the second
       write event. A write that restores the old rate may end the switch
       with the old rate still running.
   * - Several CTRL writes during one switch
     - Each is a write event, and the last RATE written is the rate that
       runs when the switch ends.
   * - A CTRL write that leaves RATE unchanged
     - No switch. The clocks are not disturbed.
   * - A CTRL write during vrst_n or near its release
     - The running rate ends at the RATE written, whether the write event
       reaches ref_clk before, in or after the cycle in which the release
       passes the ref_clk synchronizer. During vrst_n the running rate
       follows RATE, and a write event that arrives after the release loads
       the same value. vclk completes its first full period at that rate
       within one hclk and 11 ref_clk cycles (168 ns) of the later of the
       write's data phase and the release, with no phase under 6.7 ns.
   * - hresetn during a rate switch
     - The switch completes. No write event is made by the reset. The
       running rate changed at the switch's start, so RATE and STATUS bit 0
       read the new rate from the first access after the release if the
       switch started two hclk cycles or more before A1, and from the
       second access otherwise.
   * - hresetn while the write event of a CTRL write is still crossing to
       ref_clk
     - The order is free. The write event is either taken, and its switch
       completes, or lost with the reset, and the running rate stays. It has
       always been taken when hresetn is asserted one hclk and three ref_clk
       cycles (61 ns) or more after the edge that ends the write's data
       phase. Either way no phase is short, and RATE and STATUS bit 0 read
       the running rate from the second access after the release (from the
       first where the event was taken two hclk cycles or more before A1). A
       write that keeps RATE starts no switch in either order.
   * - hresetn alone, after any number of CTRL writes
     - No write event, whether the count of CTRL writes since the last
       hresetn is odd or even. The running rate stays, and RATE reads it.
   * - A CTRL write at an edge where RATE would take a new value of STATUS
       bit 0 (rule 3)
     - The write wins: RATE takes the value written, and stops following
       STATUS bit 0 until the next hresetn. The write event switches the
       rate if that value differs from the running rate.
   * - A CTRL write in the first hclk cycle after hresetn (address phase at
       E1)
     - Taken. RATE takes the value written at the end of the data phase. Its
       write event reaches ref_clk once the ref_clk side of the handshake is
       out of reset, and carries the value written: a write that keeps RATE
       starts no switch, a write of the other value switches the rate.
   * - hresetn and vrst_n together, hresetn released first
     - If vrst_n is asserted before E1 and is still asserted at E1, RATE is
       1 from the first edge of A1 to E1 that follows vrst_n's assertion, and
       stays 1 (rule 3 waits while STATUS bit 2 reads 1). The running rate
       follows it during vrst_n, so the rate is 3G when vrst_n ends. A
       vrst_n asserted after E1 is a vrst_n after hresetn alone.
   * - hresetn and vrst_n together, vrst_n released first
     - RATE is 1 from A1. If hresetn is asserted 4 ref_clk cycles (54 ns) or
       more before vrst_n's release, the running rate takes 3G before the
       release has passed its ref_clk synchronizer, and the rate is 3G. If
       it is asserted later, up to the edge at which STATUS bit 2 falls, the
       rate is 3G or stays, and RATE reads 1 while STATUS bit 2 reads 1, then
       the running rate from the third hclk cycle after STATUS bit 2 reads 0.
   * - vrst_n asserted after hresetn alone (after E1), with no CTRL write
       between
     - RATE holds the running rate through vrst_n (rule 3 waits), and the
       running rate, which follows RATE, stays.
   * - An AHB write to a register of a domain in reset
     - ERROR, and the write has no effect (COUNT_CLEAR while STATUS bit 2
       is 1, DROP_CLEAR while STATUS bit 3 is 1). CTRL and the other hclk
       registers are always writable.
   * - An AHB read of a register of a domain in reset
     - OKAY with the register's reset value.
   * - A transfer in the first hclk cycle after hresetn is released
     - Taken and answered as usual.
   * - A transfer in the first hclk cycle after STATUS bit 2 or 3 falls
     - Taken as for a domain out of reset. Reads return reset values until
       the first snapshot.
   * - A W1C write to an IRQ_STATUS bit in the same cycle as an event that
       sets it
     - The bit is set (set wins).
   * - An IRQ_ENABLE write in the same cycle as a status bit being set
     - Both take effect, and irq follows from the next cycle.
   * - Two events of one IRQ_STATUS bit before it is cleared
     - The bit is set once. Use the counters for the number.
   * - A counter event in the same vclk cycle as COUNT_CLEAR takes effect
     - The counter reads 0 (the clear wins), and that event is not counted.
   * - A counter at 0xFFFF and a new event
     - The counter stays at 0xFFFF.
   * - Events of two counters in one cycle
     - Both counters count.
   * - A snapshot and a COUNT_CLEAR or DROP_CLEAR at the same time
     - The order is free. The snapshot may hold values from before or after
       the clear, and the next snapshot holds the cleared values.
   * - A TDM frame that arrives when the FIFO of an embedded group is full
     - The whole frame is dropped, DROPPED counts one and IRQ_STATUS bit 0
       is set. The full test is made on the aclk side, so a slot freed by
       vclk in the same cycle, or still passing the synchronizer, does not
       save the frame.
   * - A full FIFO of a group that is not owned
     - Never drops a frame. Samples of groups that the last planned line
       does not embed are discarded as they reach the head of the FIFO.
   * - TDM frames during vrst_n
     - Discarded, not counted as dropped.
   * - arst_n while the embedder reads the samples of a line's packets
       from the embed FIFO
     - The packets already read leave, and the line's other planned packets
       are withdrawn, as section `Embedding after a reset`_ describes.
   * - rx_valid low inside a line's HANC, after some of its replaceable
       packets have passed
     - The front end loses lock. No packet of that line counts in
       TRUNCATED, since its SAV did not come while the front end was
       locked. That line and the next leave as they
       arrived, the front end locks again on the second EAV after the loss,
       and that line is planned from its own packets alone. Frames that end
       meanwhile wait in the embed FIFO. The line locked again sends up to
       min(waiting, 3) of them per owned group, as far as its HANC holds
       them, with mpf = 1 and CLK = 8191, and every frame leaves once, in
       order. After vrst_n the rule of section `Embedding after a reset`_
       applies instead.
   * - The first line of a new format, locked because its EAV comes one
       old line after the last old EAV, with its SAV at another word
     - Left as it arrived, with no packet replaced, deleted or appended.
       Where both SAVs lie at word 728 or later, the line is embedded as
       usual. TRUNCATED and de-embedding on that line follow its own SAV.
   * - A packet that is both truncated and owned
     - Left exactly as it arrived, counted in TRUNCATED, and its space is
       not free.
   * - An owned packet with a bad checksum
     - Counted in CHECKSUM_ERR by the de-embedder and replaced by the
       embedder, since replacement does not test the checksum.
   * - A packet that starts before word 728 and ends at or after it
     - Left as it arrived, and occupied.
   * - More than 15 replaceable packets in one stream and line
     - The first 15 in word order are replaceable, the rest are left as
       they arrived.
   * - Records of the C and Y streams in one cycle
     - Both are taken. The two streams are accounted separately, and their
       order is free.
   * - Two packets of one stream that end and start in one cycle
     - Both are found, and their records keep word order.
   * - A packet accepted in the cycle in which its group's 16-line timer
       runs out
     - The order is free. The group either stays present or is lost and
       starts a new fresh count with this packet. Either way its channels
       are silent with V = 1 until INTERP_TAPS fresh samples exist.
   * - De-embedded audio while a group is absent, not yet fresh, or out of
       new samples
     - Audio 0 with V = 1 on its four channels. A group is out of new
       samples from the frame in which its newest tap passes its newest
       sample until its newest tap is at or before its newest sample again,
       and never plays a sample older than one it has played. A sample
       written next to a newest sample that the taps have passed, such as
       one with CLK = 8191 after a long stop, leaves the group silent.
   * - A received sample with CLK = 8191 (its time not known)
     - It is played in its place in the group's order, one sample period
       after the sample before it, and no gap is judged from it. A sample
       dated before the group's newest sample judges no gap either.
   * - Up to seven samples of a present group lost in a row (uncorrectable
       packets, bad checksums, a pause of the source)
     - The sample before them is played in their place, and the de-embed
       delay stays as it was. A longer gap, or a second gap while the first
       is still being filled, silences the group with V = 1 until its taps
       hold fresh samples again.
