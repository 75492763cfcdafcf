Release 1.3 sign-off
====================

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``
on a clean clone of commit 5736bb8, in a folder whose parent also holds a
copy of the locked files, as CI's clone is laid, with build/ a link to an
empty folder. It started at 20:43 and gave its verdict at 23:48 (3 hours 6
minutes); the own checks after it ended at 00:29, and make exited with
status 0. It rebuilt the base layout and ECO 1 (final DEFs e7194c08...
and fb1242b1..., as in release 1.2), applied ECO 2 (final DEF 5375bcf3..., the
same as the runs of run record *ECO 2, CTRL.RATE across hresetn alone*),
built the GDS and the hand-off views from ECO 2's layout, and ran sign-off on
it with signoff/cowrie_aed_eco2.toml. Beside it ran the two CI runs and the bench
builds of run record *Bench build time* (20:43 to 22:30) and, from 23:48,
during its own checks, release 1.3.1's release run, so its times are those of
a loaded machine.

An earlier release run, on a clean clone of 43fb198 (fast-forwarded while it
ran to 106d2b4, which adds only the last recorded figure), had passed 29
checks when release 1.3 was landed and was still in the fault check, which
was building the bench on the faulted copy. It was stopped with the session
and gave no verdict. It was started outside a folder with the locked files,
so its lock check had nothing to compare.

The record that a release compares with was written before, on the same
layout, by two runs with --record in the project (commits 43fb198 and
106d2b4): the first left out the goals check, so the goal figure
resample_cycles_per_tap, computed from the bench's figures, was added by a
run of bench, placement, frozen and goals.

Sign-off lines of the release run
---------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  crossings    13 of 13 items passed, 119 s
   PASS  frozen       7 of 7 items passed, 205 s
   PASS  placement    4 of 4 items passed, 2352 s
   PASS  grid         7 of 7 items passed, 2360 s
   PASS  equiv        6 of 6 items passed, 2360 s
   PASS  macros       7 of 7 items passed, 2488 s
   PASS  routing      6 of 6 items passed, 2568 s
   PASS  parasitics   3 of 3 items passed, 2634 s
   PASS  electrical   28 of 28 items passed, 2634 s
   PASS  corners      15 of 15 items passed, 2634 s
   PASS  slack        90 of 90 items passed, 2635 s
   PASS  drc          3 of 3 items passed, 3404 s
   PASS  lvs          10 of 10 items passed, 5361 s
   PASS  coverage     3 of 3 items passed, 7482 s
   PASS  antenna      1 of 1 items passed, 7484 s
   PASS  bench        18 of 18 items passed, 7501 s
   PASS  constrained  26 of 26 items passed, 7542 s
   PASS  clocks       30 of 30 items passed, 7542 s
   PASS  sdc          32 of 32 items passed, 7542 s
   PASS  exceptions   3 of 3 items passed, 7542 s
   PASS  power        5 of 5 items passed, 7594 s
   PASS  rtl          7 of 7 items passed, 7657 s
   PASS  ir           2 of 2 items passed, 7684 s
   PASS  gatesim      24 of 24 items passed, 7692 s
   PASS  mutants      2 of 2 items passed, 7966 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2815 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cowrie_aed_eco2: 32 passed; not applicable: rebuilt, levels

The lock check compared the project's copy of the locked files with the
locked originals and passed. The fault check put the released RATE
behaviour back into a copy of the RTL: the bench's rate_switch and resets
runs failed on it (``ERROR at 34992.700 ns: AHB read of 008 gave 00090005,
expected 00090004``) and the other ten passed. The record check compared the
run's 20 figures with runs/signoff.csv and passed. The bench and the checks
that build it took most of the time: sign-off's bench check ended at 7,501 s
and the fault check alone took 2,815 s, each waiting on a build of about 40
minutes (run record *Bench build time*).

Own checks of the release run
-----------------------------

After sign-off, ``make signoff`` ran the rest in the same clone, on ECO 2's
layout and the RTL and bench that ship; every line passed and make exited 0
at 00:29 (3 hours 47 minutes from the start):

.. code-block:: text

   clock_edges: PASS             (ECO 1's layout as ECO 2's start)
   clock_figures: PASS
   eco_start: recorded
   clock_stages: 9 tables        (base, expected and ECO at ss, tt and ff, 6,824 sinks)
   eco2-changes: eco/eco2_ctrl_rate/changes.txt is up to date
   scan_shift_sim: PASS, 8 chains   (hclk chain 268)
   reset_fourstate: PASS
   random_start: PASS            (14 runs: resets, reset_min, rate_switch, scan_power, workload,
                                  rate_after_hresetn, rate_reset_meet; seeds 1 and 2)
   arst_in_frame: PASS           (arst_in_frame and arst_in_frame_hd)
   clock_figures: PASS           (ECO 2's layout, ss, tt and ff)
   clock_edges: PASS             (func_3g registers at ss 6.706 / 6.704 ns high / low)
   utilization: PASS
   ir_drop: PASS, 2 rails
   check_gds: PASS, check_lef: PASS, check_netlist: PASS, check_sdc: PASS (12 pairs within
                                  0.7 ps of sign-off), check_liberty: PASS, handoff-checks: PASS
   rate_switch: PASS             (RTL: 65 clock pins probed, shortest phase 6.734 ns)
   counter_saturation: PASS
   mutant_proofs: PASS           (six proofs, each also seen to fail without its assumptions)
   rate_after_hresetn: PASS      (rate_after_hresetn and rate_reset_meet alone)
   own-checks: PASS
   rate_switch: PASS             (ECO 2's netlist: 7,921 clock pins probed, shortest phase
                                  6.734 ns over 456,915,318 edges, switches settled 2.3 and 4.9
                                  ref_clk cycles after their start, latency 400 over 58,706
                                  active words)
   rate-switch-test on build/eco2/final/cowrie_aed.v: PASS

Figures
-------

Slack, hold, power and IR drop in the release run's report (the same as in
the runs with --only that the record took):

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
and the same in the runs before it) caught 27 of 30 in the whole draw (90%,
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
