Release 2.5 layouts
===================

Release 2.5 lays out both layouts again from synthesis of the RTL of run
record *Release 2.5, mpf 1 after a loss of lock* (28,811 cells synthesized,
29,183 in release 2.4). The block keeps release 2.4's flow settings. The
derivative takes one new placement setting, against a func_hd insertion
that the new netlist's placement took far over 3.5 ns.

The block
---------

The block's first layout of the new netlist is the one that ships. At the
flow's phase change it reads a 3G phase of 6.708 / 6.705 ns at ss (own
clock edges; 6.701 / 6.702 in release 2.4), 6.712 / 6.716 at tt and
6.711 / 6.718 at ff, a func_hd insertion of 3.413 ns at ss and a skew of
0.525 ns. Global routing overflows by 6 tracks (16 in release 2.4).

The derivative
--------------

With release 2.4's settings the new netlist gave no global routing overflow
and a 3G phase of 6.708 / 6.700 ns at the registers at ss, but 6.708 /
6.699 ns at the SRAM clock pins and a func_hd insertion of 3.681 ns at ss
(3.434 ns in release 2.4). The placement had moved the resampler's banks,
1,143 cells behind word clock gates, from the north band's middle
(x = 787 to 1,479 um) to its west end (x = 14 to 418 um), and the phase
loop's state registers into the north band, up to 2,900 um from the vclk
root at the south edge. At the tree stage the latest sinks were the banks'
and the phase loop's gate copies there and the embed FIFO's leaves over
EM0, and the tree's latest sink at ss came 0.13 ns later than release
2.4's.

Every trial below is the derivative laid out from synthesis with release
2.5's RTL at four threads. Overflow is global routing's figure before
antenna repair. Phases and insertion are make own-clock-edges-compact and
own-clock-figures-compact, or the flow's estimates where marked. The
tree-stage trials' code was not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 10 28 22

   * - Settings
     - Overflow (tracks)
     - 3G phase, registers at ss (ns)
     - func_hd insertion at ss (ns)
   * - release 2.4's
     - 0
     - 6.708 / 6.700 (SRAM pins 6.699)
     - 3.681
   * - level-0 groups cut at any empty stretch over 150 um, so that no
       level-0 inverter serves loads on both sides of an SRAM
     - 0
     - not judged
     - 3.600 at the tree stage, 3.640 at routing (3.600 and 3.690 with
       release 2.4's settings)
   * - level-0 inverters at the centre of their loads, without and with
       that cut
     - 1 and 1
     - not judged
     - 3.630 and 3.620 at the tree stage, 3.730 and 3.690 at routing
   * - the banks and the TDM transmitter in an inclusive region over the
       north band at x = 900 to 1,500 um (global placement only)
     - 5,565; global routing failed
     - -
     - 3.510 at the tree stage
   * - the banks alone in such a region at x = 780 to 1,500 um
     - 1,214
     - 6.696 / 6.699 (estimate)
     - 3.550 (phase-stage timing)
   * - the banks alone in such a region at x = 700 to 1,600 um
     - 417
     - 6.678 / 6.678 (estimate)
     - 3.710 (phase-stage timing)
   * - a placement band of 30% over the north band's west end,
       x = 10 to 700 um
     - 4
     - 6.708 / 6.696; tt 6.706 / 6.710, ff 6.711 / 6.710
     - 3.512
   * - a band of 20% over x = 10 to 800 um
     - stopped after placement
     - -
     - -

The tree-stage trials left the latest sinks where placement had put them.
Regions over the north band drew the banks back beside the TDM pins, but
the interpolator's write data then crossed into the region at its west end
(135 to 257% of what detailed routing can fill) and the 3G phase lost its
centre. The band at 30% left the banks at x = 605 to 1,336 um in the north
band and the TDM transmitter beside its pins, and is kept (flow/compact.tcl).
The band at 20% pushed the banks out of the north band into the west band,
so it was stopped.

The kept layout meets the 3G phase at tt and ff, at the SRAM clock pins and
at the forwarded clock ports, and misses two figures by a few ps at ss:
the registers' low phase, 6.696 ns against 6.7 ns (4 ps better than release
2.4, 1 ps under the 6.697 ns listed in releases 2.1 and 2.2), and the
func_hd insertion, 3.512 ns against 3.5 ns. The registers' high phase
spreads over 64 ps at ss, inside the 68 ps window, but about 6 ps off its
centre, where the 3G clock path cells move every sink by about 10 ps a
step. Both stay in signoff/pending. Global routing overflows by 4 tracks,
against 11 in release 2.4.

