Bench checks seen to fail
=========================

This record covers four changes to the bench and the rate switch test after
release 1.1: the clock pin count of the rate switch test, an exact check of
the CONFIG register, the three checks of the reset_min run that had not been
seen to fail, and the arst_in_frame run in HD. Every bench run used the
simulator with 4 threads from a build folder outside the checkout, on the
commits named below. No RTL file was changed. Each bad input was a scratch
copy of the RTL, the bench or the monitor outside the checkout.

Rate switch test pin count
--------------------------

The test printed ``probing N clock pins`` before its run, where N was the
number of bind lines it wrote, one for each cell type and clock pin name: 5
on the RTL and 17 on the netlist. Each bind line puts a probe on that pin in
every instance of the cell, and the monitor's own figure counts the probes.
The figure quoted for the release, 7,919 clock pins on the final netlist,
is the monitor's and counts pins, so it stands in the README and in the
release record. The test of commit 4aa63d3, run again on the same netlist,
prints both:

.. code-block:: text

   rate_switch: probing 17 clock pins of 16 cell and macro types
   rate_switch: pass shortest phase at 7919 register and macro clock pins 6.734 ns, over 456846448 edges (cowrie_aed_tb.dut.u_ahb_registers.u_host_ready_video.q$_DFF_PP0_.probe_CLK at 524289.038 ns)

The test now prints the bind lines and, on a netlist, the clock pins of the
netlist's instances, then the pins that the monitor probed. On a netlist it
fails unless the two counts agree (commit 241f6f2). The netlist came from
``make route TOOL_THREADS=4`` on commit 4aa63d3 (2 minutes; sha256 of
build/final/cowrie_aed.v 0e183283...c80838). The flow is deterministic, and
the README shows the final DEF of the later commits to be the release's, so
this is the release layout. Its 7,919 clock pins are those of 7,452
registers, 455 clock gates (sdlclkp_4, pin CLK) and six SRAMs (clk0 and
clk1).

.. code-block:: text

   rate_switch: 17 probe binds on 16 cell and macro types, 7919 clock pins on 7913 instances in the netlist
   rate_switch: probed 7919 clock pins
   rate_switch: pass the monitor probed 7919 clock pins, the netlist has 7919
   rate_switch: pass shortest phase at 7919 register and macro clock pins 6.734 ns, over 456846448 edges (cowrie_aed_tb.dut.u_ahb_registers.u_host_ready_video.q$_DFF_PP0_.probe_CLK at 524289.038 ns)
   rate_switch: PASS

That run (``make rate-switch-test SWITCH_NETLIST=build/final/cowrie_aed.v``)
took 77 s, and ``make rate-switch-test`` on the RTL took 3 s and probed 65
pins (5 bind lines on 4 cell and macro types: the SRAMs, the clock gates and
the flops of the clock muxes and the divider). Both gave the release's figures:
shortest phase 6.734 ns, the switches settled 2.3 and 4.9 ref_clk cycles
after their start, latency 400 again 13.5 and 6.7 ns after their end.

With a scratch copy of the monitor whose probes on SRAM pin clk1 do not
register, the netlist run fails on the new count:

.. code-block:: text

   rate_switch: probed 7913 clock pins
   rate_switch: FAIL the monitor probed 7913 clock pins, the netlist has 7919
   rate_switch: FAIL, 1 misses

CONFIG reset value
------------------

The register table gave CONFIG as 0x0190_0010 (16 taps). The RTL is built
with INTERP_TAPS = 32, as the run record Choice of INTERP_TAPS decided, and
reads 0x0190_0020. The bench read the latency field and accepted any tap
count from 8 to 32. The register table and the plan now give 32 taps
(0x0190_0020, 512 resample cycles), and every run checks the whole CONFIG
word at bring-up, and the workload run again at its end (commit 6657472).
ID was already read as exactly 0x4341_4544.

On a scratch copy of the RTL with INTERP_TAPS = 16, the workload run of the
bench before the change passes (``FIGURE interp_taps 16``, ``BENCH PASS``)
and the changed bench fails:

.. code-block:: text

   ERROR at 252.700 ns: CONFIG reads 01900010 (16 taps, latency 400), expected 01900020
   ERROR at 2185432.700 ns: CONFIG reads 01900010 after the workload, expected 01900020
   BENCH FAIL

The workload run on the RTL passes with ``FIGURE interp_taps 32`` and
``FIGURE resample_cycles 512``. Sign-off's goal on interp_taps still holds
the range 8 to 32.

Three checks of reset_min
-------------------------

The packet-issue phase of the reset_min run has three checks that had not
been seen to fail alone. Each was made to fail by a mutation in a scratch
copy of the RTL, with the bench of commit 6657472:

.. code-block:: text

   $(BENCH_SIM) +incdir+tb CELL_MODELS SCRATCH_RTL tb/cowrie_aed_tb.sv +test=reset_min +seed=1

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Mutation
     - Failing line
   * - A frame met by a reset leaves
     - arst_n disconnected from the TDM input path: the TDM transmitter,
       the TDM receiver and the embed FIFO take 1 for their reset in
       cowrie_aed.sv. Run with ``bench_sim_random`` (seed 1), since the
       transmitter then has no reset, and ``+messages=400``.
     - ``ERROR at 1215453.330 ns: arst_n in a line's packet issue: group 1
       embedded frame 5, which was in progress at the assertion``
   * - Some lines cut after two and after three packets
     - the embed FIFO takes 1 for arst_n in cowrie_aed.sv, so arst_n never
       clears it and no line is cut
     - ``ERROR at 904342.530 ns: arst_n in a line's packet issue: 0 lines
       cut after two packets and 0 after three, expected some of each``
   * - More than four packets in a line
     - packet_merge.sv takes ``packet_total + 4'd1`` as the line's packet
       count at a withdrawal, so a line cut after its four packets were
       issued lets one more place take a packet
     - ``ERROR at 904342.530 ns: arst_n in vclk cycle 40 of a line's packet
       issue: line 47 carried 5 data packets, but four were planned``

