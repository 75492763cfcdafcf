Release 1.1 sign-off
====================

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit e802395: the flow from synthesis to GDS and the hand-off
views, the whole sign-off with ``--record`` (runs/signoff.csv), the project's
own checks on the final netlist, and the rate switch test on the final
netlist. It took 57 minutes with the committed thread counts, beside a CI
run of the same commit (``.ci/run`` with an empty HOME, 4 cores, 43 minutes,
exit 0).

.. code-block:: text

   PASS  slack        90 of 90 items passed
   PASS  clocks       30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS cowrie_aed: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_shift_sim: PASS, 8 chains
   reset_fourstate: PASS
   random_start: PASS
   arst_in_frame: PASS
   clock_figures: PASS
   clock_edges: FAIL
   utilization: 45.17% against 45% +/- 2 points
   ir_drop: VGND      0.400% (ok, limit 3.0%)
   check_sdc: PASS
   rate_switch: PASS
   own-checks: FAIL: own-clock-edges
   rate-switch-test on build/final/cowrie_aed.v: PASS

A run before it
---------------

A sign-off run of the inverter tree's first routed layout (commit c1030c3),
with the layout, timing and netlist checks alone, failed the clock slew at
tt:

.. code-block:: text

   FAIL  clocks       27 of 30 items passed
         fail slew/func_3g/tt_025C_1v80: 206.84 ps (at most 150), u_ahb_registers.v_status_hold[3]$_DFFE_PP0P_/CLK; 3 of 7452 pins over

One leaf group of 130 fF held three registers 430 um apart. Leaf groups and
gate copy groups are now also cut above 200 um of width and height (commit
e802395), and the worst register clock slew at tt then read 126 ps on the
flow's own extraction.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - func_3g
     - func_hd
     - scan_shift
   * - Setup slack, ss (ns)
     - +0.569
     - +1.575
     - +3.982
   * - Hold slack, ss (ns)
     - +0.302
     - +0.302
     - +0.526
   * - Hold slack, ff (ns)
     - +0.109
     - +0.109
     - +0.082

Project's clock figures and clock edges on this layout (ns; insertion to the
latest sink by the clock figures script, phases the shortest at the
registers by the clock edge script, tt with the ss extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - 3G insertion
     - HD insertion
     - vclk skew
     - scan_clk skew, three trees
     - 3G high / low phase, registers
   * - ss_100C_1v60
     - 2.503
     - 3.233
     - 0.472
     - 0.472
     - 6.692 / 6.714
   * - tt_025C_1v80
     - 1.553
     - 1.906
     - 0.373
     - 0.373
     - 6.700 / 6.714
   * - ff_n40C_1v95
     - 0.985
     - 1.204
     - 0.198
     - 0.198
     - 6.707 / 6.717

The clock edge script's own latest register in func_hd at ss is 3.244 ns;
it times each register's clock pin, where the clock figures script takes
the latest sink of the flow's clock report. Both are under 3.5 ns.

Against the release 1.0 sign-off (:doc:`r13_release_signoff`):

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r17
   * - vclk insertion at ss, 3G / HD (ns)
     - 2.632 / 3.630
     - 2.503 / 3.233
   * - vclk skew, ss (ns)
     - 0.553
     - 0.472
   * - 3G high phase at the registers, ss / tt / ff (ns)
     - 6.527 / 6.630 / 6.687
     - 6.692 / 6.700 / 6.707
   * - 3G phases at rx_vclk and tx_vclk, shortest at ss (ns)
     - 6.554
     - 6.725
   * - Setup slack, func_3g at ss (ns)
     - +1.231
     - +0.569
   * - Hold slack, worst at ff (ns)
     - +0.056
     - +0.082
   * - IR drop (%)
     - 0.43
     - 0.40
   * - Power, workload (mW)
     - 91.1
     - 90.1
   * - Synthesized / placed cells
     - 26,707 / 30,571
     - 26,700 / 30,279
   * - Coverage, lines / branches
     - 99.4% / 97.9%
     - 99.5% / 98.1%
   * - Mutants, all / control
     - 86.7% / 80%
     - 86.7% / 80%
   * - Hand-off SDC against sign-off, largest difference
     - 37.6 ps
     - 0.5 ps
   * - Rate switch test on the final netlist
     - not finished
     - PASS, shortest phase 6.734 ns at the ports and at 7,919 clock pins

Open and unchecked
------------------

Sign-off passes, and the project's clock edge script fails on one target
that sign-off does not measure: the 3G high phase at the registers at ss,
6.692 ns against 6.7 ns, on registers behind clock gate copies. It stands in
signoff/pending. Every port, SRAM clock pin and low phase meets 6.7 ns at
every corner, and so do the registers at tt and ff.

func_3g setup slack at ss fell from +1.231 to +0.569 ns. The worst path runs
in the interpolator between registers on different branches of the tree.

The rate switch test on the netlist ran once, with one seed and the two
switches under traffic of the bench's rate_switch run.
