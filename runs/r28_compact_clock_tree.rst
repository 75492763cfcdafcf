Compact derivative: clock tree
==============================

The derivative's vclk tree as ``make compact`` builds it at commit 0f00c7c,
with the rules of flow/compact.tcl (run record *Compact derivative: floorplan
and clock tree trials* gives how they were reached). Its skew meets the
specification; its func_hd insertion delay at ss and its 3G phases at the
registers do not, and both stand in signoff/pending.

Tree
----

.. code-block:: text

   cts: vclk mux, divider and their loads, 30 cells, moved beside ref_clk at 1692.57 um
   cts: 4 clock path cells sized for the HD leg
   cts: 357 leaf buffers and 465 clock gates at the lowest level
   cts: 66 clkinv_16 at level 0
   cts: 27 clkinv_16 at level 1
   cts: 5 clkinv_16 at level 2
   cts: 1 clkinv_16 at level 3
   cts: 6 of 27 inverters at level 1 made weaker
   cts: leaves sized for the 3G phase: sdlclkp_2 148 sdlclkp_4 280 sdlclkp_1 37 clkbuf_16 271 clkbuf_8 61 clkbuf_4 25
   cts: all 6826 vclk sinks lie 5 cells below the root
   route: leaves sized for the 3G phase: sdlclkp_4 272 sdlclkp_2 154 sdlclkp_1 39 clkbuf_16 274 clkbuf_8 58 clkbuf_4 25

Every sink lies behind the mux, four inverters and a leaf, as in the block.
The routed layout has no DRC violation after detailed routing. Global
routing left 49 tracks of overflow on 0.3% of the die (the block's: 14), the
tightest at the read port of DE0 (112%), which detailed routing cleared.

Insertion and skew
------------------

``make own-clock-figures-compact`` on the routed and extracted layout, each
corner with its own extraction (vclk over its 6,826 sinks: registers, SRAM
clock pins and the two ports):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - First arrival
     - Skew
     - Insertion from ref_clk
   * - func_3g
     - ss / tt / ff
     - 2.281 / 1.290 / 0.873 ns
     - 0.591 / 0.342 / 0.226 ns
     - 2.871 / 1.633 / 1.099 ns
   * - func_hd
     - ss / tt / ff
     - 3.034 / 1.663 / 1.106 ns
     - 0.591 / 0.342 / 0.226 ns
     - **3.625** / 2.005 / 1.331 ns
   * - scan_shift
     - ss / tt / ff
     - 2.603 / 1.474 / 0.992 ns
     - 0.591 / 0.342 / 0.226 ns (scan_clk over the three trees the same)
     - -

The insertion delay in func_hd at ss is 0.125 ns over 3.5 ns, and the skew
at ss keeps 9 ps. The HD leg (pin, divider, the mux's ref_div2 leg and its
join) takes 1.43 ns to the root on a rising edge with its cells sized for
speed, against 1.53 ns before and 1.35 ns in the block (sums of the clock
edge check's stage tables, without derating). The tree below the root is
about 0.3 ns slower than the block's at its latest sink: the sinks spread over
the full height of the outer bands, the latest are in the north band, and the
leaves that the phase rule made smaller are up to 0.1 ns slower than a
clkbuf_16 or an sdlclkp_4. The tree stage estimates the latest sink 0.12 to
0.18 ns earlier than the extracted layout gives it.

3G phase
--------

``make own-clock-edges-compact``, the shortest high and low phase in ns:

.. code-block:: text

   mode     corner        sinks     count   latest     high      low  verdict
   func_3g  ss_100C_1v60  rx_vclk       1    2.620    6.747    6.721  PASS
   func_3g  ss_100C_1v60  tx_vclk       1    2.580    6.750    6.718  PASS
   func_3g  ss_100C_1v60  sram         10    2.618    6.733    6.709  PASS
   func_3g  ss_100C_1v60  registers  6814    2.884    6.684    6.696  FAIL phase under 6.7
   func_3g  tt_025C_1v80  sram         10    1.489    6.720    6.728  PASS
   func_3g  tt_025C_1v80  registers  6814    1.640    6.695    6.691  FAIL phase under 6.7
   func_3g  ff_n40C_1v95  sram         10    1.010    6.717    6.729  PASS
   func_3g  ff_n40C_1v95  registers  6814    1.104    6.707    6.692  FAIL phase under 6.7

Every HD phase is over 13.2 ns. The registers are 16 ps short at ss (high
phase), 9 ps at tt and 8 ps at ff (low phase), so the layout tolerates no
duty-cycle error of ref_clk at the pin. The ports tolerate 18 ps at ss,
27 ps at tt and 25 ps at ff, and the SRAM clock pins 9, 20 and 17 ps.

The registers' high phase spreads over 88 ps at ss (6.684 to 6.772 ns), more
than the 68 ps between 6.7 ns and the period less 6.7 ns. The leaf rule centres each leaf at ss on
estimated wires, and three things are left: the leaf sizes come in steps of
15 to 40 ps; the extracted wires move a leaf's phase by up to about 20 ps
from the estimate; and a branch's phase moves between corners by up to
50 ps (in a trial layout, a gate copy behind a slow edge read 6.790 ns at
ss, 6.750 at tt and 6.742 at ff). A post-route stage that tried each of the 822 leaves in every size at
ss, tt and ff on the extracted layout (scratch scripts, not kept; commit
81016d4 removed the stage) found sizes for 104 leaves but none that lift the
worst margin above -20.2 ps, since the worst leaves are too long at ss in
every size; it also failed legalization beside the locked neighbours.

Attempts
--------

For the insertion delay: the mux moved to its pin (4.35 to 3.73 ns at the
tree stage), the HD leg's cells sized for speed (3.69 to 3.63 ns routed), ref_clk moved to the channel nearer the sinks' centre, the
level loads and pulls (3.45 ns at the tree stage, 3.61 ns routed), lighter
leaves (leaf load 100 fF: 3.73 ns routed), lighter level-0 groups (250 fF:
3.76 ns routed), level-0 groups within 300 um or 600 um (3.87 and 3.68 ns
routed), gate copies left at sdlclkp_4 (3.64 ns routed, with the 3G phase
28 ps short at ss).

For the 3G phase: ECO 1's cells as fixed rules (56 ps short), leaves sized at
the tree stage (22 ps short with level-0 trimming), trimming moved to level 1
so that level 0 keeps sharp edges (20 ps short), the post-route trial of every
leaf size at three corners (no gain at the worst leaf), and the leaves sized
again on the global routes (16 ps short).
