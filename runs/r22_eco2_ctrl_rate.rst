ECO 2, CTRL.RATE across hresetn alone
=====================================

Release 1.2 set CTRL.RATE to 1 at every hresetn while the running rate stayed.
hresetn alone is the host's bus reset, which comes with a host reboot while
video keeps flowing, and the usual first access after it, a read-modify-write
of CTRL that sets EMBED_EN, then switched a live HD stream to 3G. The
documented way round it, copying STATUS bit 0 into RATE, failed too: the
hclk synchronizer behind STATUS bit 0 was reset to 1 by hresetn, so it read 1
at the first access after the release. ECO 2 makes RATE and STATUS bit 0 keep
the running rate across hresetn alone. It is a functional ECO on ECO 1's
routed layout, which make rebuilds with the same DEF checksum as release 1.2.

Specification and review
------------------------

The interface (sections Rate changes and When requests meet, registers CTRL,
STATUS and CONFIG) and the specification (Rate switch, Resets) were changed
first (commit b405491), with RATE loaded at each hclk edge by four rules in
order: 1 during hresetn while the vclk domain is in reset, the value of a
CTRL write, STATUS bit 0 while no CTRL write was made since hresetn and the
vclk domain is out of reset, else unchanged. CONFIG bits 15:8 (REVISION) read
1. The changed sections and the requirements went to a reader who had no part
in them; its seven findings are review rows E1 to E7. The main ones: on the
first text an overlap of the two resets was undefined and gave HD where 3G was
promised (vrst_n 14 ns into a two-cycle hresetn), hresetn 23 ns after vrst_n's
release switched HD video to 3G, and vrst_n 19 ns after hresetn alone took the
running rate to 3G for three ref_clk cycles, all through the hresetn reset of
the ref_clk copy of RATE. That copy lost its reset in the patch, the windows
are now counted in named hclk edges, and the table's rows no longer overlap.

The failing runs
----------------

The bench patch (eco/eco2_ctrl_rate/bench.patch, commit 156d279) was written
from the changed text by a writer who did not read the RTL patch. Its runs
fail on the released RTL. ``make own-rate-after-hresetn`` on a copy that holds
the released rtl/ and the patched bench:

.. code-block:: text

   ERROR at 652.700 ns: CONFIG reads 01900020 (REVISION 0), expected 01900120
   ERROR at 150132.700 ns: hresetn alone for 2 hclk cycles with HD running: CTRL reads 00090005 in the first access, expected 00090004
   ERROR at 150892.700 ns: read-modify-write after hresetn: STATUS bit 0 reads 1, expected 0 for HD
   ERROR at 150323.082 ns: vclk period 13.468 ns, expected 26.936 ns (HD)
   rate_after_hresetn: rate_after_hresetn seed 1 FAIL
   ERROR at 1972.700 ns: hresetn alone in HD: CTRL read in the first cycle gave 00090005 OKAY, expected 00090004
   ERROR at 5311.544 ns: vclk did not run at the HD rate
   rate_after_hresetn: rate_reset_meet seed 1 FAIL

The read-modify-write after a two-cycle hresetn in HD wrote RATE = 1 and the
video went to 3G (the vclk period errors), which is the fault the change is
for. In an earlier pass with the message cap lifted, rate_after_hresetn gave
11,005 error lines, 10,994 of them 3G periods where HD was running, and frames
after the reset were not embedded. Sign-off's bench takes twelve runs at most,
so its resets run goes on into rate_reset_meet and rate_after_hresetn, each
from all resets asserted; on the released RTL that run fails as well (61
error lines, the first after the CONFIG read ``first transfer after hresetn:
CTRL read 00090005 OKAY, expected 00090004 OKAY``).

The bench patch changes these existing checks, each because the new
behaviour changes what it reads: CONFIG's exact value (0x0190_0120), and CTRL
after hresetn alone in the resets and rate_switch runs (RATE at the running
rate, 0x0009_0004 in HD). No other check was changed. Its writer flipped each
new check that passes on the released RTL in a scratch copy (15 changes); all
but one made a run fail on the patched RTL. The one that passed asks for the
new rate at the first access after a hresetn that meets a rate switch at every
delay, where the text allows the old one in a window; the patched RTL never
uses that allowance, so the window is not exercised.

The RTL patch
-------------

eco/eco2_ctrl_rate/rtl.patch (commit aab941c) changes two files of a copy of
rtl/: in ahb_registers.sv RATE has no reset and follows the table above, two
hclk registers mark the reset (host_active) and the first CTRL write since it
(rate_written), the STATUS bit 0 synchronizer has no reset, and CONFIG reads
REVISION 1; in clock_reset.sv the ref_clk copy of RATE has no reset. rtl/ is
unchanged. ``make eco2-src`` applies both patches to copies in
build/eco2/src, whose design description sign-off and the own checks read.

Change list
-----------

