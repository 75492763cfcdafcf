==============================
Cowrie-AED integration notes
==============================

These notes tell you how to place Cowrie-AED in the loop-through chip and
what the block expects of the chip around it. The block's function, ports
and registers are in *Cowrie-AED specification* and *Cowrie-AED interface*.


Views
=====

``make handoff`` builds every view from release 2.2's layout of the block,
the routed database of the frozen outline after its phase change
(``build/phase/``, final DEF in ``build/final/``), into ``build/handoff/``. None of them is kept in the repository. The compact
derivative has views of its own (section Compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``cowrie_aed.gds``
     - the signed-off layout, with the cells' and SRAMs' own GDS merged in
   * - ``cowrie_aed.lef``
     - abstract of the 3215.86 x 1460.64 um die, with the signal pins on the
       four edges, the met5 straps of the grid as the VPWR and VGND pins, and
       met1 to met4 obstructed except at each signal pin
   * - ``cowrie_aed.v``
     - the netlist written from the final DEF without tap and fill cells,
       which is the netlist that sign-off proves
   * - ``cowrie_aed_CORNER.spef``
     - parasitics at ss_100C_1v60 (largest wire values) and ff_n40C_1v95
       (least), extracted from the final DEF with the kit's rules and via
       resistances
   * - ``cowrie_aed_MODE_CORNER.lib``
     - a timing model for each mode (func_3g, func_hd, scan_shift) and corner
   * - ``cowrie_aed_MODE.sdc``
     - the constraints of each mode as the timer read them, in one file that
       reads no other

The constraints themselves are ``constraints/func_3g.sdc``,
``constraints/func_hd.sdc`` and ``constraints/scan_shift.sdc``, where each
exception has its written reason. Each timing model was written in a session
with one corner loaded, because with several loaded the fast model takes the
slow clock-to-output and hides hold misses at the chip level. In every model
ref_clk, aclk, hclk and scan_clk are clock pins, and rx_vclk and tx_vclk are
clock outputs with a ``generated_clock`` group that names the master pin and
the division of the mode (ref_clk divided by 1 in func_3g and by 2 in
func_hd, scan_clk in scan_shift).


Checking the views
------------------

``make handoff-checks`` checks every view and fails if any check misses.
``make own-checks`` runs it, and so does ``make signoff`` after sign-off's own
run. The GDS, netlist and constraints are compared with sign-off's inputs and
its run on the same layout, which is read from ``build/signoff/cowrie_aed``
unless ``SIGNOFF_RUN`` names another run folder.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - View
     - Check
     - Tolerance
   * - GDS
     - the same content as the GDS that sign-off's decks read, one top cell,
       no empty cell, the die as outline, every pin of the DEF on its pin and
       drawing layers
     - exact
   * - LEF
     - read by OpenROAD without a warning, SIZE equal to the final DEF's die
       and to the frozen outline, each signal pin's direction, layer and
       rectangle equal to the DEF's, the supply pins equal to the met5 straps
       of the special nets, met1 to met4 obstructed everywhere except each
       signal pin and its spacing
     - 1 nm
   * - Netlist
     - the same content (SHA-256) as the netlist that sign-off writes from
       the final DEF
     - exact
   * - SPEF
     - read onto the netlist without a warning, with parasitics on every
       net that has a load
     - none missing
   * - SDC
     - no ``source`` and no file path, read with the netlist and SPEF
       without an unmatched object or a warning, worst setup and hold slack
       of each mode and corner equal to sign-off's
     - 10 ps
   * - Liberty
     - read by the timer without a warning, the clock pins and generated
       clocks above, and each port's worst setup and hold slack in a wrapper
       equal to the flat netlist's
     - 50 ps

The SPEF equals sign-off's own extraction of the same layout, apart from its
date. The constraints are held to 10 ps and not to zero because one file
serves both corners. Sign-off times each corner alone and counts each port
budget from the register nearest that corner's mean clock arrival, whereas
the hand-off constraints count it from the register nearest the mean at both
corners together. The run record *Hand-off constraints against sign-off's
slack* gives the figures.

The model check times a wrapper that holds only the model, with the mode's
clocks and port budgets moved to its pins, and compares each port's slack
with the flat netlist's. A budget against a register's clock pin becomes a
number (the budget plus that pin's clock arrival), and the forwarded clocks'
master is made at the model's ref_clk or scan_clk pin. The flat slack is
taken without clock reconvergence credit, which a model cannot carry. The
50 ps cover the model's tables, which are read at the port's driver and load
between seven table points, with the port's wire lumped into the pin
capacitance. On release 2.2's layout of the block the rx inputs' buffers stand
up to 747 um from their pins, and the model's slack of rx_data at ss
differs by up to 57.7 ps from the flat netlist's, over the 50 ps (section
Open items). A port whose worst path is bounded by
``set_max_delay -ignore_clock_latency`` is listed and not compared (see
below). The run record *Hand-off views checked* gives the figures.


What each view assumes and leaves out
-------------------------------------

* The SRAMs have a typical view only (TT, 1.8 V, 25 C). Every timing view
  uses it at both corners with a 10% derate, so paths through the SRAMs are
  estimates.
* The models' delay arcs are nominal and their setup and hold arcs hold the
  block's 5% on-chip variation already. Time a model with 5% early and late
  cell derates, as the block's constraints set them, and no derate on its
  checks.
* A model gives no clock reconvergence credit between the forwarded clocks
  and the registers behind the video ports. Through the model, the setup and
  hold slack of rx_* and tx_* reads up to 0.19 ns lower than in flat timing
  at ss and 0.08 ns lower at ff (0.28 and 0.11 ns in func_hd) on release
  2.2's layout. The other ports lose nothing.
* vrst_n, arst_n and hresetn, and scan_in and scan_out in the functional
  modes, are bounded in the block by ``set_max_delay -ignore_clock_latency``.
  The models fold the block's clock latency into these arcs, so the bound is
  not checked through a model (it reads optimistic on the inputs and
  pessimistic on scan_out). Sign-off checks them in the block.
* In func_hd the forwarded clocks leave through the divider, which the model
  writer cannot describe. Their arcs from ref_clk are therefore timed in the
  block at seven slews on ref_clk (0 to 1.5 ns) and five loads on the port
  (0 to 0.3 pF), and written as tables over those points. The divider's
  delay grows with the slew of the ref_clk edge, so the chip's own ref_clk
  driver counts in these arcs as in the others.
* The models' checks on the vclk registers are taken from the ref_clk pin
  (scan_clk in scan_shift). In func_hd, time that pin as vclk, a clock
  generated from ref_clk divided by 2 on the model's ref_clk pin, and create
  rx_vclk and tx_vclk from it. A timer that does not read ``generated_clock``
  groups (OpenSTA reads and skips them) needs these clocks in the chip's
  constraints. The context constraints that the check writes
  (``build/checks/handoff/context_MODE_CORNER.sdc``) show this for each mode.
* The hand-off constraints name the block's own pins for the clocks made
  inside and for the reference registers of the port budgets. Each reference
  register is the one nearest the mean clock arrival at ss and ff together,
  where sign-off takes the nearest at each corner alone. On release 2.2's
  layout this puts scan_shift hold at ff 7.2 ps below sign-off's. The
  constraints keep no comments, because the reasons stand in the source
  constraints.
* The parasitics are at the largest (ss) and least (ff) wire values only,
  with coupling under 0.1 fF grounded.
* The abstract's supply pins cover all 53 met5 straps of each net, across
  the whole die. met5 is free between the straps. Only the signal pins carry
  antenna figures.
* The GDS has no metal fill. The block's pin shapes are on the pin datatype
  and copied to drawing metal.
* The netlist has no tap or fill cells and no supply pins.


Placement in the chip
=====================

Put the block between the receive deserializer (west) and the transmit
serializer (east). The rx pins are on the west edge and the tx pins on the
east edge, each at mid-height. The TDM pins are at the centre of the north
edge, and ref_clk, the AHB-Lite port and the test pins are on the south edge.
ref_clk enters in line with the channel west of DL1, so keep the chip's
ref_clk route short and clear of the south edge's other pins.


Power
=====

The block has one supply pair, VPWR and VGND (the SRAMs' vccd1 and vssd1 are
joined to them). Its supply pins are its met5 straps, 53 for each net, as the
LEF gives them. Join the chip's grid to every strap along its length.

The specification allows 3% of static IR drop per rail, from the chip's
supply to the farthest cell. The block's own share is measured by sign-off
with the straps as the sources and each SRAM at 5 mW: 0.41% of the 1.8 V
supply (7.41 mV on VPWR, 7.32 mV on VGND) in release 2.2's release run. The chip's
drop up to the straps adds to it, so the chip's grid may drop at most the rest of the 3% at the straps, under the
block's current.


Clocks
======

Drive ref_clk from the genlocked VCXO at 74.25 MHz with a 50% duty cycle.
The specification asks for every high and low phase of vclk, rx_vclk and
tx_vclk to stay at 6.7 ns or more. A 50% ref_clk gives 6.734 ns, so the
block's clock path and ref_clk together may take only 34 ps from either
phase. The duty-cycle error of ref_clk at the pin and its half-period jitter
both come off this margin. In HD both edges of vclk come from rising edges of
ref_clk, so only the period jitter of ref_clk matters there.

rx_vclk and tx_vclk are the block's word clock forwarded to the PHYs. The
video port budgets are taken at these pins and are the same in nanoseconds
at both rates:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - 3G (13.468 ns)
     - HD (26.936 ns)
   * - rx_data, rx_valid, rx_format
     - valid within 6.0 ns after rx_vclk rises
     - valid within 6.0 ns after rx_vclk rises
   * - tx_data, tx_valid, tx_format
     - sampled 5.4 ns before the next tx_vclk rise
     - sampled 5.4 ns before the next tx_vclk rise

In HD both clocks stop low while vrst_n is asserted and during the first
cycles after its release, and in either rate they change frequency in a rate
switch without any phase under 6.7 ns. The PHYs must accept both. A change of
test_mode may cut the one phase in progress, because the clock muxes close
the legs that test_mode turns off at once, so change test_mode only while the
PHYs are in test too. At power-up, before vrst_n is released, the PHYs may
see one high phase of up to 1.5 ref_clk periods while the vclk mux's rate
enables settle. Hold vrst_n asserted at power-up.

aclk and hclk come from the audio PLL and the AHB fabric and are unrelated to
ref_clk. scan_clk is used in scan shift alone.

Duty cycle of ref_clk
---------------------

In 3G every phase of ref_clk reaches vclk, rx_vclk and tx_vclk, less what the
block's own clock path takes from it. The vclk tree is built from pairs of
clock inverters, so that the path stays close to ref_clk's own duty cycle
(section Duty cycle of the plan). On release 2.2's layout of the block, ``make
own-clock-edges`` reads these shortest phases with a 50% ref_clk, in ns (run
record *Release 2.2 layouts*). Each corner is read with its own extraction,
tt with the kit's nominal wire rules.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - rx_vclk, high / low
     - 6.729 / 6.739
     - 6.708 / 6.760
     - 6.713 / 6.755
   * - tx_vclk, high / low
     - 6.756 / 6.712
     - 6.725 / 6.743
     - 6.726 / 6.742
   * - SRAM clock pins, high / low
     - 6.736 / 6.715
     - 6.714 / 6.737
     - 6.715 / 6.738
   * - Registers, high / low
     - 6.700 / 6.705
     - 6.705 / 6.721
     - 6.708 / 6.724
   * - Duty-cycle error of ref_clk at the pin that every sink tolerates
     - none
     - 5 ps (0.04%)
     - 8 ps (0.06%)

A duty-cycle error of ref_clk shortens every high phase and lengthens every
low phase by the same amount, or the other way round, so the block tolerates
the smaller of its shortest high and shortest low phase's margins over
6.7 ns. At ss the registers' shortest high phase lies at 6.700 ns, so the
block tolerates no error toward a short high phase there, and 5 ps toward a
long one. The ports alone tolerate 12 ps at ss, 8 ps at tt and 13 ps at ff.
The 34 ps budget is spent inside the block, so ref_clk must reach the pin
with a duty cycle of 50%, which a clock source with its own duty-cycle error
will not hold without a duty-cycle correction ahead of the block. Release
1.3.1's layout tolerated 4, 10 and 14 ps.

The 6.7 ns is measured only by the clock edge script (``make
own-clock-edges``). Sign-off's pulse-width check passes on this layout, but it
does not use the constraints' ``set_min_pulse_width`` of 6.7 ns. It holds
each clock pin to the minimum pulse width of its own cell in the Liberty
view, which for the sedfxtp_1 flops is 0.86 ns for a high phase at a sharp
edge and grows with the clock slew. Its smallest width slack on release
2.2's layout is 5.645 ns, in func_3g and func_hd at ss_100C_1v60 at the
clock pin of ``u_clock_reset.running_rate`` (release run), so a high phase
under 6.7 ns does not show there.

In HD every phase stays above 13 ns at ss, and the duty cycle of ref_clk
does not reach vclk.


Rate switch
===========

CTRL.RATE selects the rate (1 = 3G, 0 = HD), and STATUS bit 0 shows the
running rate. To switch:

1. Write CTRL with the new RATE and the other fields unchanged. The write
   event crosses to ref_clk in two to three ref_clk cycles.
2. The vclk mux closes the old leg on its clock's falling edge and opens the
   new one, and the switch ends within 8 ref_clk cycles of the write event,
   with vclk, rx_vclk and tx_vclk only held low for longer.
3. Poll STATUS bit 0 until it shows the new rate. Video in flight keeps its
   400-cycle latency, and audio is embedded again within one line.

A write that leaves RATE unchanged does not disturb the clocks. A second
write during a switch takes effect at once, and the switch ends within 8
ref_clk cycles of that write. After hresetn alone CTRL.RATE reads the running
rate, so a read-modify-write of CTRL switches nothing (REVISION 1, below).


Changes for software in release 1.3
===================================

Release 1.3 changes one behaviour at the registers. In release 1.2 and
earlier, hresetn set CTRL.RATE to 1 while the running rate stayed, so the
first read-modify-write of CTRL after a host reboot (to set EMBED_EN, say)
switched HD video to 3G, and STATUS bit 0 read 1 at the first access after
the release too. From release 1.3, hresetn alone leaves RATE at the running
rate, and both RATE and STATUS bit 0 read it from the first access after the
release. The interface, section Rate changes, gives the rule and the windows
around vrst_n.

Tell the two apart by CONFIG bits 15:8, REVISION: 0 in release 1.2 and every
earlier release, 1 from release 1.3 (CONFIG reads 0x0190_0120 in place of
0x0190_0020). ID is the same. Software that serves both:

* With REVISION 0, write RATE with the rate that you want to run, as
  before, never with a value read back after hresetn.
* With REVISION 1 or more, a read-modify-write of CTRL keeps the running
  rate. If STATUS bit 2 reads 1 after hresetn (the vclk domain was in reset
  near the host reset), wait until it reads 0: from 60 ns after that read,
  RATE reads the running rate.

Nothing else changes at the ports: the same pins, timing and views, and the
same power-up state (3G, CTRL = 0x0009_0005).


Models and constraints by chip mode
===================================

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Chip mode
     - Timing model
     - Constraints
   * - 3G operation (test_mode = 0, CTRL.RATE = 1)
     - ``cowrie_aed_func_3g_CORNER.lib``
     - ``cowrie_aed_func_3g.sdc``
   * - HD operation (test_mode = 0, CTRL.RATE = 0)
     - ``cowrie_aed_func_hd_CORNER.lib``
     - ``cowrie_aed_func_hd.sdc``
   * - Scan shift (test_mode = 1, scan_en = 1)
     - ``cowrie_aed_scan_shift_CORNER.lib``
     - ``cowrie_aed_scan_shift.sdc``

Use the ss_100C_1v60 model for setup and both models for hold. In HD, time
the model's ref_clk pin with ref_clk and create rx_vclk and tx_vclk at the
block's ports as ref_clk divided by 2, because the timer reads the models'
``generated_clock`` groups but does not create those clocks.


Rate switch test
================

``make rate-switch-test`` runs the bench's rate_switch run alone: 3G video
with embedding and de-embedding, a switch to HD, a gap in rx_valid, and a
switch back to 3G. It runs on the RTL from an unknown start, or on a netlist
that you name with ``SWITCH_NETLIST=path``, which runs with the kit's functional
cell models and no cell timing from a random start, as sign-off's gate-level
runs do. A monitor bound into the bench times every high and low phase of
vclk at rx_vclk and tx_vclk, and at the clock pin of every cell and macro
that the Liberty marks as sequential: every register of a netlist, and in
the RTL the SRAMs, clock gates and clock-mux cells. It also records the first
active word after each switch. The test prints each criterion and figure and
fails if any is missed. ``make own-checks`` runs it on the RTL, and ``make
signoff`` runs it on the shipped netlist (``build/eco2/final/cowrie_aed.v``)
as well, with its output kept in ``build/checks/rate_switch_netlist.log``. On the release netlist it took
146 s (commit 1232754, ``make rate-switch-test
SWITCH_NETLIST=build/final/cowrie_aed.v`` with 3 simulator threads).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Criterion
     - Figure printed
   * - Every phase of vclk at least 6.7 ns at the ports
     - shortest phase at rx_vclk and tx_vclk
   * - The same at every register and macro clock pin
     - shortest phase, the pin and the time
   * - On a netlist, a probe on every clock pin of its instances
     - clock pins in the netlist and clock pins probed
   * - Each switch settled within 8 ref_clk cycles of its start
     - cycles from the CTRL write to the end of the first full period at the
       new rate, less the 2 cycles that the write event needs at least to
       reach ref_clk, and the break at the ports
   * - Latency of 400 cycles again within one line of each switch's end
     - time to the first active word, one line, and any word with another
       latency
   * - The bench's own checks
     - BENCH PASS

To run the test in the chip's own environment, give your simulator command
in ``BENCH_SIM_NETLIST`` (``BENCH_SIM`` for the RTL), for example
``make rate-switch-test SWITCH_NETLIST=cowrie_aed.v BENCH_SIM_NETLIST="..."``. The command
must build and run the bench's top, ``cowrie_aed_tb``, from the files and
plusargs that follow it, in one call, with ``+incdir+`` include folders. The
files are the kit's cell and SRAM models, the netlist, ``tb/cowrie_aed_tb.sv``,
``tb/rate_switch_monitor.sv`` and the probe file that the test writes into
its work folder (``probes.sv``, one ``bind`` for each clock pin of a
register or macro type that the netlist instantiates). The plusargs are
``+test=rate_switch +seed=1``. The netlist must be simulated without cell
delays, with ``FUNCTIONAL`` and an empty ``UNIT_DELAY`` defined for the kit's
models, so that a shortened phase shows as it is made and not after a
delay, and from a random start, because the cell models carry an unknown
start further than the RTL does. The run record *Hand-off views checked*
gives the figures on the RTL and on the final netlist.


Resets
======

vrst_n and arst_n can be asserted at any time and must be held for at least 8
ref_clk cycles and 4 aclk cycles. hresetn must be released in step with hclk,
as AHB-Lite specifies, and held for at least 2 hclk cycles. The reasons and
what each reset does alone are in the specification, section Resets.

hresetn clears the ref_clk side of the CTRL write handshake asynchronously.
If it is asserted within the ref_clk setup window of the edge that takes the
write event of a CTRL write of the other rate, the running-rate register
can go metastable at that edge; it settles to the old or the new rate, the
two outcomes that the interface lists, but its fan-out into the vclk mux is
not protected against the metastable cycle. Release 1.2 has the same
exposure. A write that keeps RATE has none, since both inputs of that
register then carry the same level. Keep a host reset 61 ns or more away
from a CTRL write that changes RATE.

If you simulate the block from a random start state with a reset held low
from time zero, drive that reset high at time zero and low in the same time
step, after every always block has started (a nonblocking assignment in an
initial block does this). A flop's asynchronous reset acts on its level, but
an RTL simulator wakes ``always_ff @(posedge clk or negedge rst_n)`` only on
the edge, so a reset that is low from the start leaves the random state in
place until the first clock edge. In the block this shows at the TDM
outputs, because aclk reaches the aclk reset synchronizer only after the
aclk clock mux has opened on the second falling aclk edge. Real flops, held
by the level of their reset pins, do not show it. The block's testbench
drives its resets this way since commit 94f88e4. All twelve runs of
sign-off's bench then passed from a random start (seed 1), and ``make
own-random-start`` runs five of them from two random starts each.


Test
====

Hold test_mode and scan_en at 0 in operation. For scan shift, set test_mode
to 1 first, with scan_en at 0. This closes the functional legs of every
clock mux at once and holds every reset off, and each mux opens its scan_clk
leg two falling edges of scan_clk later, so clock scan_clk at 25 MHz or
slower for at least three cycles before you set scan_en to 1. To leave test,
set scan_en to 0 and then test_mode to 0. The scan legs close at once, and
the functional legs open after two falling edges of their own clocks
(ref_clk, aclk, hclk), which must be running. There are
eight chains, from scan_in[i] to scan_out[i], six on the vclk registers, one
on aclk's and one on hclk's. The clock muxes' enable flops and the divider
are not on a chain.

A shift leaves every register on the chains in an arbitrary state. CTRL.RATE
and its write event are among them, and while ref_clk runs they can load the
running rate, so after scan both CTRL.RATE and the running rate are
arbitrary. Reset the block before you use it again. Set scan_en and then
test_mode to 0, keep ref_clk, aclk and hclk running, and then:

1. Assert hresetn, vrst_n and arst_n. A reset asserted while test_mode is
   still 1 acts when test_mode falls.
2. Release hresetn after at least 2 hclk cycles.
3. Release vrst_n and arst_n, each after its minimum length.

vrst_n must be released after hresetn was asserted. While vrst_n is asserted
the running rate follows CTRL.RATE, and only hresetn with the vclk domain in
reset returns RATE to 1, so a vrst_n released first keeps the rate that the
shift left. After these resets
CTRL reads 0x0009_0005, STATUS bit 0 reads 1, and vclk, rx_vclk and tx_vclk
run at 74.25 MHz (3G). To start at the HD rate instead, write CTRL.RATE = 0
between the release of hresetn and that of vrst_n.


Compact derivative
==================

Release 2.0 added ``cowrie_aed_compact``, the same block on a smaller die for
a chip that cannot give it 4.7 mm2. Its function, registers, ports, clocks,
modes and constraints are the block's: the same RTL (the frozen RTL with
ECO 2's, release 2.2's and release 2.3's patches), CONFIG.REVISION 3, the same SDC for each
mode and the same pin sides and order. Everything in these notes holds for it except what this
section gives. Its layout is its own, from synthesis, and it is not signed
off at every target (section Open items).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - cowrie_aed_compact (release 2.2)
     - cowrie_aed (release 2.2)
   * - Cell name in every view
     - ``cowrie_aed_compact`` (the top module inside stays ``cowrie_aed``)
     - ``cowrie_aed``
   * - Die
     - 2,682.72 x 1,218.56 um (3,269,055 um2)
     - 3,215.86 x 1,460.64 um (4,697,214 um2)
   * - rx pins (west edge)
     - y = 50.7 to 109.1 um
     - mid-height (y = 593.3 to 651.8 um)
   * - tx pins (east edge)
     - y = 511.7 to 570.2 um
     - mid-height (y = 627.3 to 685.8 um)
   * - TDM, aclk and arst_n pins (north edge)
     - x = 1,484.7 to 1,491.1 um
     - near the centre
   * - ref_clk (south edge)
     - x = 1,692.6 um, in line with the channel east of DL1
     - in line with the channel west of DL1
   * - Test pins and vrst_n (south edge, west of ref_clk)
     - x = 1,208.7 to 1,226.1 um
     - west of ref_clk
   * - AHB-Lite pins and irq (south edge, east of ref_clk)
     - x = 1,712.8 to 1,793.8 um
     - east of the centre
   * - Supply pins
     - the met5 straps, as the LEF gives them
     - 53 met5 straps for each net

The pins' positions are those of release 2.2's routed layouts; the LEF of
``make handoff-compact`` or ``make handoff`` is the reference. The
derivative's rx pins moved 446 um south along the west edge from release
2.1's, and its tx and test pins 29 to 60 um, with the placement of the new
netlist. ref_clk moved to the other
side of DL1 because the vclk sinks' centre lies east of the die's middle in
the derivative. The order along each edge is the block's.

``make handoff-compact`` builds the derivative's views into
``build/compact/handoff/`` under the cell name, so that a library can hold
both releases: ``cowrie_aed_compact.gds``, ``.lef``, ``.v``,
``cowrie_aed_compact_<mode>_<corner>.lib`` for each mode at ss_100C_1v60 and
ff_n40C_1v95, SPEF at both corners and ``cowrie_aed_compact_<mode>.sdc``.
``make handoff-checks-compact`` checks them as the block's are checked, and
also checks the cell name in every view and reads both releases' LEFs in one
session.

Duty cycle of ref_clk
---------------------

Release 2.2's layout of the derivative tolerates no duty-cycle error of
ref_clk at the pin in 3G at ss and at ff, and 1 ps at tt. With a 50%
ref_clk, ``make own-clock-edges-compact`` reads these shortest phases, in ns
(run record *Release 2.2 layouts*):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - rx_vclk, high / low
     - 6.746 / 6.722
     - 6.721 / 6.747
     - 6.719 / 6.749
   * - tx_vclk, high / low
     - 6.727 / 6.741
     - 6.725 / 6.743
     - 6.727 / 6.741
   * - SRAM clock pins, high / low
     - 6.723 / 6.715
     - 6.708 / 6.739
     - 6.706 / 6.741
   * - Registers, high / low
     - 6.701 / 6.697
     - 6.701 / 6.708
     - 6.700 / 6.717
   * - Duty-cycle error of ref_clk that every sink tolerates
     - none (3 ps short)
     - 1 ps
     - none (under 1 ps short)

A duty-cycle error lengthens one phase at every sink and shortens the other
by the same amount, so the tolerance at a corner is the smallest margin of
either phase over 6.7 ns. At ss the registers' shortest low phase and at ff
their shortest high phase lie under 6.7 ns; the ports alone tolerate 22 ps
at ss and the SRAM clock pins 15 ps. In HD every phase stays above 13.2 ns.
The block's layout (section Duty cycle of ref_clk) is the one to use where
the 3G phase must hold at 6.7 ns at every corner. Release 2.1's layout of
the derivative tolerated none at ss, 10 ps at tt and 7 ps at ff.

Open items
==========

Release 2.2 lays out both layouts again and is not signed off at every
target. Its release run (run record *Release 2.2 layouts*) gave SIGNOFF PASS
on the block, and the block's own checks passed but two. Its vclk skew at ss
is 0.698 ns, over the specification's 0.6 ns, in every mode; setup and hold
are signed off with it. The model check of its hand-off Liberty finds the
rx_data slacks at ss up to 57.7 ps from the flat netlist's, over the check's
50 ps, because the rx inputs' buffers stand far from their pins; time the rx
ports from the netlist and SPEF where that margin counts. The derivative
misses the registers' 3G phase at ss and ff by under 3 ps (section Compact
derivative). These stand in ``signoff/pending``. Release 1.3.1's layout
stays signed off but carries the faults that release 2.2 mends, and
CONFIG.REVISION tells the two apart. The duty-cycle tolerance of ref_clk at
the pin (section Duty cycle of ref_clk) is a condition on the chip, not an
open item of the block.
