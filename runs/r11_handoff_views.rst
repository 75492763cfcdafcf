Hand-off views checked
======================

The hand-off views were rebuilt from the frozen layout (flow and checks of
commits 9ad501e to af19ce3, the layout of :doc:`r09_third_signoff` again:
the same slack to the picosecond) and checked with ``make handoff-checks`` and
``make rate-switch-test``, against sign-off's slack check on the same layout
(``signoff run signoff/cowrie_aed.toml --only slack``, 90 of 90 items).

Before
------

Each view as ``make handoff`` first wrote it missed something:

* The netlist was the layout tool's own. Its content differs from the one
  that sign-off writes from the final DEF and proves (declarations in
  another order, SHA-256 1a011d57 against 7cc32777).
* The SPEF was the layout tool's extraction. With it the hand-off
  constraints gave func_3g setup at ss 59 ps below sign-off's (0.5193
  against 0.5779 ns) and scan_shift hold 42 ps above.
* The abstract's supply pins were 5 um stubs at the ends of the met5 straps,
  and every layer from met1 to met5 was obstructed over the whole die, pins
  included (check_lef: 5 misses).
* The models marked rx_vclk and tx_vclk as clocks with no source. In
  func_hd they gave these clocks the delay of the closed ref_clk leg, 0.95 ns
  short at ss, so rx_data's setup slack read 0.94 ns better through the model
  than in the flat netlist.

Fixes
-----

The netlist is now written by OpenROAD from the final DEF, as sign-off
reads the layout, and both SPEFs come from OpenROAD's extraction of the same
DEF with the flow's rules. The abstract is completed by a script that puts
the special nets' met5 straps in as the supply pins and obstructs met1 to
met4 except at each signal pin and its spacing. The models are written with
each clock leg that the mode stops disabled, and a script adds a
``generated_clock`` group for each forwarded clock (master pin and division
from the mode's constraints) and, in func_hd, rising_edge arcs from ref_clk
through the divider, measured in the same session.

Results
-------

Constraints against sign-off's slack (ns), hand-off netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
   * - func_3g ss_100C_1v60
     - 0.5783
     - 0.5779
     - 0.5221
     - 0.5210
   * - func_3g ff_n40C_1v95
     - 3.6522
     - 3.6456
     - 0.1255
     - 0.1251
   * - func_hd ss_100C_1v60
     - 1.1507
     - 1.1494
     - 0.5221
     - 0.5210
   * - func_hd ff_n40C_1v95
     - 3.6522
     - 3.6456
     - 0.1255
     - 0.1251
   * - scan_shift ss_100C_1v60
     - 2.8769
     - 2.8725
     - 0.3928
     - 0.3899
   * - scan_shift ff_n40C_1v95
     - 5.1939
     - 5.1934
     - 0.0576
     - 0.0549

The largest difference is 6.6 ps (func_3g and func_hd setup at ff), within
the check's 10 ps. Read with sign-off's own SPEF, the same constraints gave
its slack within 2 ps.

Models in a wrapper with the mode's port budgets, against the flat netlist
(worst slack of the whole context, ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Context setup
     - Context hold
     - Largest port difference
     - Reconvergence credit lacking
   * - func_3g ss_100C_1v60
     - 0.2331
     - 0.5438
     - 0.030 (hready hold)
     - 0.346
   * - func_3g ff_n40C_1v95
     - 3.9006
     - 0.0801
     - 0.010
     - 0.130
   * - func_hd ss_100C_1v60
     - 1.6184
     - 0.4772
     - 0.030
     - 0.436
   * - func_hd ff_n40C_1v95
     - 3.9006
     - 0.0568
     - 0.010
     - 0.159
   * - scan_shift ss_100C_1v60
     - 20.308
     - 0.3939
     - 0.040 (scan_in[0] setup)
     - 0
   * - scan_shift ff_n40C_1v95
     - 25.356
     - 0.0579
     - 0.015
     - 0

Port slacks are compared with the flat ones without reconvergence credit,
which a model cannot carry. The credit lacking is what the video ports lose
through the model, so the context's setup at ss and hold at ff read lower than
the block's own (0.2331 against 0.5783 ns in func_3g). In the functional modes
19 port sides are bounded by ``set_max_delay -ignore_clock_latency`` (vrst_n,
arst_n, hresetn, scan_in and scan_out) and were listed, not compared: the
model reads them up to 3.5 ns optimistic on inputs and 2.1 ns pessimistic on
scan_out.

The other views:

.. code-block:: text

   check_gds: pass sha256 5769a08889380006 against the signed-off layout's 5769a08889380006
   check_lef: pass VPWR (POWER): 53 shapes on met5 against 53 straps of special net VPWR there
   check_lef: pass met2: 123 obstructions leave open only pin access (118 pins, 0.14 um spacing)
   check_netlist: pass netlist sha256 7cc327774150ea46 against sign-off's 7cc327774150ea46
   check_netlist: pass ss_100C_1v60: 0 unannotated drivers with loads, 447 without a load

Rate switch test (``make rate-switch-test``, and with ``NETLIST`` set to the
hand-off netlist). The RTL ran from an unknown start, the netlist from a
random one. The first netlist run from an unknown start put an unknown on
tx_valid from output cycle 432 on, which the RTL does not, and was stopped
by the test's time limit after an hour. The netlist run took 71 minutes.
First full periods and breaks are in ref_clk cycles, the first word came out
within one vclk cycle of each switch's end, and no word had a latency other
than 400.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Final netlist
   * - Shortest phase at rx_vclk and tx_vclk (ns)
     - 6.734
     - 6.734
   * - Shortest phase at register and macro clock pins (ns)
     - 6.734 (65 pins)
     - 6.734 (7,486 pins)
   * - To HD: cycles after the CTRL write, at most after the start, break at the ports
     - 8.0, 6.0, 5.0
     - 4.4, 2.4, 2.0
   * - To 3G: cycles after the CTRL write, at most after the start, break at the ports
     - 6.0, 4.0, 1.0
     - 7.0, 5.0, 1.0
   * - Latency over all active words
     - 400 (58,706 words)
     - 400 (58,706 words)

Checks seen to fail
-------------------

Each check failed once on a copy of its view damaged by hand outside the
repository:

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Misses
   * - GDS
     - aclk's drawing shape removed, the SRAM cell emptied
     - 4
   * - LEF
     - aclk moved 0.1 um
     - 1
   * - Netlist and SPEF
     - a comment line added, aclk's parasitics removed
     - 2
   * - SDC
     - a source line, vclk setup uncertainty 0.5 ns, an unknown port
     - 3
   * - Liberty
     - tx_vclk's generated_clock group removed, hsel's setup table 0.2 ns up
     - 2
   * - Rate switch
     - RTL with vclk from a plain mux of ref_clk and ref_div2
     - 3

Not checked
-----------

The models' arcs under ``-ignore_clock_latency`` bounds are not compared.
The func_hd forwarded-clock arcs were measured at the constraints' 20 fF
load and an ideal ref_clk edge only. The rate switch test ran from one start
state each (unknown on the RTL, seed 1 on the netlist) and without cell
delays. On the RTL only instantiated cells and the SRAMs are probed, since
the RTL's own registers are not cells. The switch's start is bounded from
the CTRL write and the two synchronizer stages, not seen directly. The
netlist run used the hand-off netlist, where ``make signoff`` gives the
layout tool's netlist of the same cells.
