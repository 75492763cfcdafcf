vclk tree of clock inverters
============================

The release sign-off left two clock targets of the plan unmet at ss: the 3G
high phase at the registers (6.527 ns against 6.7 ns) and the func_hd
insertion from the ref_clk pin (3.630 ns against 3.5 ns). The runs below
went from the release's placement to the tree stage with 4 threads, each in
a folder of its own, and were judged with the clock edge script on
estimated wires at ss, tt and ff. The chosen settings were then taken
through routing and extraction, where the same script reads each corner's
SPEF. No sign-off check was run for this record.

Cause
-----

The clock edge script's stage tables on the release layout split the lost
high phase by stage. The clkbuf_16 tap buffers, which carried the long wires
to their leaves, took 50 to 170 ps each at ss, and the weakened region and
tap buffers (clkbuf_8 down to clkbuf_2) and the gate copies took most of the
rest:

.. code-block:: text

   vclk_tap_62/A > X                    clkbuf_16 ^v  0.814  0.645  -0.169   -0.184
   vclk_region_3/A > X                  clkbuf_8 ^v   0.465  0.410  -0.055   -0.041
   vclk_tap_24/A > X                    clkbuf_8 ^v   0.708  0.575  -0.133   -0.175
   ..u_gate_copy1/CLK > GCLK            sdlclkp_4 ^v  0.575  0.512  -0.064   -0.239

Every level of clock buffers loses in the same direction, since a loaded
clkbuf delays its rising output more than its falling one. The kit's Liberty
tables (doc/clock_cells.txt, written by scripts/clock_cell_edges.py) show the
same: a clkbuf_16 matches its two delays only near 100 to 150 fF with a sharp
input, while a chain of equal clkinv_16 stages stays within 30 ps at any
load up to 500 fF, because each edge passes one rise and one fall.

In func_hd the path to the root also carried the ref_clk pin buffer (0.306 ns)
ahead of the divider.

Fix
---

* The divider takes its clock from the pin net, ahead of the pin buffer.
  With the release tree this alone gave 3.480 ns at ss.
* Above the leaf buffers and gate copies the tree is built from clkinv_16
  levels, each grouped by location (at most 340 fF at level 0 and 420 fF
  above), four levels for every sink. Levels 3 and 2 stand at the root,
  levels 1 and 0 part of the way to their loads.
* Leaf groups of up to 130 fF and gate copies of up to 25 fF keep the last
  stage close to balance, and a leaf under 50 fF (25 fF) takes a clkbuf_8
  (clkbuf_4).
* Early level-0 inverters are made weaker only while their edge stays within
  0.26 ns at ss, because a slow edge into a leaf lengthens its high phase.

Trials at the tree stage
------------------------

High and low phase are the registers' shortest at each corner (the low
phase side shows the longest high phase), insertion is the latest register
in func_3g and func_hd at ss, skew the registers' spread at ss, all in ns on
estimated wires.

.. list-table::
   :header-rows: 1

   * - Tree
     - ss high / low
     - tt high / low
     - ff high / low
     - 3G
     - HD
     - Skew
   * - Release tree (clkbuf_16, four levels, weakened cells)
     - 6.483 / 6.828
     - 6.602 / 6.771
     - 6.655 / 6.742
     - 2.842
     - 3.822
     - 0.636
   * - Same, no weakened cells
     - 6.494 / 6.764
     - 6.602 / 6.747
     - 6.672 / 6.739
     - 2.886
     - 3.873
     - -
   * - Same, taps of 150 fF
     - 6.490 / 6.774
     - 6.605 / 6.753
     - 6.666 / 6.744
     - 2.838
     - 3.828
     - -
   * - clkinv_16 at region and tap levels
     - 6.247 / 7.069
     - 6.483 / 6.923
     - 6.574 / 6.837
     - 3.516
     - 4.492
     - 0.860
   * - Inverter levels of 150 fF, top at the centre of the sinks
     - 6.615 / 6.738
     - 6.680 / 6.746
     - 6.699 / 6.741
     - 3.637
     - 4.375
     - 0.434
   * - Inverter levels of 100 fF
     - 6.652 / 6.709
     - 6.690 / 6.738
     - 6.705 / 6.733
     - 3.867
     - 4.605
     - 0.642
   * - Inverter levels of 350 fF, top pulled to the root
     - 6.647 / 6.705
     - 6.701 / 6.726
     - 6.710 / 6.721
     - 3.058
     - 3.795
     - 0.393
   * - 420 fF, four levels, no buffer at the top
     - 6.695 / 6.689
     - 6.709 / 6.702
     - 6.712 / 6.704
     - 2.664
     - 3.514
     - 0.673
   * - Same, early level-0 inverters weaker
     - 6.701 / 6.689
     - 6.711 / 6.703
     - 6.712 / 6.704
     - 2.664
     - 3.514
     - 0.593
   * - Same, light leaves smaller
     - 6.701 / 6.703
     - 6.706 / 6.704
     - 6.710 / 6.706
     - 2.651
     - 3.502
     - 0.583
   * - Committed: level 0 of 340 fF, levels 3 and 2 at the root, weaker
       level-0 inverters with edges within 0.26 ns
     - 6.707 / 6.699
     - 6.715 / 6.702
     - 6.717 / 6.704
     - 2.603
     - 3.453
     - 0.507

