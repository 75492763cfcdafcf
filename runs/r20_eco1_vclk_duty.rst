ECO 1, vclk duty cycle
======================

Release 1.1 missed one target: the 3G high phase of vclk at the registers
was 6.692 ns at ss_100C_1v60, against 6.7 ns. ECO 1 closes it by resizing
31 cells of the routed layout of release 1.1, and is the layout that ships
from release 1.2 on. The base layout is rebuilt unchanged by make (the same
final DEF as the release 1.1 run), and ``make eco`` applies the change list
eco/eco1_vclk_duty/changes.txt to its routed database.

Cause
-----

``make clock-stages`` splits every vclk sink's high-phase change by stage.
On the base layout, at ss, the pin gives +6 ps, the mux -31 ps and the
inverter levels -19 to +3 ps, and the leaves must give the rest back. The
clkbuf leaves give up to +46 ps, while a gate copy (sdlclkp_4) gives as
little as -9 ps at ss and up to +51 ps at tt. doc/clock_cells.txt shows why:
an sdlclkp_4's rise minus fall delay at 20 fF grows from -28 ps at an input
slew of 0.4 ns to +13 ps at 0.1 ns at ss, so the sharp edges of the
clkinv_16 level-0 inverters leave the gate copies with a short high phase at
ss only. The gated sinks were therefore the shortest at ss (-42 ps, 6.692 ns)
and among the longest at tt and ff, and the sinks spanned 62 ps of the
68 ps window at ss.

A change at the root moves every sink alike and cannot narrow that span.
Timed on the base's extraction, the output NAND of the vclk mux at nand2_2
gives +10 ps at ss but -2 ps at tt, which leaves tt 1.6 ps short at a
clkbuf_8 leaf. A clkinv_8 at level 3 gives +11 ps at tt, +10 ps at ff and
nothing at ss, and nand2_8 gives +4 ps at ss and +8 ps at tt. The root levels were left
as they are.

Change list
-----------

The change is made where the span arises:

* 19 level-0 inverters from clkinv_16 to clkinv_8. The slower edge at the
  gate copies lengthens their high phase by 11 to 36 ps at ss, 2 to 11 ps at
  tt and -2 to +6 ps at ff. Four of them drive mostly free leaves whose
  clusters sat at the low end at ss. The inverter-pair table of
  doc/clock_cells.txt gives a clkinv_8 pair at 250 to 400 fF +29 to +49 ps,
  against +17 to +29 ps for clkinv_16.
* 12 lightly loaded leaf buffers from clkbuf_8 or clkbuf_4 to clkbuf_16,
  one to clkbuf_8. At 20 fF and 0.2 ns at ss a clkbuf_8's rise minus fall
  delay is -24 ps and a clkbuf_16's -40 ps, so the larger buffer gives about
  15 ps more, and the table shows the same direction at tt and ff. These
  leaves sat at the low end at tt.