Not tried: a smaller step of the 3G clock path, placement bands of other
densities, and a functional ECO of the parser's change on release 2.4's
routed derivative, which would have kept its placement.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` on a clean clone of
commit c622ba9, started at 17:42, 105.9 minutes. Both DEFs match the trials'
(block 28b47a01, derivative 402bdf60).

.. code-block:: text

   SIGNOFF PASS cowrie_aed: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       20 of 20 items passed, 0 s
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  7186    2.569    6.708    6.705  PASS
   func_hd    ss_100C_1v60  vclk       7198    2.888    0.525    3.413  PASS
   check_sdc: FAIL scan_shift ff_n40C_1v95 hold: 0.0677 ns against sign-off's 0.0497 ns (+18.0 ps, tolerance 10 ps)
   own-checks: FAIL: handoff-checks
   rate-switch-test on build/final/cowrie_aed.v: FAIL
   SIGNOFF PASS cowrie_aed_compact: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  7186    2.780    6.708    6.696  FAIL phase under 6.7   (derivative)
   func_hd    ss_100C_1v60  vclk       7198    3.019    0.493    3.512  FAIL insertion over 3.5   (derivative)
   own-checks-compact: FAIL: own-clock-figures-compact own-clock-edges-compact rate-switch-netlist-compact

Block at ss: setup +1.313 / +1.313 / +4.023 ns (func_3g / func_hd /
scan_shift), hold +0.465 ns (ff +0.050 ns in scan_shift), 32,971 placed
cells, IR drop 0.424%, 92.87 mW, skew 0.525 ns, hand-off models within
28.6 ps of the flat netlist. Derivative: setup +0.180 / +0.180 / +3.760 ns,
hold +0.597 ns at ss (ff +0.156 ns), 35,602 placed cells, IR drop 0.387%,
93.58 mW, skew 0.493 ns, global routing overflow 4 tracks; its hand-off
checks pass. The bench's twelve runs took 52 s and 42 s in the two
sign-off runs.

The block's hand-off check fails at one figure. Its scan_shift SDC budgets
rx_data from the register nearest the mean scan_clk arrival, taken once for
both corners in the hand-off session, where sign-off takes it per corner.
The two registers' arrivals at ff lie 18 ps apart. The release 2.4 layout
met the 10 ps tolerance with the same rule. The figure is open, and no
change was tried.

The rate switch test failed on both netlists with ``tb_audio.svh:428:
error: no module, interface, program or primitive is named
interp_coefficients``: release 2.5's bench instantiates the coefficient
table to bound the ringing over a hold, and the netlist run compiled only
the packages and the netlist. After the run, commit c77c339 adds each design
file whose module the bench instantiates and the netlist lacks. On the
release run's netlists the test then passed: 8,266 clock pins on the
block's and 8,278 on the derivative's, shortest phase 6.734 ns at the ports
and at every pin.

CI passed on a clean clone of c622ba9 in 12.7 minutes, beside the release
run. Mutant survivors: 4, 7, 14, 32 of all and 91, 94, 99, 101, 102, 107 of
control logic (26 of 30, 14 of 20, the control bar being 70%). The draw is
taken from the RTL, so its numbers moved with release 2.5's RTL. Survivor
91 holds the TDM receiver's receiving flag at 1 from reset; it survived the
release 2.4 RTL and bench too, when applied by hand, and no test was added
for it.
