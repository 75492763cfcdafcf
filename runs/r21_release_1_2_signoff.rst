Release 1.2 sign-off
====================

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
e8c71c5, with build/ a link to an empty folder, 64 minutes. The run
rebuilt the base layout (its final DEF has the same checksum as release
1.1's), applied ECO 1 (eco/eco1_vclk_duty/changes.txt), built the GDS and the
hand-off views from the ECO's layout, ran sign-off on it with
signoff/cowrie_aed_eco1.toml, recorded the base's clock figures as the ECO's
start, tabulated the high phase by stage, and ran the project's own checks
and the rate switch test on the ECO's layout and netlist. The ECO's DEF has
the same checksum as that of the run in the record *ECO 1, vclk duty cycle*.

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        90 of 90 items passed
   PASS  clocks       30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 1800 s
   all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   PASS  goals        15 of 15 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cowrie_aed_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check had nothing to compare in a clone outside the project's
folder and was not applicable, as in every release run; ``signoff lock`` in
the project passes with 29 locked files. The frozen figures are cells added 0, removed 0, resized 31,
moved 9 and nets routed again 42, within the goals that the change list
sets.

.. list-table::
   :header-rows: 1

   * - Figure
     - func_3g
     - func_hd
     - scan_shift
   * - Setup and recovery slack, ss (ns)
     - +0.603
     - +1.561
     - +3.982
   * - Hold and removal slack, ss (ns)
     - +0.302
     - +0.302
     - +0.529
   * - Hold and removal slack, ff (ns)
     - +0.106
     - +0.106
     - +0.083

Power on the workload at tt is 90.05 mW, the static drop 0.404% on VPWR
(7.27 mV) and 0.400% on VGND, coverage 99.5% of lines and 98.1% of branches.

Own checks
----------

.. code-block:: text

   eco_start: recorded            (base: clock_edges FAIL, clock_figures PASS)
   scan_shift_sim: PASS, 8 chains
   reset_fourstate: PASS
   random_start: PASS
   arst_in_frame: PASS            (3G and HD, 512 of 512 first frames embedded each)
   clock_figures: PASS
   clock_edges: PASS
   utilization: 45.17% against 45% +/- 2 points
   ir_drop: VPWR      0.404% (ok, limit 3.0%)
   handoff-checks: PASS           (check_sdc within 0.7 ps of sign-off in all 12 pairs)
   rate_switch: PASS              (RTL)
   counter_saturation: PASS
   mutant_proofs: PASS
   own-checks: PASS
   rate-switch-test on build/eco1/final/cowrie_aed.v: PASS
   make exit 0

The rate switch test on the ECO's netlist probed all 7,919 clock pins and read
6.734 ns as the shortest phase at the ports and at every pin, with the two
switches under traffic settled 2.3 and 4.9 ref_clk cycles after their start
and the latency 400 again 13.5 and 6.7 ns after their end.

The clock edge script on the ECO's layout, each corner with its own
extraction (ns):

.. code-block:: text

   mode     corner        wires         sinks     count   latest     high      low  verdict
   func_3g  ss_100C_1v60  ss_100C_1v60  rx_vclk       1    2.300    6.744    6.724  PASS
   func_3g  ss_100C_1v60  ss_100C_1v60  tx_vclk       1    2.444    6.735    6.733  PASS
   func_3g  ss_100C_1v60  ss_100C_1v60  sram         10    2.402    6.723    6.713  PASS
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  6814    2.464    6.706    6.704  PASS
   func_3g  tt_025C_1v80  tt_025C_1v80  rx_vclk       1    1.318    6.727    6.741  PASS
   func_3g  tt_025C_1v80  tt_025C_1v80  tx_vclk       1    1.402    6.722    6.746  PASS
   func_3g  tt_025C_1v80  tt_025C_1v80  sram         10    1.377    6.721    6.734  PASS
   func_3g  tt_025C_1v80  tt_025C_1v80  registers  6814    1.412    6.710    6.712  PASS
   func_3g  ff_n40C_1v95  ff_n40C_1v95  rx_vclk       1    0.910    6.728    6.740  PASS
   func_3g  ff_n40C_1v95  ff_n40C_1v95  tx_vclk       1    0.965    6.724    6.744  PASS
   func_3g  ff_n40C_1v95  ff_n40C_1v95  sram         10    0.946    6.722    6.735  PASS
   func_3g  ff_n40C_1v95  ff_n40C_1v95  registers  6814    0.972    6.714    6.716  PASS
   func_hd  ss_100C_1v60  ss_100C_1v60  rx_vclk       1    3.030   13.352   13.584  PASS
   func_hd  ss_100C_1v60  ss_100C_1v60  tx_vclk       1    3.173   13.344   13.592  PASS
   func_hd  ss_100C_1v60  ss_100C_1v60  sram         10    3.131   13.331   13.573  PASS
   func_hd  ss_100C_1v60  ss_100C_1v60  registers  6814    3.193   13.315   13.563  PASS
   func_hd  tt_025C_1v80  tt_025C_1v80  rx_vclk       1    1.671   13.396   13.540  PASS
   func_hd  tt_025C_1v80  tt_025C_1v80  tx_vclk       1    1.756   13.390   13.546  PASS
   func_hd  tt_025C_1v80  tt_025C_1v80  sram         10    1.731   13.390   13.533  PASS
   func_hd  tt_025C_1v80  tt_025C_1v80  registers  6814    1.765   13.379   13.511  PASS
   func_hd  ff_n40C_1v95  ff_n40C_1v95  rx_vclk       1    1.129   13.420   13.516  PASS
   func_hd  ff_n40C_1v95  ff_n40C_1v95  tx_vclk       1    1.184   13.416   13.520  PASS
   func_hd  ff_n40C_1v95  ff_n40C_1v95  sram         10    1.165   13.414   13.511  PASS
   func_hd  ff_n40C_1v95  ff_n40C_1v95  registers  6814    1.191   13.406   13.492  PASS

The clock figures (insertion to the latest vclk sink and skew, ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - 3G insertion
     - HD insertion
     - vclk skew
     - scan_clk skew, three trees
   * - ss_100C_1v60
     - 2.453
     - 3.182
     - 0.424
     - 0.424
   * - tt_025C_1v80
     - 1.406
     - 1.759
     - 0.257
     - 0.257
   * - ff_n40C_1v95
     - 0.967
     - 1.186
     - 0.180
     - 0.180

The base's figures, recorded as the ECO's start, are those of the base in
the record *ECO 1, vclk duty cycle*: the clock edge script fails on the base
(6.692 ns high phase at the registers at ss), and the clock figures pass
(func_hd insertion 3.233 ns at ss). ``make clock-stages`` wrote the same
table as the record's.

Not checked
-----------

The SRAMs have a typical view only, so paths through them, their power and
the drop near them are estimates. Sign-off read the layout at its own
extraction; the clock edge script read the flow's. The mutant proofs of the
own checks cover the state after a reset in functional mode, not the state
after a scan exit before its reset.