The cells were chosen in three rounds of trials. Each candidate (every
level-0 inverter at clkinv_16, clkinv_8 or clkinv_4, every leaf buffer
within 14 ps of the window's edge at clkbuf_4, clkbuf_8 or clkbuf_16, the
mux's NAND2 cells and the upper levels) was timed on the base DEF and its
extraction at ss, tt and ff with the resize alone, and the cells whose
figures at each sink brought every sink furthest inside the window were
taken, until no candidate gained. After each round the chosen set was timed
as a whole and the next round started from it. These trial sessions were
scratch work, read tt on the ss extraction and are not kept. The change
list's comments give each cell's share from ``make clock-trials``
(scripts/clock_trials.tcl), which times the whole list on the base's own
extraction at each corner, tt on the nominal rules, and takes each resize
back in turn. ``make clock-stages`` gives the whole set's expected figures.

The ECO stage (flow/eco.tcl) reads the base's routed database and its slow
and fast SPEF, removes fill, resizes the 31 cells, legalizes them with every
other cell locked, takes the wires off the nets of the resized and moved
cells, routes them again incrementally, fills, reconnects the supplies and
writes its own database. Its report and sign-off's frozen check agree:

.. code-block:: text

   eco: 31 cells resized, 9 moved, 0 added, 42 nets routed again
   PASS  frozen       5 of 5 items passed
   cells_added 0, cells_removed 0, cells_resized 31, cells_moved 9, nets_rerouted 42

The nine moved cells are leaf buffers that grew and were legalized nearby.
Routing left no violation, and the antenna check found none. The stage was
seen to stop on a change list whose old master does not match the layout
(``eco: vclk_level0_6 is sky130_fd_sc_hd__clkinv_16, not clkinv_8``) and on
a line that it cannot read, and ``scripts/clock_stages.tcl`` stops on both
as well.

High phase by stage
-------------------

Smallest and largest high-phase change over the 6,814 registers and 10
SRAM clock pins on vclk, in ps (``make clock-stages``). Expected is the base
layout with the 31 resizes on its own wires, measured is the ECO's routed
and extracted layout. tt is read with the kit's nominal wire rules.

.. code-block:: text

   stage    layout          ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
   pin      base           +5.8     +5.8     +4.1     +4.1     +3.2     +3.2
   mux      base          -30.5    -30.5    -22.3    -22.3    -17.3    -17.3
   level0   base           -8.0     +9.5    -24.0     -6.2    -30.3    -11.0
   level0   expected       -8.2    +16.8    -23.4     -6.2    -30.4    -11.0
   level0   eco            -6.3    +16.3    -22.0     -6.2    -29.1    -11.0
   leaf     base           -9.2    +46.0     +8.6    +51.0     +6.9    +44.9
   leaf     expected       -2.5    +52.7     +9.1    +56.4     +8.7    +49.9
   leaf     eco            -2.5    +55.9     +9.1    +58.4     +8.9    +50.3
   sum      base          -41.7    +20.2    -31.8    +19.1    -27.3    +17.1
   sum      expected      -27.3    +29.8    -24.3    +21.5    -19.6    +17.3
   sum      eco           -27.5    +30.0    -23.7    +22.0    -19.9    +17.7

The expected sums came within 0.6 ps of the routed ones, since only 42 nets
were routed again and the changed cells' wires stayed short. The pin, mux
and level-3 rows are the same on all three layouts; levels 2 and 1 move by
up to 3 ps at tt through the smaller input load of the clkinv_8 inverters.

Before and after
----------------

The ECO's layout went through ``make signoff`` on commit 603746d. Sign-off
passed every check but the record of its figures, which the release run
makes (run record *Release 1.2 sign-off*):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        90 of 90 items passed
   PASS  clocks       30 of 30 items passed
   PASS  goals        15 of 15 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cowrie_aed_eco1: run once with --record, and commit it
   SIGNOFF FAIL cowrie_aed_eco1 (not signed off): 30 passed; failed: record

The project's own checks passed on that layout (``own-checks: PASS``), the
clock edge script among them, and so did the rate switch test on its netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base (release 1.1)
     - ECO 1
     - Limit
   * - 3G high / low phase at the registers, ss (ns)
     - 6.692 / 6.714
     - 6.706 / 6.704
     - >= 6.7
   * - 3G high / low phase at the registers, tt (ns)
     - 6.702 / 6.715
     - 6.710 / 6.712
     - >= 6.7
   * - 3G high / low phase at the registers, ff (ns)
     - 6.707 / 6.717
     - 6.714 / 6.716
     - >= 6.7
   * - SRAM clock pins, high / low, ss (ns)
     - 6.712 / 6.714
     - 6.723 / 6.713
     - >= 6.7
   * - rx_vclk, tx_vclk, shortest phase, ss (ns)
     - 6.725, 6.732
     - 6.724, 6.733
     - >= 6.7
   * - Insertion, func_hd / func_3g, ss (ns)
     - 3.233 / 2.503
     - 3.182 / 2.453
     - <= 3.5
   * - vclk skew, ss / tt / ff (ns)
     - 0.472 / 0.283 / 0.198
     - 0.424 / 0.257 / 0.180
     - <= 0.6
   * - Setup and recovery, func_3g / func_hd / scan_shift, ss (ns)
     - +0.569 / +1.575 / +3.982
     - +0.603 / +1.561 / +3.982
     - >= 0
   * - Hold, ff, worst mode (ns)
     - +0.082
     - +0.083
     - >= 0

The base's clock figures are those that ``make signoff`` records as the
ECO's start, on the same extraction as the ECO's (tt on the nominal wire
rules, where release 1.1 read tt on the ss and ff extractions, 6.700 ns).
Insertion and skew are the own clock figures' (the clock edge script reads
the latest register 11 ps later, 3.193 ns in HD). Slack and hold are
sign-off's; the base's are those of release 1.1.

Not checked
-----------

The trials timed each resize on the base's wires and did not place or
route it; the routed result was judged only for the final set. The
selection took the shortest phase over all sinks at three corners, so a
corner between them or a supply other than the corners' is not covered. The
ECO changes clock latencies by up to 135 ps on 1,400 sinks; sign-off's
slack and clock checks judge the result, and no hold repair was needed.