Other trials did worse and were dropped: sizing the inverters by their load
(clkinv_8 and clkinv_4 on light groups) lengthened the low side and slowed
HD to 4.07 ns; a nand2_8 root moved tt and ff by 30 ps against 6 ps at ss; a
clock buffer at the top in place of a pair of inverters; and leaf limits of
70 and 90 fF for the smaller cells.

Results
-------

Routed figures of the committed settings, on the layout of commit c1030c3
(the RTL after the arst_n fix), from the flow's clock report and the clock
edge script (tt read with each extracted SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (r13)
     - Inverter tree
   * - func_hd insertion at ss
     - 3.630
     - 3.212 (clock report 3.210)
   * - func_3g insertion at ss
     - 2.632
     - 2.484
   * - vclk skew at ss
     - 0.553
     - 0.380
   * - 3G high phase, registers, ss / tt / ff
     - 6.527 / 6.630 / 6.687
     - 6.692 / 6.702 / 6.709
   * - 3G low phase, registers, ss / tt / ff
     - above 6.7 (every low phase met it)
     - 6.713 / 6.711 / 6.718
   * - 3G phases at the SRAMs and both ports, ss
     - 6.554 to 6.622
     - 6.708 and more
   * - Setup func_3g / func_hd / scan_shift at ss
     - +1.23 / +1.37 / +3.83
     - +0.33 / +1.54 / +3.93
   * - Hold, worst mode, ss / ff
     - +0.33 / +0.06
     - +0.34 / +0.05

.. code-block:: text

   cts: 337 leaf buffers and 455 clock gates at the lowest level
   cts: 31 leaf buffers given a smaller cell for their load
   cts: 53 clkinv_16 at level 0
   cts: 11 clkinv_16 at level 1
   cts: 3 clkinv_16 at level 2
   cts: 1 clkinv_16 at level 3
   cts: 4 of 53 inverters at level 0 made weaker
   cts: all 6826 vclk sinks lie 5 cells below the root
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  6814    2.484    6.692    6.713  FAIL phase under 6.7
   func_3g  tt_025C_1v80  ss_100C_1v60  registers  6814    1.475    6.702    6.711  PASS
   func_3g  ff_n40C_1v95  ff_n40C_1v95  registers  6814    0.976    6.709    6.718  PASS
   func_hd  ss_100C_1v60  ss_100C_1v60  registers  6814    3.212   13.301   13.572  PASS

What stays open
---------------

* At ss the registers' high phase is 6.692 ns, 8 ps short. The sinks span
  63 ps of the 68 ps window at ss, and the mux alone takes 29 ps from every
  one of them (section Duty cycle of the plan). The routed layout reads 6 to
  12 ps shorter at ss than the tree stage did, so settings that only just
  passed there missed after routing.
* func_3g setup at ss fell from +1.2 to +0.33 ns. The worst path runs inside
  the interpolator, from a register behind a leaf buffer to one behind a gate
  copy that comes 0.32 ns earlier.
* tt has no extraction rules of its own, so tt is read with the ss and the
  ff SPEF. No corner between them was read.
