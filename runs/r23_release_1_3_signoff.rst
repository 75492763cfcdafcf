Release 1.3 sign-off
====================

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14``
on a clean clone of commit 43fb198, with build/ a link to an empty folder,
started at 17:11. It rebuilt the base layout and ECO 1 (final DEFs with the
same checksums as release 1.2: e7194c08... and fb1242b1...), applied ECO 2
(final DEF 5375bcf3..., the same as the runs of run record *ECO 2, CTRL.RATE
across hresetn alone*), built the GDS and the hand-off views from ECO 2's
layout, and started sign-off on it with signoff/cowrie_aed_eco2.toml.

The record that a release compares with was written before it, on the same
layout, by two runs with --record in the project (commits 43fb198 and
106d2b4): the first left out the goals check, so the goal figure
resample_cycles_per_tap, which is computed from the bench's figures, was not
recorded, and a run of bench, placement, frozen and goals added it. While the
release run was going, its clone was fast-forwarded from 43fb198 to 106d2b4,
which differs only in runs/signoff.csv; no stage of the build reads that file,
and sign-off's record check reads it at the end of the run.

When this record was written (18:50) the run had passed every check that it
runs but the fault check, which was building the bench on the faulted copy
(about 45 minutes), and the record check, which comes last; after them it
runs the own checks. Its verdict is not in this record.

Sign-off lines of the release run
---------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  crossings    13 of 13 items passed, 101 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  antenna      1 of 1 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   28 of 28 items passed, 165 s
   PASS  corners      15 of 15 items passed, 166 s
   PASS  slack        90 of 90 items passed, 174 s
   PASS  frozen       7 of 7 items passed, 187 s
   PASS  grid         7 of 7 items passed, 2594 s
   PASS  exceptions   3 of 3 items passed, 2667 s
   PASS  clocks       30 of 30 items passed, 2667 s
   PASS  constrained  26 of 26 items passed, 2667 s
   PASS  sdc          32 of 32 items passed, 2668 s
   PASS  macros       7 of 7 items passed, 2685 s
   PASS  bench        18 of 18 items passed, 2721 s
   PASS  coverage     3 of 3 items passed, 2850 s
   PASS  rtl          7 of 7 items passed, 2914 s
   PASS  routing      6 of 6 items passed, 2959 s
   PASS  lvs          10 of 10 items passed, 3058 s
   PASS  mutants      2 of 2 items passed, 3602 s
   PASS  drc          3 of 3 items passed, 3778 s
   PASS  gatesim      24 of 24 items passed, 5283 s
   PASS  power        5 of 5 items passed, 5294 s
   PASS  ir           2 of 2 items passed, 5379 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        16 of 16 items passed, 0 s

The lock check had nothing to compare in a clone outside the project's
folder and was not applicable (its line is left out above), as in every
release run.

Own checks on ECO 2's layout
----------------------------

These ran in the project on the same layout (the same final DEF), while the
release run's sign-off was going; the release run runs them again after its
sign-off.

.. code-block:: text

   clock_edges: PASS            (ECO 2's DEF, ss, tt and ff; 3G registers 6.706 / 6.704 ns at ss)
   clock_figures: PASS          (insertion func_hd 3.182 ns at ss, skew 0.424 / 0.257 / 0.180 ns)
   rate_switch: PASS            (ECO 2's netlist: 7,921 clock pins probed, shortest phase 6.734 ns,
                                 latency 400 over 58,706 active words)
   handoff-checks: PASS         (views built from ECO 2's database; check_sdc within 0.7 ps of
                                 sign-off in all 12 pairs, against the record run's report)
   ir_drop: PASS, 2 rails       (VPWR 0.404%, VGND 0.400%, from a run of sign-off's ir check)
   scan_shift_sim: PASS, 8 chains   (hclk chain 268)
   rate_after_hresetn: PASS     (rate_after_hresetn and rate_reset_meet alone)

   In the first clean run of commit 7f29a7f, stopped after these:
   reset_fourstate: PASS
   random_start: 14 of 14 runs BENCH PASS (resets, reset_min, rate_switch, scan_power, workload,
                 rate_after_hresetn, rate_reset_meet; seeds 1 and 2)
   arst_in_frame: PASS (3G and HD)
   eco_start: recorded          (ECO 1: clock_edges PASS)

   The planted fault (tests/faults/eco2_released_rate.patch) on a copy of the RTL that ships:
   rate_after_hresetn: rate_after_hresetn seed 1 FAIL
   ERROR at 150132.700 ns: hresetn alone for 2 hclk cycles with HD running: CTRL reads 00090005
   in the first access, expected 00090004
   rate_after_hresetn: rate_reset_meet seed 1 FAIL

Figures
-------

Slack, hold, power and IR drop are those of the runs with --only on this
layout that the record took (the release run's report gives the same figures
when its record check passes within 2%):

.. list-table::
   :header-rows: 1

   * - Figure
     - func_3g
     - func_hd
     - scan_shift
   * - Setup and recovery slack, ss (ns)
     - +0.603
     - +1.596
     - +3.980
   * - Hold and removal slack, ss (ns)
     - +0.317
     - +0.317
     - +0.528
   * - Hold and removal slack, ff (ns)
     - +0.106
     - +0.106
     - +0.083

Power on the workload at tt is 90.06 mW and the static drop 0.404% on VPWR
(7.27 mV). Sign-off's mutants check on the RTL that ships (in the release run,
and the same in a run with --only before it) caught 27 of 30 in the whole draw (90%,
bar 85%) and 16 of 20 in control logic (80%, bar 70%). Its survivors are
release 1.2's six (5, 13, 31, 96, 102, 105; run record *Mutant survivors*) and
one new one, 110: the first stage of the ref_clk synchronizer of the CTRL
write toggle inverted. That mutant makes a write event when the ref_clk side
of the handshake leaves hresetn. In release 1.2 such an event loaded RATE's
reset value 1 and switched HD video to 3G, which the bench caught; with
ECO 2 RATE holds the running rate through hresetn alone, so the event loads
the running rate and changes nothing. It could show only where RATE differs
from the running rate as the ref_clk side leaves reset: close to vrst_n's
release, where the interface lets the outcome be either rate, or with a CTRL
write whose toggle reaches ref_clk before the reset's release has passed its
two ref_clk stages, which the specified clocks do not allow (the first write
after hresetn ends its data phase 29 ns or more after the release, and the
ref_clk side leaves reset 27 ns after it at most, without a metastable
stage). No bench run within the specification tells it from the design; it
stays a listed survivor, without a proof.
