Release 2.2 layouts
===================

Release 2.2's RTL changes eight units (run record *Release 2.2, faults at
the ports*), far more than an ECO on release 1.3.1's routed layout can carry,
so both layouts are made again from synthesis: the block cowrie_aed on its
frozen outline and the derivative cowrie_aed_compact on its own. ECO 1 and
ECO 2 leave the build. Release 1.3.1's base layout had missed the 3G phase at
ss (6.692 ns), and ECO 1 closed it by resizing level-0 inverters and leaves
on the routed layout, so the block's new layout needs ECO 1's lessons as
rules of the flow.

Trials on the block
-------------------

The trials ran on release 2.1's RTL while the mends were written, since the
clock tree does not depend on them. Each was routed and extracted, and judged
with make own-clock-edges; the span is the spread of the registers' 3G high
phase at ss about half the period (scripts/clock_stages.tcl and
scripts/clock_phase_by_leaf.py), against the window of -34 to +34 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 14 12

   * - Trial
     - Settings over the block's
     - Span at ss (ps)
     - High / low at ss (ns)
     - Skew (ns)
   * - t1
     - the derivative's leaf phase rules (leaves sized for the phase,
       trunk on met3/met4, estimates from the slow rules, held sites)
     - -43 .. +47
     - 6.691 / 6.687
     - 0.475
   * - t2
     - block's leaves, level-0 inverters over gate copies made clkinv_8
       (share 0.5)
     - -28 .. +49
     - 6.706 / 6.685
     - 0.590
   * - t3
     - t1 with the level-0 rule, which the slew limit blocked
     - -43 .. +47
     - not timed
     - 0.510
   * - t4
     - t2 with the leaves sized for the phase
     - -28 .. +33
     - 6.706 / 6.701
     - 0.495
   * - t5
     - t4 with a share of 0.8
     - -29 .. +33
     - 6.705 / 6.701
     - 0.495

t4 became the block's settings. In t2 the high end were light leaves and
light gate copies behind the weakened inverters, which the phase sizing of
t4 gives weaker cells. The same level-0 rule on the derivative (its trial
c1) took its skew to 0.605 ns and its HD insertion to 3.59 ns, so the
derivative keeps its level-0 cells.

The phase change after routing
------------------------------

The first layout of the partly mended RTL (faults 1 and 8) with t4's settings
missed the high phase at ss again (6.694 ns), with its span at -40 .. +22 ps,
and the derivative missed at 6.685 / 6.676 ns. Sizing the leaves a second time on the slow
corner's extraction, in place of the global routes' estimate, moved neither
worst figure, so the span lay off centre as a whole. The flow now ends with a
scripted change on the routed database (make phase): flow/phase_changes.tcl
sizes the leaves again on the extraction and then times each cell of a short
list for the buffer behind the ref_clk pin and for the vclk mux's ref_clk
leg on the same wires, keeping the cell that leaves the shortest phase at a
register longest; flow/eco.tcl applies the change list with every other cell
locked and routes the touched nets again. On that first layout it took the
leg from nand2_2 to nand2_4:

.. code-block:: text

   phase_changes: u_clock_reset.u_vclk_mux.u_leg_a as nand2_2: shortest high 6.694 ns, low 6.713 ns at 6863 register pins
   phase_changes: u_clock_reset.u_vclk_mux.u_leg_a as nand2_4: shortest high 6.702 ns, low 6.704 ns at 6863 register pins
   eco: 50 cells resized, 0 removed, 0 added by the change list, 2 moved, 0 added by routing, 107 nets routed again
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  6863    2.427    6.703    6.702  PASS
   func_3g  tt_025C_1v80  tt_025C_1v80  registers  6863    1.383    6.709    6.722  PASS
   func_3g  ff_n40C_1v95  ff_n40C_1v95  registers  6863    0.956    6.710    6.722  PASS

The session's own figures agree with own-clock-edges on the changed layout
to 1 ps.