The patched copy is synthesized with the flow's script (``make
eco2-synth``). ``scripts/eco_patch.py`` (``make eco2-changes``) compares the
frozen and the patched netlists under the same random values of every
register output and input port (262,144 vectors), after checking that ECO 1's
layout computes the frozen netlist's function at every endpoint. Ten endpoints
changed: the D pins of CTRL.RATE and of the four rate synchronizer flops,
which change type as they lose their reset, the D and reset pins of the two
new registers, and hrdata[8], which reads REVISION's bit 0 for CONFIG. For
each, the patched netlist's cone goes into the layout: a gate whose function
a net of the layout already carries is not copied but that net is used, the
nearest of its copies behind buffers, with a pin of the same name where there
is one (so the new reset pins take the same buffered reset as their
neighbours, with the same removal slack). 14 gates are added and two are
upsized for their estimated wire, since synthesis sized them without it (the
hrdata[8] path's a2111oi and a31oi went to their _4 sizes, after a first
layout had 2.2 ns of slew and 27 fF on a 15.6 fF pin); 11 gates and five
flops are removed. The list is committed; ``make eco2-changes`` fails when the
generator gives anything else.

New flops
---------

.. list-table::
   :header-rows: 1
   :widths: 36 14 26 24

   * - Flop
     - Cell
     - Clock
     - Scan chain
   * - u_ahb_registers.ctrl_rate
     - sdfxtp_1
     - hclk, the leaf of the flop it replaces
     - chain 2, in the replaced flop's place
   * - u_ahb_registers.u_rate_sync.stage1, .q
     - sdfxtp_1
     - hclk, the replaced flops' leaves
     - chain 2, in their places
   * - u_ahb_registers.rate_written
     - sdfrtp_1
     - hclk leaf clknet_leaf_15 (12 flops before)
     - chain 2, after control[10]
   * - u_ahb_registers.host_active
     - sdfrtp_1
     - hclk leaf clknet_leaf_15
     - chain 2, after rate_written
   * - u_clock_reset.u_rate_sync.stage1, .q
     - dfxtp_1
     - ref_clk, the replaced flops' net
     - none

The two ref_clk flops stay off the chains, as every ref_clk register of the
clock roots does in the base: no scan mux drives ref_clk, so scan_clk never
reaches them (specification, section Test). The hclk chain grows from 266 to
268 flops, and the scan shift simulation of the ECO's netlist passes through
all eight chains with the new lengths (build/eco2/scan_chains.rpt, which
the ECO stage writes from the change list).

The ECO stage
-------------

flow/eco.tcl now also removes, adds and connects cells. It reads ECO 1's
database and its ss and ff extraction, removes fill, applies the list, places
the added cells at the list's locations with every other cell locked,
legalizes them, takes the wires off the touched nets, routes them again
incrementally, checks antennas and repairs them with a further routing pass
where needed (none was), fills and reconnects the supplies:

.. code-block:: text

   eco: antenna round 1, 0 violations
   eco: 0 cells resized, 16 removed, 21 added by the change list, 0 moved, 0 added by routing, 82 nets routed again

Sign-off's frozen check on ECO 1's final DEF keeps ports, pins, pin order,
outline, placement and the clock trees, with the 16 removed cells and the
seven added flops listed as exceptions. It counted 21 cells added, 16
removed, none resized or moved, and 98 nets routed again: the 83 that the
change list touches (with nets made and removed) and 15 neighbours whose
wires the router moved.

Sign-off before the release
---------------------------

Runs of sign-off with --only on this layout, before the release run (the
release run is run record *Release 1.3 sign-off*):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    13 of 13 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        90 of 90 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed

A first layout, before the sizes above, failed electrical on the hrdata[8]
gates and had 0.90 ns of setup on hrdata[8] in func_hd where its neighbours
had 3.1 ns; a first choice of the nearest reset net by its driver gave the new
host_active flop 0.03 ns of removal slack. Both were fixed in the generator.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ECO 1 (release 1.2)
     - ECO 2
     - Limit
   * - Setup, func_3g / func_hd / scan_shift, ss (ns)
     - +0.603 / +1.561 / +3.982
     - +0.603 / +1.596 / +3.980
     - >= 0
   * - Hold, ss / ff, worst mode (ns)
     - +0.302 / +0.083
     - +0.317 / +0.083
     - >= 0
   * - Cells placed
     - 30,279
     - 30,284
     - -
   * - hclk scan chain
     - 266
     - 268
     - -
   * - Power, workload (mW)
     - 90.05
     - 90.06
     - -
   * - IR drop per rail
     - 0.40%
     - 0.40% (7.27 mV)
     - <= 3%

ECO 2's slack and hold are those of the --only runs above; the release run
gives the recorded figures.

Not checked
-----------

The change list's comparison of the two netlists is by random simulation, not
a proof; sign-off's equivalence check proves the ECO's final netlist against
the patched RTL's synthesis and is what settles it. The windows of the
specification around the resets' edges were run at the offsets the bench
sweeps, at one ref_clk phase against hclk, on the RTL only. The metastable case
of a write event that meets hresetn (integration notes, section Resets) is
not simulated.
