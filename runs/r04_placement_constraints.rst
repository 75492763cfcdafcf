Placement with corrected clock constraints
==========================================

After the clock-sense fix of :doc:`r03_first_placement`, func_hd showed a
hold miss of 13.28 ns at the rate mux's output NAND, and scan_shift one of
6.12 ns at the vclk scan mux leg.

Diagnosis
---------

Once a leg's clock is stopped at its leg NAND, the leg's output still
carries that signal as data into the output NAND, where the timer infers a
clock-gating check of one clock against the other. In scan_shift both rate
legs were live, so the vclk scan mux's functional leg saw both ref_clk and
ref_div2.

Fix
---

Inferred gating checks are disabled on the four output NANDs (the checks at
the leg NANDs, where each select meets its own clock, stay), and scan_shift
keeps the rate mux at its reset rate by stopping ref_div2 as func_3g does.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS before
     - Setup WNS after
     - Hold before
     - Hold after
   * - func_3g
     - -0.53
     - +0.08
     - -6.12
     - +0.03
   * - func_hd
     - -
     - +2.18
     - -13.28
     - +0.03
   * - scan_shift
     - -
     - +3.85
     - -6.12
     - +0.03

The func_3g setup change (-0.53 to +0.08 ns) comes from the placement run
after the fix, not from the constraints: the worst path is the same
interpolator accumulator. Sign-off's early run on the placed DEF passes lock,
placement (taps), sdc, constrained and exceptions in all three modes.
Clock trees are not built yet, so these figures exclude skew and insertion.
