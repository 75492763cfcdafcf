Bench build time
================

Release 1.3's bench took about 40 minutes to build, against about 9 in
release 1.2, and every check that builds it paid that: sign-off's bench,
coverage, mutants, gatesim, activity and fault checks, and CI. This record
measures where the time went, names the construct behind it, and gives the
figures before and after the change in ECO 2's bench patch (commit 32c26ab).
tb/ stays release 1.2's bench.

CI before the change
--------------------

``bash .ci/run`` with CI=true and an empty HOME on a clean clone of 5736bb8,
build/ a link to an empty folder. It ran beside the release run of run record
*Release 1.3 sign-off* (load average 4 to 11 on 15 cores), so the figures are
on a loaded machine. It passed in 5,657 s (94 minutes):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - patched copies (``make eco2-src``) and ``signoff validate`` of both ECO configurations
     - 3 s
   * - sign-off's lock, design, bench, coverage and mutants on the RTL that ships
     - 5,308 s (bench 2,849 s, coverage 2,856 s, mutants 5,307 s, from sign-off's lines; they run side by side)
   * - the flow through global placement and its checks (synthesis to scan stitching, check_flow with each SDC)
     - 14 s
   * - equivalence of the stitched netlist with the frozen RTL
     - 259 s
   * - sign-off's early run on the stitched layout
     - 71 s
   * - floorplan and scan targets
     - 2 s

Where the bench's build spends its time
---------------------------------------

The bench is built as sign-off builds it (the same simulator options, at
-O1 with four compile jobs), by a script that times each C++ compile, on the
same patched sources. Verilating takes 43 to 52 s; the C++ compile is the
rest.

Before the change (ECO 2's bench as released, release 1.3): 36 C++ files,
51.4 MB. Two files are large:

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Compile
     - Contents
   * - Vbench_cowrie_aed_tb__2.cpp
     - 11.8 MB
     - 2,271 s
     - one function of 170,870 lines: the process of the initial block that
       starts the runs, with every run's tasks inlined into it
   * - Vbench_cowrie_aed_tb__7.cpp
     - 28.9 MB
     - 132 s
     - the design's sequential logic, split into many functions (the same in
       release 1.2)
   * - the other 34 files
     - 10.7 MB
     - 86 s together
     -

The whole compile took 2,276 s; 2,271 s of it is the one large function. The
simulator inlines every task that a process calls, and a function that
suspends (a process with timing controls) cannot be split into smaller ones,
so the one initial block that calls run_test holds all sixteen runs. ECO 2's
bench added two runs (rate_after_hresetn, about 14,300 lines once inlined, and
rate_reset_meet, about 17,900) and called each from two places: under its own
name and inside the resets run, since sign-off's bench takes twelve runs at
most. That added 64,000 lines to a function of 103,250 in release 1.2, and
the C++ compiler's time grows much faster than the function's length: 8.5
minutes in release 1.2, 38 minutes here.

The change
----------

In ECO 2's bench patch, run_test starts each run in a fork of its own
(``fork run_workload(); join``), and the resets run does the same for its
three parts. A fork's branch is a process of its own, so the simulator makes
each run a function of its own. Nothing else changes: each run is called
with the same arguments at the same time step and the parent waits for it,
and the line numbers of tb/ stay the same, since the comments sit on the
task headers' lines.

After the change: 46 C++ files, 50.6 MB. The largest bench function is 18,245
lines (the first part of the resets run). The compile units, grouped four
ways by the simulator:

.. list-table::
   :header-rows: 1

   * - Unit
     - Compile
   * - group 1 (7 files, 6.7 MB: run functions)
     - 155 s
   * - Vbench_cowrie_aed_tb__17.cpp (28.9 MB, the design's sequential logic)
     - 142 s
   * - group 0 (9 files, 6.4 MB)
     - 102 s
   * - group 2 (4 files, 8.8 MB)
     - 47 s

The compile took 161 s at four jobs and verilating 43 s: 3.4 minutes in all,
against 38 minutes before. Release 1.2's bench (tb/ with rtl/), built the
same way while the release run was compiling two copies of the large
function beside it, took 22 s and 614 s: 10.6 minutes. The compile times
above were taken on the same loaded machine (load average 2 to 11), so they
compare only roughly.

Same runs, same checks
----------------------

``make compare-bench`` (scripts/compare_bench.py) compares the bench's
results of two sign-off runs. Before: release 1.3's release run (run record
*Release 1.3 sign-off*, commit 5736bb8). After: ``signoff run
signoff/cowrie_aed_eco2.toml --only bench,coverage,mutants,faults`` on a
clean clone of 32c26ab. Each run log is compared line by line, bar the
simulator's closing report (wall time, speed, memory) and the line naming
the file that called $finish, whose folder differs between clones (its line
number is the same). Mutants are compared by verdict and change; the run that
sign-off names for a caught mutant is only counted, since it named another
catching run for 25 of the 43 caught mutants although the twelve run logs are
the same. The script fails on a missing folder, file, check or figure; it was
seen to fail on a copy of the after folder with one count of the resets run
changed (``DIFFERS log run.test=resets.log ... first difference at line 76``),
with one mutant verdict changed, and with the fault's run logs left out.

.. code-block:: text

   compare_bench: same  log run.test=absent_groups.log: 25 lines, 10 report and check lines, BENCH PASS
   compare_bench: same  log run.test=errors.log: 27 lines, 12 report and check lines, BENCH PASS
   compare_bench: same  log run.test=hd_1080i.log: 33 lines, 18 report and check lines, BENCH PASS
   compare_bench: same  log run.test=hd_1080p24.log: 25 lines, 10 report and check lines, BENCH PASS
   compare_bench: same  log run.test=hd_720p.log: 25 lines, 10 report and check lines, BENCH PASS
   compare_bench: same  log run.test=hd_720p24.log: 25 lines, 10 report and check lines, BENCH PASS
   compare_bench: same  log run.test=rate_switch.log: 30 lines, 15 report and check lines, BENCH PASS
   compare_bench: same  log run.test=replace.log: 26 lines, 11 report and check lines, BENCH PASS
   compare_bench: same  log run.test=reset_min,seed=1.log: 31 lines, 16 report and check lines, BENCH PASS
   compare_bench: same  log run.test=resets.log: 94 lines, 79 report and check lines, BENCH PASS
   compare_bench: same  log run.test=scan_power.log: 31 lines, 16 report and check lines, BENCH PASS
   compare_bench: same  log run.test=workload.log: 35 lines, 20 report and check lines, BENCH PASS
   compare_bench: same  check bench: pass / pass, 18 items
   compare_bench: same  mutants: 55 rows, 43 caught; verdicts and changes compared, 25 caught mutants named by another of their failing runs
   compare_bench: same  check mutants: pass / pass, 2 items
   compare_bench: same  coverage lines_percent: 99.552 before, 99.552 after
   compare_bench: same  coverage branches_percent: 98.132 before, 98.132 after
   compare_bench: same  check faults: pass / pass, 1 items
   compare_bench: same  fault eco2_released_rate log run.test=absent_groups.log: 25 lines, 10 report and check lines, BENCH PASS
   compare_bench: same  fault eco2_released_rate log run.test=errors.log: 27 lines, 12 report and check lines, BENCH PASS
   compare_bench: same  fault eco2_released_rate log run.test=hd_1080i.log: 33 lines, 18 report and check lines, BENCH PASS
   compare_bench: same  fault eco2_released_rate log run.test=hd_1080p24.log: 25 lines, 10 report and check lines, BENCH PASS
   compare_bench: same  fault eco2_released_rate log run.test=hd_720p.log: 25 lines, 10 report and check lines, BENCH PASS
   compare_bench: same  fault eco2_released_rate log run.test=hd_720p24.log: 25 lines, 10 report and check lines, BENCH PASS
   compare_bench: same  fault eco2_released_rate log run.test=rate_switch.log: 39 lines, 15 report and check lines, BENCH FAIL
   compare_bench: same  fault eco2_released_rate log run.test=replace.log: 26 lines, 11 report and check lines, BENCH PASS
   compare_bench: same  fault eco2_released_rate log run.test=reset_min,seed=1.log: 31 lines, 16 report and check lines, BENCH PASS
   compare_bench: same  fault eco2_released_rate log run.test=resets.log: 157 lines, 81 report and check lines, BENCH FAIL
   compare_bench: same  fault eco2_released_rate log run.test=scan_power.log: 31 lines, 16 report and check lines, BENCH PASS
   compare_bench: same  fault eco2_released_rate log run.test=workload.log: 35 lines, 20 report and check lines, BENCH PASS
   compare_bench: PASS

Every run printed the same lines; the planted fault failed the same two runs
(rate_switch and resets) with the same lines, the mutants check caught the
same 43 of the 55 mutants that it lists (27 of 30 and 16 of 20), and coverage is the
same, 99.552% of lines and 98.132% of branches. Sign-off's lines gave 550 s
for the bench check against 7,501 s in the release run, 1,121 s for the
mutants check against 7,966 s, and 158 s for the fault check against 2,815 s.
The release run ran the layout checks beside the bench checks, on a machine
that also ran CI, so only the fault check's figures, which it runs on its
own after the others, compare directly.

The new check that had not been seen to fail
--------------------------------------------

Release 1.3 listed one new bench check that had never been seen to fail: in
rate_reset_meet, after a CTRL write and an hresetn 0 to 7 hclk cycles later,
the first access after the release must read the rate that ends up running,
or the rate before the write when hresetn came within 5 cycles of the write.
A scratch change of the patched RTL copy (not committed) makes RATE load the
other rate while hresetn is asserted, so that the first access after the
release reads a rate that the interface does not allow:

.. code-block:: text

   ahb_registers.sv, in the process that loads ctrl_rate:
   -      ctrl_rate <= h_running_rate;
   +      ctrl_rate <= host_active ? h_running_rate : ~h_running_rate;

rate_reset_meet on that copy (the bench of commit 32c26ab, seed 1, with the
message limit raised so that later messages are printed) fails. Earlier
checks of the run fail first (the first being ``hresetn alone in HD: CTRL
read in the first cycle gave 00090005 OKAY, expected 00090004``), and the
check in question fails in five of the eight cases where CTRL is read first:

.. code-block:: text

   ERROR at 50700.286 ns: hresetn 0 hclk cycles after a CTRL write to 3G: CTRL reads rate 1 in the first access after the release, with HD running
   ERROR at 51885.470 ns: hresetn 1 hclk cycles after a CTRL write to 3G: CTRL reads rate 1 in the first access after the release, with HD running
   ERROR at 56882.098 ns: hresetn 5 hclk cycles after a CTRL write to HD: CTRL reads rate 1 in the first access after the release, with HD running
   ERROR at 58161.558 ns: hresetn 6 hclk cycles after a CTRL write to 3G: CTRL reads rate 0 in the first access after the release, with 3G running
   ERROR at 59467.954 ns: hresetn 7 hclk cycles after a CTRL write to HD: CTRL reads rate 1 in the first access after the release, with HD running
   BENCH FAIL

In the other three cases the write's new rate was running and the first
access read it; in the cases where STATUS is read first, this scratch change
does not reach STATUS bit 0, which the RTL takes from the hclk copy of the
running rate. A first scratch change, which delayed the running rate into
RATE by four hclk cycles, failed another check of the same run
(``CTRL.RATE reads 0 in cycle 4 after hresetn``) but not this one.

CI after the change
-------------------

CI now runs the flow through global placement, equivalence, the early run
and the floorplan check beside sign-off's bench checks (``make -j 4
--output-sync=target ci`` in .ci/run, commit 06b2564), since none needs
another's results. ``bash .ci/run`` as above on a clean clone of 06b2564,
beside the same release run, passed in 655 s (10.9 minutes):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - sign-off's lock, design, bench, coverage and mutants
     - 651 s from its start (bench 228 s, coverage 232 s, mutants 651 s)
   * - the flow through global placement and its checks
     - 15 s, beside it
   * - the floorplan and scan targets
     - 2 s, beside it
   * - sign-off's early run
     - 80 s, beside it
   * - equivalence
     - about 260 s, beside it

CI is now within its 20-minute aim. What takes its time is the mutants
check: one build of the bench with every mutant in it (about 6 minutes at
four compile jobs, on the loaded machine) and then the runs that each mutant
needs (about 9 minutes at four runs at a time when measured with --only,
less at CI's eight).
