Release sign-off
================

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit b86e936: the flow from synthesis to GDS and the hand-off
views, the whole sign-off with ``--record`` (runs/signoff.csv), and then the
project's own checks on the final netlist. It took 40 minutes with the
committed thread counts, beside a CI run of the same commit.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  slack        90 of 90 items passed
   PASS  clocks       30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS cowrie_aed: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_shift_sim: PASS, 8 chains
   reset_fourstate: PASS
   clock_figures: FAIL        (func_3g phase under 6.7; func_hd ss insertion 3.630 over 3.5)
   clock_edges: FAIL          (3G high phase under 6.7 at ss, tt and ff)
   utilization: 45.16% against 45% +/- 2 points, PASS
   ir_drop: PASS, 2 rails
   handoff-checks: FAIL: handoff-sdc
   rate_switch: FAIL, 1 misses  (the monitor's and the bench's figures were not all found in the log)
   own-checks: FAIL: own-clock-figures own-clock-edges handoff-checks rate-switch-test

A run before it
---------------

The first attempt, on commit 46d2e23, ended SIGNOFF FAIL with 27 checks
passing:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 5 of 'npc.2 : min. npc spacing ...' at (1301.42, 591.34) ...
   FAIL  goals        8 of 9 items passed
         fail die_area_um2/max: 4.7073e+06 (at most 4.6975e+06)

The floorplan sized the die from the netlist's cell area, and the RTL changes
since freeze (the three-leg vclk mux, the accounting fix) and the synthesis
naming change had grown it to 3216.78 x 1463.36 um. The core is now given in
sites and rows (6947 by 529), which is the die of RTL freeze, 3215.86 x
1460.64 um. Each npc.2 marker lay at an and2_0 that abutted an o21ai_0,
a311oi_1 or a21oi_1, and and2_0 now gets the one-site placement padding that
conb_1 already had. Both changes are in commit b86e936.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - func_3g
     - func_hd
     - scan_shift
   * - Setup slack, ss (ns)
     - +1.231
     - +1.367
     - +3.828
   * - Hold slack, ss (ns)
     - +0.416
     - +0.416
     - +0.331
   * - Hold slack, ff (ns)
     - +0.107
     - +0.107
     - +0.056

Project's clock figures on this layout (ns, latest sink for insertion):

.. list-table::
   :header-rows: 1

   * - Corner
     - 3G insertion
     - HD insertion
     - vclk skew
     - 3G high phase, lowest vclk sink
     - scan_clk skew, three trees
   * - ss_100C_1v60
     - 2.632
     - 3.630
     - 0.553
     - 6.554
     - 0.553
   * - tt_025C_1v80
     - 1.646
     - 2.143
     - 0.459
     - 6.597
     - 0.459
   * - ff_n40C_1v95
     - 0.973
     - 1.293
     - 0.204
     - 6.697
     - 0.204

Against the third sign-off at RTL freeze (:doc:`r09_third_signoff`):

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r13
   * - vclk insertion at ss, 3G / HD (ns)
     - 3.977 / 4.931
     - 2.632 / 3.630
   * - scan_clk skew over three trees, ss (ns)
     - 1.997
     - 0.553
   * - Setup slack, func_3g at ss (ns)
     - +0.578
     - +1.231
   * - Hold slack, worst at ff (ns)
     - +0.055
     - +0.056
   * - IR drop, VPWR (%)
     - 0.39
     - 0.43
   * - Placed cells
     - 31,065
     - 30,571
   * - Mutants, all / control
     - 83.3% / 80%
     - 86.7% / 80%

Open and unchecked
------------------

Sign-off passes, and the project's own clock checks fail on two targets that
sign-off does not measure. Both stand in signoff/pending: the func_hd
insertion at ss (3.630 ns against 3.5 ns) and the 3G high phase (6.527 ns at
the registers and 6.554 ns at tx_vclk at ss, by the clock edge script). DRC ran with density unchecked and the SRAMs
as black boxes, as sign-off notes.

The hand-off SDC check missed on one of its twelve comparisons: scan_shift
hold at ss reads 0.3686 ns through the hand-off SDC and SPEF against
sign-off's 0.3310 ns, 37.6 ps apart against a 10 ps tolerance. Sign-off's
worst path there starts at rx_data[11], an input timed against the mean
scan_clk arrival, and the hand-off SPEF is OpenROAD's extraction rather than
sign-off's own. That this is the whole cause was not confirmed. The other
eleven comparisons are within 8.3 ps, and the models are within 34 ps of the
flat port slacks.

The rate switch test failed on the RTL to read its figures: the bench's new
directed rate-write phases switch the rate 47 times before the two
switches under traffic, and the monitor kept only eight switch windows.
Commit 5a13fd3 keeps 256 and pairs the last ones with the bench's reports of
the switches under traffic. The test then passed on the RTL of the release
(shortest phase 6.734 ns at the ports and at 65 clock pins, the switches
settled 2.3 and 4.9 ref_clk cycles after their start, latency 400 over
58,706 words). On the final netlist, which takes over an hour and is not
part of ``make signoff``, it was started on its own on the same netlist (identical sha256) and had not ended when this record was committed.
