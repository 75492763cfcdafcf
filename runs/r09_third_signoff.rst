Third whole sign-off, at RTL freeze
===================================

The third whole run was made on the frozen RTL (commit 5f76c3e; layout,
constraints and bench of commit 0d8d5a4), with --record, followed by the
project's own checks on the final netlist. 27 checks passed, mutants stood
open, and one failed:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
         fail final/test=scan_power: fails from seed1, seed2, seed3, ones:
         ERROR at 95833.917 ns: vclk did not run at the 3G rate
   OPEN  mutants      1 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL cowrie_aed (not signed off): 27 passed; failed: gatesim; open: mutants

Diagnosis of the gatesim failure
--------------------------------

The run passes on the RTL and on the synthesized netlist and failed only on
the final one, which has the scan chains. The shift goes through the
register block's chain, CTRL.RATE and its write toggle included, while the
ref_clk side of the rate crossing keeps running on ref_clk, so the shifted
data can switch the running rate. The bench expected 3G right after scan
exit, before the restart that any shift needs. It now accepts either rate
there, and the run passes on the final netlist from two random starts, in a
bench built the way sign-off builds it. A gatesim check on the same layout
with the corrected bench (commit 61d5941) then passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 432 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - func_3g
     - func_hd
     - scan_shift
   * - Setup slack, ss (ns)
     - +0.578
     - +1.149
     - +2.873
   * - Hold slack, ss (ns)
     - +0.521
     - +0.521
     - +0.390
   * - Hold slack, ff (ns)
     - +0.125
     - +0.125
     - +0.055
   * - vclk mean arrival, ss (ns)
     - 3.675
     - 4.574
     - -

Project's clock script on this layout (latest register, ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - 3G insertion
     - HD insertion
     - vclk skew
     - rx/tx high phase, 3G
     - scan_clk skew, three trees
   * - ss_100C_1v60
     - 3.977
     - 4.931
     - 0.465
     - 6.653
     - 1.997
   * - tt_025C_1v80
     - 2.358
     - 2.836
     - 0.408
     - 6.597
     - 1.346
   * - ff_n40C_1v95
     - 1.428
     - 1.734
     - 0.179
     - 6.710
     - 0.743

Die 3215.86 x 1460.64 um, core 3195.62 x 1438.88 um, 26,511 synthesized and
31,065 placed cells, 45.13% utilization at first placement, power 87.3 mW,
static IR drop 0.39% (6.9 mV), 0 DRC and router violations. Scan shift
passes through all eight chains of the final netlist, and the four-state
reset simulation passes.

The insertion delay at ss came out 0.18 ns later than in
:doc:`r07_second_signoff`, on the same flow; the parser's rewrite changed
the netlist and so the placement. The figure moves by that much between
placements, and the miss stays listed.
