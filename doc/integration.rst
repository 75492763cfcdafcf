==============================
Cowrie-AED integration notes
==============================

These notes tell you how to place Cowrie-AED in the loop-through chip and
what the block expects of the chip around it. The block's function, ports
and registers are in *Cowrie-AED specification* and *Cowrie-AED interface*.


Views
=====

``make handoff`` builds every view from the routed database of the frozen
outline into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``cowrie_aed.gds``
     - the layout, with the cells' and SRAMs' own GDS merged in
   * - ``cowrie_aed.lef``
     - abstract with pins on the four edges and the met5 supply pins
   * - ``cowrie_aed.v``
     - the routed netlist, without fill and tap cells
   * - ``cowrie_aed_CORNER.spef``
     - parasitics at ss_100C_1v60 and ff_n40C_1v95
   * - ``cowrie_aed_MODE_CORNER.lib``
     - a timing model for each mode (func_3g, func_hd, scan_shift) and corner
   * - ``cowrie_aed_MODE.sdc``
     - the constraints of each mode as the timer read them

The constraints themselves are ``constraints/func_3g.sdc``,
``constraints/func_hd.sdc`` and ``constraints/scan_shift.sdc``. Each timing
model was written in a session with one corner loaded, because with several
loaded the fast model takes the slow clock-to-output and hides hold misses at
the chip level.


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
joined to them). The block's pins are the ends of its met5 straps at the
west and east edges. Join the chip's grid to every one of them. The block's
static IR drop is measured from these points and must stay within 3% per
rail, and the chip's own drop to these points adds to it, so budget the
chip's share from what is left.


Clocks
======

Drive ref_clk from the genlocked VCXO with a 50% duty cycle. The block keeps
every high and low phase of vclk, rx_vclk and tx_vclk at 6.7 ns or more,
which leaves 34 ps for the duty-cycle error of the whole clock path, so any
duty-cycle error of ref_clk at the pin comes off this margin.

rx_vclk and tx_vclk are the block's word clock forwarded to the PHYs. The
video port budgets are taken at these pins: the receive PHY must present
rx_data, rx_valid and rx_format within 6.0 ns after rx_vclk, and the transmit
PHY samples tx_data 5.4 ns before the next tx_vclk edge. In HD both clocks
stop low while vrst_n is asserted and during the first cycles after its
release, and in either rate they change frequency in a rate switch without
any phase under 6.7 ns. The PHYs must accept both. A change of test_mode
may cut the one phase in progress, because the scan muxes close the leg
they turn off at once, so change test_mode only while the PHYs are in test
too.

aclk and hclk come from the audio PLL and the AHB fabric and are unrelated to
ref_clk. scan_clk is used in scan shift alone.

Duty cycle of ref_clk
---------------------

In 3G every phase of ref_clk reaches vclk, rx_vclk and tx_vclk, less what the
block's own clock path takes from it. On the routed layout of commit d931703,
``make own-clock-edges`` found that path shortening the high phase by up to
29 ps (an SRAM clock pin at ss_100C_1v60) and the low phase by up to 29 ps
(rx_vclk and an SRAM clock pin at tt_025C_1v80 with the fast extraction).
Only 5 ps of the 34 ps margin is then left for ref_clk, so each phase of
ref_clk at the block's pin, after the chip's own clock path, must be between
6.729 and 6.739 ns, which is a duty cycle of 50% within 0.04%. In HD the
divider makes both edges of vclk from rising edges of ref_clk, and the duty
cycle of ref_clk does not reach vclk.

The block's registers are not yet inside this margin. Their clock tree
shortens the high phase by up to 108 ps at ss, so no duty cycle of ref_clk
keeps every register at 6.7 ns on that layout.


Resets
======

vrst_n and arst_n can be asserted at any time and must be held for at least 8
ref_clk cycles and 4 aclk cycles. hresetn must be released in step with hclk,
as AHB-Lite specifies, and held for at least 2 hclk cycles. The reasons and
what each reset does alone are in the specification, section Resets.


Test
====

Hold test_mode and scan_en at 0 in operation. For scan shift, set test_mode
to 1 first, which moves every clock root to scan_clk and holds every reset
off, then set scan_en to 1 and clock scan_clk at 25 MHz or slower. There are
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
the running rate follows CTRL.RATE, and only hresetn returns RATE to 1, so a
vrst_n released first keeps the rate that the shift left. After these resets
CTRL reads 0x0009_0005, STATUS bit 0 reads 1, and vclk, rx_vclk and tx_vclk
run at 74.25 MHz (3G). To start at the HD rate instead, write CTRL.RATE = 0
between the release of hresetn and that of vrst_n.
