Compact derivative: floorplan and clock tree trials
===================================================

The derivative's first layouts met setup and hold but missed every vclk
target. Each trial below changed the floorplan or the tree's rules for a
cause read from the layout, the clock paths or the placement, and was judged
at the clock tree stage (estimated wires) and, where it got that far, on the
routed and extracted layout. Figures are at ss: the insertion delay from the
ref_clk pin in func_hd (the longer rate) and the vclk skew over all sinks,
from the layout's own clock report (the last row from the own clock figures),
and the shortest 3G high and low phase at the registers. The limits are
3.5 ns, 0.6 ns and 6.7 ns. Runs were made with four threads in build/compact
or in scratch build folders with a copy of flow/compact.tcl.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Tree stage (insertion / skew)
     - Routed (insertion / skew)
     - Kept
   * - 1. ECO 1's cells as fixed rules: every leaf a clkbuf_16, every level-0
       inverter over a gate copy a clkinv_8
     - 4.67 / 0.84 ns, five levels
     - 3.80 / 0.87 ns; phase 6.644 / 6.668 ns
     - no
   * - 2. vclk mux moved to its pin, with the divider's loads
     - 3.73 / 0.88 ns
     - -
     - yes
   * - 3. one inverter takes the level below it as the top once the leaves
       see the clock's own polarity
     - 3.58 / 0.75 ns, four levels
     - -
     - yes
   * - 4. leaves sized for the 3G phase at ss in the tree stage
     - 3.60 / 0.67 ns
     - -
     - yes
   * - 5. placement region for the resampler's sample banks in the north band
       over the west and centre columns
     - 4.19 / 1.35 ns; placement slack -0.62 ns
     - -
     - no
   * - 6. placement regions holding each SRAM's read captures within 40 um of
       its read port
     - 3.72 / 0.76 ns; placement slack -0.75 ns
     - -
     - no
   * - 7. ref_clk in the channel east of DL1 (the sinks' centre is at
       x = 1,433 um)
     - 3.61 / 0.67 ns
     - -
     - yes
   * - 8. level loads 300 / 200 / 550 fF and level 1 half way to its loads
     - 3.45 / 0.36 ns
     - 3.61 / 0.55 ns; phase 6.706 / 6.678 ns at ss, 6.687 / 6.709 at tt,
       6.694 / 6.710 at ff
     - yes
   * - 9. level-0 groups within 300 um
     - 103 level-0 inverters
     - 3.87 / 0.78 ns
     - no
   * - 10. skew trimmed at level 1, level 0 left at clkinv_16
     - 3.51 / 0.43 ns
     - 3.69 / 0.50 ns; phase 6.700 / 6.680 ns at ss, 6.680 / 6.710 at tt
     - yes
   * - 11. the HD leg's cells sized for speed, and the leaves sized again on
       the global routes with their edge within 0.20 ns at ss
     - 3.51 / 0.42 ns
     - 3.63 / 0.59 ns; phase 6.684 / 6.696 ns at ss, 6.695 / 6.691 at tt
     - yes

Causes and fixes
----------------

Trial 1 built five levels, since the level above level 0 was split in two and
the odd inverter count then took a clock buffer on top. Its func_hd insertion
held 0.76 ns more in the ref_div2 leg than the block's: placement had left the
vclk mux 530 um east of the divider at the pin, so the divider's output
crossed that distance bare. Trial 2 moves the mux, the divider's loads, the
pin's registers and the registers that these clock beside the pin before the
tree is built.

The clkinv_8 rule gave the branches over many gate copies input edges of up
to 0.56 ns: their high phase reached 6.80 ns, while the clkbuf leaves under
clkinv_16 sat at 6.65 ns. A rule by cell type could not centre both, so the
tree now times each leaf (trial 4) and gives it the size whose high phase at
ss lies nearest 6.734 ns. It runs once the clock pins are buffered: run
before, the bare nets from the pins shifted every branch alike, and it chose
the weakest cell for 57 of 66 level-0 inverters.

Trials 5 and 6 moved logic that the placer had put where the timing wanted
it. Both cost placement slack and left more gate copies on long wires from
their level-0 inverter, so the tree got later, not earlier. Their region code
was removed from the floorplan script afterwards.

Trial 8 gave the largest gain: with level 1 half way from level 2 to its
loads, the two long nets between the root and level 0 are of about equal
length, and the level-2 inverters take less load.

The routed layout comes out 0.12 to 0.18 ns later than the tree stage's
estimate at the latest sinks, so a tree-stage figure under 3.5 ns is not
enough.

Placement and routing
---------------------

Every trial placed at 65.07% (the own utilization check at the first
placement) with setup slack at placement of -0.44 to -0.60 ns (ideal clocks,
estimated wires), which the repair after the tree closed. The regions of
trials 5 and 6 took it to -0.62 and -0.75 ns. Every routed trial routed
clean after detailed routing; global routing left 46 to 95 tracks of overflow
on 0.1% to 0.3% of the die, against 14 in the block, always at the mouths of
the SRAM read ports in the spine (the tightest at DE0's, 107% to 112%).