The second mutation fails that check and nothing else in the run (lines left
with 0, 1, 2, 3 and 4 of 4 packets ``0 0 0 0 26``). The third fails it for
the six lines cut in vclk cycles 40 to 45, and the fifth packet repeats a
frame, so the check for repeated frames fails too (26 repeated). The first
fails at every assertion with the TDM pins running during arst_n and with
channels that carry 0, before the met frames are reported (45 lines like the
one above, 44 packets repeated or out of order). None of the smaller
mutations tried let a met frame leave. A frame met by arst_n is cut at the
source, because the block restarts its TDM framing, and the embed FIFO is
cleared. A scratch copy whose TDM receiver writes the first partial frame
after a reset passed the run, and one whose embed FIFO commits the open
frame at arst_n broke the run from the first lines on.

The unchanged run gives the same figures as before:

.. code-block:: text

   [904.3 us] arst_n in vclk cycles 20 to 45 of a line's packet issue: lines left with 0, 1, 2, 3 and 4 of 4 packets 0 0 5 15 6, 0 packets repeated or out of order

arst_in_frame in HD
-------------------

arst_in_frame ran in 3G only. In HD vclk runs at half the rate, so aclk
meets vclk at other phases and a line (29.6 us) is longer than a TDM frame
(20.8 us). A new run name, arst_in_frame_hd, runs the same sequence with
1080i video, and ``make own-arst-in-frame`` runs both (commit 39b0f83). Both
are own checks, since sign-off's bench keeps to its twelve runs.

With two frames between resets, as in 3G, the HD run found no met frame and
nothing repeated, but group 1 embedded the first frame after only 483 of the
512 releases. At the other 29 no line started between that frame's entry and
the next reset, so the FIFO head was still in its first slot, which is the
case that the run must reach. The HD run now lets three frames pass, and
both runs fail unless every first frame after a release is embedded. With
two frames in a scratch copy of the bench, the HD run fails on that check:

.. code-block:: text

   [27348.9 us] arst_n in 512 aclk cycles of a TDM frame: 0 packets of those frames, 0 packets repeated or out of order, 483 of the first frames after a release embedded by group 1
   ERROR at 27348922.146 ns: arst_n in a TDM frame: group 1 embedded the first frame after only 483 of 512 releases, so the FIFO head stayed in its first slot at the other resets

``make own-arst-in-frame`` now passes at both rates (60 s):

.. code-block:: text

   arst_in_frame: arst_in_frame seed 1 PASS
   [27171.0 us] arst_n in 512 aclk cycles of a TDM frame: 0 packets of those frames, 0 packets repeated or out of order, 512 of the first frames after a release embedded by group 1
   arst_in_frame: arst_in_frame_hd seed 1 PASS
   [38015.6 us] arst_n in 512 aclk cycles of a TDM frame: 0 packets of those frames, 0 packets repeated or out of order, 512 of the first frames after a release embedded by group 1
   arst_in_frame: PASS

With the embed FIFO not cleared by arst_n (the second mutation above), the HD
run reports the met frames, as the 3G run does:

.. code-block:: text

   ERROR at 38015578.146 ns: arst_n in aclk cycle 505 of TDM frame 2028: group 1 embedded that frame
   [38015.6 us] arst_n in 512 aclk cycles of a TDM frame: 20 packets of those frames, 0 packets repeated or out of order, 512 of the first frames after a release embedded by group 1

Sign-off's bench (``signoff run signoff/cowrie_aed.toml --only bench -j 4``
on commit 25bb702) builds the changed bench in Verilator and passes its
twelve runs, each with the exact CONFIG check:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 617 s
   figures: bench_interp_taps=32 bench_resample_cycles=512 bench_video_words_per_cycle=1 bench_latency_cycles=400

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Rate switch test, netlist
     - PASS, ``probing 17 clock pins``, monitor 7,919
     - PASS, 7,919 clock pins in the netlist and 7,919 probed (77 s)
   * - Rate switch test, RTL
     - PASS, ``probing 5 clock pins``, monitor 65
     - PASS, 65 probed (3 s)
   * - Bench, scratch RTL with INTERP_TAPS = 16
     - workload passes
     - workload fails on CONFIG
   * - reset_min, three mutations
     - -
     - each fails on its check
   * - arst_in_frame, 3G
     - PASS, 512 first frames embedded
     - PASS, 512 first frames embedded
   * - arst_in_frame_hd
     - -
     - PASS with three frames between resets (512 first frames); two frames
       leave 29 first frames unembedded
   * - Sign-off bench, ``--only bench -j 4``
     - PASS in the release run (18 of 18)
     - PASS on commit 25bb702, 18 of 18 items (617 s)

What went unchecked
-------------------

The rate switch test's pin count on a netlist relies on the netlist being
flat, which the final netlist is. arst_in_frame still uses one video format
at each rate (1080p59.94 and 1080i) and one phase of aclk against ref_clk,
and runs only on the RTL. The first reset_min mutation fails many checks at
once, and no mutation was found that fails only the check on met frames.
