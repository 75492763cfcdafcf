Release 2.4 layouts
===================

Release 2.4 lays out both layouts again from synthesis of the RTL of run
record *Release 2.4, long stops of the video* (29,189 cells synthesized,
28,302 in release 2.3). The block keeps release 2.3's flow settings. The
derivative was tried with placement bands against its global routing
overflow, and with a new choice of the phase change, against the 3G low
phase at ss that release 2.3 missed (6.695 ns).

Rate switch test on a netlist
-----------------------------

Release 2.3's release run failed the rate switch test on both netlists,
the block's and the derivative's, with the simulator's exit 1 and no bench
verdict. Its log shows the cause: ``tb_audio.svh:375: error: no class or
package is named cowrie_pkg``. Release 2.3's bench reads INTERP_TAPS from
the design package for its stopped-group watch, and the netlist run gave
the simulator only the netlist. scripts/rate_switch_test.py now puts every
design file that holds a package and no module ahead of the netlist. On
release 2.3's derivative netlist the test then passed: 8,197 clock pins
probed, shortest phase 6.734 ns at the ports and at every pin, both
switches settled in 2.3 and 4.9 ref_clk cycles.

The phase choice
----------------

The phase change chose each branch's pair at the layout's clock path cells
and then the cells by the count of corners met with 2 ps. On the
derivative's first placement with a band in front of DE0's ports, that left
the registers at 6.701 / 6.693 ns at ss (estimate), while the branches
chosen at the shift of a clkbuf_8 at the ref_clk pin met 6.7 ns at every
corner. The choice now takes the cells for the branches as they are, then
the branches at the phases those cells give, three rounds, and keeps the
cells whose worst corner is longest. On the block's tables the change list
is the same as before.

Derivative trials
-----------------

Every trial below is the derivative laid out from synthesis with release
2.4's RTL, four threads. Overflow is global routing's last figure before
detailed routing. Phases are the registers' shortest high and low at ss,
from make own-clock-edges-compact where measured, else the phase choice's
estimate. The func_hd insertion is make own-clock-figures-compact's, or the
routing stage's estimate where marked.

.. list-table::
   :header-rows: 1
   :widths: 40 10 28 22

   * - Placement and routing settings
     - Overflow (tracks)
     - 3G phase at ss (ns)
     - func_hd insertion at ss (ns)
   * - release 2.3's settings
     - 11
     - 6.699 / 6.695 (estimate)
     - 3.430
   * - a band of 50% over 280..340 x 625..695 um in front of DE0 and one
       over 1700..1840 x 60..101 um beside the AHB band (A)
     - 1
     - 6.701 / 6.693 (estimate); 6.705 / 6.700 with the new choice
     - about 3.55
   * - A's bands at 40%
     - 44
     - not judged
     - -
   * - A's port band over 250..370 um
     - 2
     - 6.697 / 6.691 (estimate)
     - 3.557
   * - A's port band over 280..330 x 650..695 um
     - 2
     - 6.700 / 6.693 (estimate)
     - 3.750 (routing estimate)
   * - the AHB band alone, a met1 reserve of 0.22
     - 3
     - 6.698 / 6.691, tt 6.697 (estimate)
     - 3.500 (routing estimate)
   * - A's port band over 260..360 um at 60%
     - 3
     - 6.691 / 6.688 (estimate)
     - 3.540 (routing estimate)
   * - A, met1 reserve 0.22, 0.20, or 0.20 and 0.22 with none on met3
     - 1 each
     - stopped after routing
     - -
   * - A, with the leaf of the latest sink at its fastest cell
     - 1
     - 6.704 / 6.700
     - 3.549

The overflow moved with each band to the next gcells at DE0's west end,
where the deembed FIFO's hold registers and the read data of both DE
macros cross, at 113% of what detailed routing can fill. Each band in front
of DE0's ports drew the interpolator's clock gate copies further from the
root, and their branch became the latest by 0.1 ns. A leaf rule that gave
the latest sinks' gate copies sdlclkp_4 took 22 ps off, not the 50 needed,
so the bands and the rule were dropped. The derivative ships with release
2.3's settings and the new choice.

The block
---------

The block keeps release 2.3's settings. Its first layout of release 2.4's
RTL is the one that ships: the phase choice gives the same change list under
the old and the new rule, and own-clock-edges reads 6.701 / 6.702 ns at ss
(estimate 6.700 / 6.702), 6.710 / 6.715 at tt and 6.714 / 6.716 at ff. The
margin at ss is 1 ps, against 7 in release 2.3. The hand-off models of
tdm_din[0] lie 47.0 ps from the flat netlist at ss, against the check's
50 ps (28.8 in release 2.3). Global routing overflows by 16 tracks (14 in
release 2.3).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` on a clean clone of
commit 074a3aa, started at 19:58, 134.1 minutes. Both DEFs match the trials' (block
f39e89ff, derivative f47062a6).

.. code-block:: text

   SIGNOFF PASS cowrie_aed: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       20 of 20 items passed, 0 s
   own-checks: PASS
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  7186    2.496    6.701    6.702  PASS
   func_hd    ss_100C_1v60  vclk       7198    2.759    0.539    3.297  PASS
   rate_switch: pass shortest phase at 8271 register and macro clock pins 6.734 ns
   rate-switch-test on build/final/cowrie_aed.v: PASS
   SIGNOFF PASS cowrie_aed_compact: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   func_3g  ss_100C_1v60  ss_100C_1v60  registers  7186    2.742    6.700    6.693  FAIL phase under 6.7   (derivative)
   func_hd    ss_100C_1v60  vclk       7198    2.998    0.436    3.434  PASS   (derivative)
   rate_switch: pass shortest phase at 8285 register and macro clock pins 6.734 ns   (derivative's netlist)

Block at ss: setup +0.696 / +1.527 / +4.026 ns, hold +0.493 ns (ff +0.038 ns
in scan_shift), 33,078 placed cells, IR drop 0.419%, 92.27 mW. Derivative: setup +0.319 /
+1.161 / +3.700 ns, hold +0.673 ns at ss (ff +0.167 ns), 35,868 placed cells,
IR drop 0.387%, 93.61 mW, global routing overflow 11 tracks. Its own checks
fail on the registers' 3G low phase at ss alone (own-checks-compact: FAIL:
own-clock-edges-compact); its hand-off checks pass. CI passed on a clean clone
of 074a3aa in 15.8 minutes, beside the release run.