The layouts of release 2.2's RTL
--------------------------------

With all eight mends the block has 7,088 vclk sinks (6,873 before), and its
vclk skew at ss rose to 0.698 ns, over the 0.6 ns target; the phase change
still centres the 3G phase (6.700 / 6.705 ns at ss). The early sinks are the
front end's and registers' leaves beside the root (1.878 to 2.0 ns, about
190 sinks on 25 leaves), the late ones the phase loop's light gate copies
and two merge leaves (2.50 to 2.58 ns, about 380 sinks). The attempts, each
on the routed block or a routing of its own, none kept. Skew and phase are the
phase change session's figures over the 7,076 register clock pins, which
read 0.690 ns where make own-clock-figures, with the SRAM pins, reads
0.698 ns:

.. list-table::
   :header-rows: 1
   :widths: 44 20 18 18

   * - Attempt
     - Where
     - Skew at ss (ns)
     - Shortest phase at ss (ns)
   * - the level-0 rule only where the inverter's leaves stay no later
       than the tree's latest leaf (the layout that ships)
     - tree stage
     - 0.690
     - 6.700
   * - the same, 0.15 ns ahead of the latest leaf (t6, skew from the
       routing stage's clock report)
     - tree stage
     - 0.680
     - 6.699
   * - early level-0 inverters made weaker on the extraction, edge within
       0.40 ns
     - phase change
     - 0.633
     - 6.695
   * - early level-1 inverters made weaker on the extraction, edge within
       0.35 or 0.50 ns
     - phase change
     - 0.591 / 0.630
     - 6.681
   * - early leaves given weaker cells within 20 or 30 ps of their phase
     - phase change
     - 0.751 / 0.765
     - 6.699

A weaker level-1 inverter meets the skew but takes up to 20 ps from the 3G
high phase of its branch at ss, which the leaves below cannot give back, and
a weaker leaf on a light load comes no later, since its smaller input speeds
up the level-0 edge. The block ships with the phase met and the skew open
(signoff/pending). The derivative's phase change keeps its ref_clk buffer
(buf_12) and leg, and its registers' 3G low phase at ss (6.697 ns) and high
phase at ff (6.700 ns) stay under 6.7 ns, with skew 0.49 ns.

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10``
on a clean clone of commit 46de3b0 (a parent folder with a copy of the
locked files, build/ a link to an empty folder, the committed thread
counts), started at 01:50. The recorded figures had been renewed on the same
layouts first (``signoff run ... --only bench,size,placement,routing,slack,
constrained,exceptions,sdc,power --record``, commit 46de3b0). It rebuilt
both layouts from synthesis with the final DEFs of the runs above:

.. code-block:: text

   bc997495636669d9f33e948e99086549  build/final/cowrie_aed.def          (the block)
   e0b0ff520977635d9aa3c5221a888d82  build/compact/final/cowrie_aed.def  (the derivative)

Sign-off on the block gave its verdict at 02:41:

.. code-block:: text

   PASS  slack        90 of 90 items passed, 426 s
   PASS  lvs          10 of 10 items passed, 969 s
   PASS  gatesim      24 of 24 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1468 s
   PASS  faults       1 of 1 items passed, 539 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cowrie_aed: 31 passed; not applicable: frozen, rebuilt, levels

Figures: setup +1.762 / +1.857 / +3.945 ns (func_3g, func_hd, scan_shift)
and hold +0.436 ns at ss and +0.095 ns at ff; 29,265 synthesized and 33,131
placed cells, 419,856 um2 of cells, 1,876,177 um of wire; IR drop 0.41%
(7.41 mV); power 91.39 mW, 52.0 of it in the SRAMs; coverage 99.688% of
lines and 98.466% of branches; mutants 26 of 30 and 15 of 20.

The block's own checks (``make own-checks``) passed but two:

.. code-block:: text

   clock_figures: func_3g    ss_100C_1v60  vclk       7088    1.878    0.698    2.576  FAIL skew over 0.6
   clock_figures: func_hd    ss_100C_1v60  vclk       7088    2.697    0.698    3.394  FAIL skew over 0.6
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  7076    2.586    6.700    6.705  PASS
   func_3g  tt_025C_1v80  tt_025C_1v80  registers  7076    1.466    6.705    6.721  PASS
   func_3g  ff_n40C_1v95  ff_n40C_1v95  registers  7076    1.009    6.708    6.724  PASS
   check_liberty: FAIL func_3g ss_100C_1v60: ... largest difference 0.0572 ns (rx_data[28] min)
   check_liberty: FAIL scan_shift ss_100C_1v60: ... largest difference 0.0577 ns (rx_data[25] max)
   check_sdc: PASS
   utilization: 45.39% against 45% +/- 2 points
   dout1_load: 178 dout1 nets read, 14 unread, worst 14.60 fF, 0 over the planned 24.0 fF, limit 27.56 fF
   scan_shift_sim: PASS, 8 chains
   own-checks: FAIL: own-clock-figures handoff-checks

The model check's misses are new. On the new layout the rx inputs' buffers
stand up to 747 um from their pins (mean 542 um, against at most 391 um in
the derivative), and the model carries that wire as the port's pin
capacitance; release 1.3.1's layout gave 12.4 ps. Holding the port buffers
at their pins is the fix for a later layout; it was found after the release
run had started and was not tried.

Sign-off on the derivative gave its verdict at 03:34:

.. code-block:: text

   PASS  slack        90 of 90 items passed, 351 s
   PASS  drc          3 of 3 items passed, 921 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  gatesim      24 of 24 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1188 s
   PASS  faults       1 of 1 items passed, 458 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cowrie_aed_compact: 31 passed; not applicable: frozen, rebuilt, levels

Figures: setup +1.140 / +1.208 / +3.054 ns and hold +0.590 ns at ss and
+0.167 ns at ff; 35,898 placed cells, 434,789 um2 of cells, 2,121,773 um of
wire; IR drop 0.35% (6.34 mV); power 92.77 mW. Its own checks passed but the
clock edges:

.. code-block:: text

   clock_figures: func_hd    ss_100C_1v60  vclk       7088    2.970    0.496    3.466  PASS
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  7076    2.690    6.701    6.697  FAIL phase under 6.7
   func_3g  tt_025C_1v80  tt_025C_1v80  registers  7076    1.520    6.701    6.708  PASS
   func_3g  ff_n40C_1v95  ff_n40C_1v95  registers  7076    1.037    6.700    6.717  FAIL phase under 6.7
   utilization: 65.50% against 65% +/- 2 points
   dout1_load: 178 dout1 nets read, 14 unread, worst 14.64 fF, 0 over the planned 24.0 fF, limit 27.56 fF
   check_liberty: pass func_hd ss_100C_1v60: ... largest difference 0.0187 ns (rx_data[35] min)
   handoff-checks-compact: PASS
   own-checks-compact: FAIL: own-clock-edges-compact

The rate switch test passed on both netlists: the shortest phase was 6.734 ns
at all 8,127 clock pins of the block's and all 8,181 of the derivative's, and
the switches settled 2.3 and 4.9 ref_clk cycles after their start. The
release run ended at 03:46 with status 2, from the own checks above.

CI, ``.ci/run`` on a clean clone of 46de3b0 with CI=true and an empty HOME,
passed in 754 s beside the release run; its mutants check caught 26 of 30
and 15 of 20, the same draw as the release run's.

doc/images/routed.png is the block's routed layout of this run (``make
routed-image``). The band of rx input wires from the west pins to their
buffers, about 700 um east, is the cause of the model check's misses above.

Not run: the hand-off checks were not run again with the port buffers held at
their pins, and no trial of the derivative's phase beyond the phase change
was made in this release.
