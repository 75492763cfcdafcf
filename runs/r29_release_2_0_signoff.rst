Release 2.0 sign-off
====================

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10``
on a clean clone of commit 98f9216, laid as release 1.3.1's (a parent folder
with a copy of the locked files, build/ a link to an empty folder, the
committed thread counts: eight for the block's stages, four for the
derivative's). It started at 05:38 and rebuilt every layout from synthesis:

.. code-block:: text

   e7194c088976c59dc91150327447b0c5  build/final/cowrie_aed.def          (base, as release 1.3.1)
   fb1242b1c41f1523dee845d9568942bf  build/eco1/final/cowrie_aed.def     (ECO 1, as release 1.3.1)
   5375bcf34ae201e13b4b691e47affa45  build/eco2/final/cowrie_aed.def     (ECO 2, as release 1.3.1)
   ddda6554b339c9eddc3d533b12f74661  build/compact/final/cowrie_aed.def  (the derivative, as the record run's)

Release 1.3.1's layout
----------------------

Sign-off on ECO 2's layout gave its verdict at 06:37, 59 minutes after the
start:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  frozen       7 of 7 items passed, 249 s
   PASS  bench        18 of 18 items passed, 533 s
   PASS  slack        90 of 90 items passed, 670 s
   PASS  clocks       30 of 30 items passed, 930 s
   PASS  lvs          10 of 10 items passed, 1330 s
   PASS  mutants      2 of 2 items passed, 1503 s
   PASS  drc          3 of 3 items passed, 1794 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       1 of 1 items passed, 623 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cowrie_aed_eco2: 32 passed; not applicable: rebuilt, levels

(The other 18 checks passed as in release 1.3.1's release run; the run's log
lists them.) The lock check compared both locked limits files.

The own checks that follow passed on ECO 2's layout, as in release 1.3.1,
with the new load check of the read-data pins:

.. code-block:: text

   eco_start: recorded            (ECO 1's clock figures as ECO 2's start)
   eco2-changes: eco/eco2_ctrl_rate/changes.txt is up to date
   scan_shift_sim: PASS, 8 chains
   reset_fourstate: PASS
   random_start: PASS
   arst_in_frame: PASS
   clock_figures: PASS
   clock_edges: PASS
   utilization: 45.09% against 45% +/- 2 points
   ir_drop: PASS, 2 rails
   handoff-checks: PASS
   rate_switch: PASS
   counter_saturation: PASS
   mutant_proofs: PASS
   rate_after_hresetn: PASS
   dout1_load: 170 dout1 nets read, 22 unread, worst 16.08 fF, 0 over the planned 24.0 fF, limit 27.56 fF
   own-checks: PASS
   rate-switch-test on build/eco2/final/cowrie_aed.v: PASS   (7,921 clock pins, shortest phase 6.734 ns)

The derivative
--------------

Sign-off on cowrie_aed_compact's layout gave its verdict at 07:50, 2 hours
12 minutes after the start, with the record check comparing the figures of
the record run (commit 98f9216):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  electrical   28 of 28 items passed, 175 s
   PASS  slack        90 of 90 items passed, 179 s
   PASS  routing      6 of 6 items passed, 559 s
   PASS  lvs          10 of 10 items passed, 749 s
   PASS  bench        18 of 18 items passed, 761 s
   PASS  clocks       30 of 30 items passed, 915 s
   PASS  ir           2 of 2 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 1259 s
   PASS  mutants      2 of 2 items passed, 1374 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 498 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cowrie_aed_compact: 31 passed; not applicable: frozen, rebuilt, levels

(The other 14 checks passed too; the run's log lists them.) Its figures are
those of the record run: setup slack +1.389 / +1.586 / +2.942 ns in func_3g,
func_hd and scan_shift at ss, hold +0.637 ns at ss and +0.194 ns at ff, die
3,269,055 um2 at 2.202:1, static IR drop 0.37%, power 91.84 mW.

The derivative's own checks (``make own-checks-compact``, run by ``make
signoff`` after its sign-off) gave the figures of the run record *Compact
derivative: clock tree* on the same layout:

.. code-block:: text

   utilization: 65.07% against 65% +/- 2 points
   clock_figures: func_hd    ss_100C_1v60  vclk       6826    3.034    0.591    3.625  FAIL insertion over 3.5
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  6814    2.884    6.684    6.696  FAIL phase under 6.7
   func_3g  tt_025C_1v80  tt_025C_1v80  registers  6814    1.640    6.695    6.691  FAIL phase under 6.7
   func_3g  ff_n40C_1v95  ff_n40C_1v95  registers  6814    1.104    6.707    6.692  FAIL phase under 6.7
   scan_shift_sim: PASS, 8 chains
   check_floorplan: PASS
   rate_switch: PASS              (RTL, and the derivative's netlist: 7,931 clock pins, shortest phase 6.734 ns)
   ir_drop: PASS, 2 rails
   dout1_load: 170 dout1 nets read, 22 unread, worst 16.08 fF, 0 over the planned 24.0 fF, limit 27.56 fF
   check_liberty: FAIL func_hd ss_100C_1v60: 325 port slacks of the model within 0.05 ns of the flat netlist's ..., largest difference 0.0595 ns (tx_valid min)
   handoff-checks-compact: FAIL: handoff-liberty-compact   (GDS, LEF, netlist and SDC checks pass)
   own-checks-compact: FAIL: own-clock-figures-compact own-clock-edges-compact handoff-checks-compact

``make signoff`` ended at 08:07 (2 hours 29 minutes) with status 2, from the
derivative's own checks alone. These three misses are the rows of
signoff/pending. Release 2.0 is therefore not signed off at every target:
both layouts pass sign-off, release 1.3.1 passes its own checks, and the
derivative misses the func_hd insertion delay (3.625 ns at ss against
3.5 ns), the 3G phase (16 ps short at ss) and one hand-off model tolerance.

CI (``bash .ci/run``, CI=true, an empty HOME) passed on a clean clone of
ff6538b in 12.4 minutes, beside the release run.
