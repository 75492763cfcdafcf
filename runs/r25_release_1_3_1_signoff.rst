Release 1.3.1 sign-off
======================

Release 1.3.1 is release 1.3's layout with the bench built faster (run
record *Bench build time*): ECO 2's bench patch starts each run in a fork of
its own. No RTL, constraint, flow or layout file changed, and the final DEFs
are the same.

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10``
on a clean clone of commit 6565004, laid as release 1.3's (a parent folder
with a copy of the locked files, build/ a link to an empty folder). It
started at 23:48, while release 1.3's release run was in its own checks, and
gave its verdict at 00:27 (39 minutes, against 3 hours 6 minutes for release
1.3's); the own checks after it ended at 01:09, and make exited with status
0. It rebuilt the base layout, ECO 1 and ECO 2 with the final DEFs of
release 1.3 (e7194c08..., fb1242b1..., 5375bcf3...).

Sign-off lines
--------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  crossings    13 of 13 items passed, 105 s
   PASS  grid         7 of 7 items passed, 169 s
   PASS  placement    4 of 4 items passed, 179 s
   PASS  frozen       7 of 7 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  electrical   28 of 28 items passed, 257 s
   PASS  corners      15 of 15 items passed, 258 s
   PASS  slack        90 of 90 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  macros       7 of 7 items passed, 435 s
   PASS  antenna      1 of 1 items passed, 445 s
   PASS  clocks       30 of 30 items passed, 526 s
   PASS  exceptions   3 of 3 items passed, 526 s
   PASS  constrained  26 of 26 items passed, 526 s
   PASS  sdc          32 of 32 items passed, 526 s
   PASS  rtl          7 of 7 items passed, 684 s
   PASS  bench        18 of 18 items passed, 727 s
   PASS  power        5 of 5 items passed, 880 s
   PASS  coverage     3 of 3 items passed, 906 s
   PASS  lvs          10 of 10 items passed, 918 s
   PASS  routing      6 of 6 items passed, 994 s
   PASS  ir           2 of 2 items passed, 1038 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       1 of 1 items passed, 219 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cowrie_aed_eco2: 32 passed; not applicable: rebuilt, levels

Every figure of the report equals release 1.3's but rtl_simulation_s, the
wall time of the bench's runs (40.9 s in release 1.3's run, 39.6 s here). The
record check passed against the same runs/signoff.csv.

Same runs, same checks
----------------------

``make compare-bench BEFORE=<release 1.3's sign-off folder> AFTER=<this
run's>`` at commit c40285a. The twelve bench logs and the planted fault's
twelve run logs were each the same line for line (24 lines of its output,
left out here); the rest of its output:

.. code-block:: text

   compare_bench: same  check bench: pass / pass, 18 items
   compare_bench: same  mutants: 55 rows, 43 caught; verdicts and changes compared, 25 caught mutants named by another of their failing runs
   compare_bench: same  check mutants: pass / pass, 2 items
   compare_bench: same  coverage lines_percent: 99.552 before, 99.552 after
   compare_bench: same  coverage branches_percent: 98.132 before, 98.132 after
   compare_bench: same  check faults: pass / pass, 1 items
   compare_bench: PASS

Own checks of the release run
-----------------------------

After sign-off, ``make signoff`` ran the rest in the same clone, and every
line passed; make exited 0 at 01:09 (1 hour 21 minutes from the start, with
release 1.3's own checks beside it until 00:29 and release 1.2's sign-off,
``make signoff-eco1``, from 00:45):

.. code-block:: text

   clock_edges: PASS             (ECO 1's layout as ECO 2's start)
   clock_figures: PASS
   eco_start: recorded
   clock_stages: 9 tables        (base, expected and ECO at ss, tt and ff, 6,824 sinks)
   eco2-changes: eco/eco2_ctrl_rate/changes.txt is up to date
   scan_shift_sim: PASS, 8 chains   (hclk chain 268)
   reset_fourstate: PASS
   random_start: PASS            (14 runs, seeds 1 and 2, all BENCH PASS)
   arst_in_frame: PASS           (arst_in_frame and arst_in_frame_hd)
   clock_figures: PASS           (ECO 2's layout, ss, tt and ff)
   clock_edges: PASS             (func_3g registers at ss 6.706 / 6.704 ns high / low)
   utilization: PASS
   ir_drop: PASS, 2 rails        (VPWR 0.404%, 7.27 mV; VGND 0.400%)
   check_gds: PASS, check_lef: PASS, check_netlist: PASS, check_sdc: PASS (12 pairs within
                                  0.7 ps of sign-off), check_liberty: PASS, handoff-checks: PASS
   rate_switch: PASS             (RTL: 65 clock pins probed, shortest phase 6.734 ns)
   counter_saturation: PASS
   mutant_proofs: PASS
   rate_after_hresetn: PASS
   own-checks: PASS
   rate_switch: PASS             (ECO 2's netlist: 7,921 clock pins probed, shortest phase
                                  6.734 ns over 456,915,318 edges, latency 400 over 58,706
                                  active words)
   rate-switch-test on build/eco2/final/cowrie_aed.v: PASS

The own clock tables (build/checks/clock_figures.txt and clock_edges.txt)
are byte for byte those of release 1.3's release run. The own checks that run
the bench in the simulator (random starts, arst_in_frame, the rate switch
test and the rate after hresetn) ran the forked bench too.

Release 1.2 after the change
----------------------------

The change leaves tb/, rtl/ and signoff/cowrie_aed_eco1.toml alone. ``make
signoff-eco1 SIGNOFF_CORES=8`` on a clean clone of 46c840b, laid as above,
started at 00:34 and ended at 01:51 with make exit 0:

.. code-block:: text

   SIGNOFF PASS cowrie_aed_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its record check passed against release 1.2's rows of runs/signoff.csv (20
of 20 items).
