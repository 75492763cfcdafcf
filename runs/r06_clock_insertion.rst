vclk insertion delay
====================

The plan (section Clock tree and insertion delay) allows 3.5 ns from the
ref_clk pin to every vclk register at every corner. The first sign-off run
(:doc:`r05_first_signoff`) gave a mean arrival of 3.45 ns in func_3g and
4.39 ns in func_hd at ss_100C_1v60, and the project's clock script gave
3.73 and 4.74 ns to the latest register. All runs below were made on commit
5dc6705 with the tree-stage changes described here, each from synthesis to
extraction in its own build folder.

Cause
-----

A func_hd path at ss through the deepest gated branch, read from the routed
layout with the extracted SPEF, spends its time as follows (early delays):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ns)
   * - Pin to the divider
     - input clkbuf_8
     - 0.31
   * - Divider
     - dfxtp_1, clock to output
     - 0.72
   * - ref_div2 buffer
     - clkbuf_2
     - 0.23
   * - Rate mux
     - two NAND2
     - 0.26
   * - Scan mux
     - two NAND2, the output driving the tree
     - 0.34
   * - Tree above the clock gate
     - four clkbuf_16
     - 1.20
   * - Clock gate and its branch
     - sdlclkp_4, four clkbuf_16
     - 1.66

The wire adds under 10 ps at any pin of this path. The clock_reset cells sit
beside the ref_clk pin, and the 650 um or so up to the spine is the load of
the first clkbuf_16. The time is in the nine cell stages after the root. The
tree builder balances every register against the deepest gated branch, the
interpolator's datapath gate with 273 registers under four levels of its own,
and pads the other branches with chains of one-fanout buffers to match.

On the current netlist, the unchanged flow gave 4.92 ns (func_3g) and 6.80 ns
(func_hd). The mux cells were made fixed only after the clock-net and slew
repairs, so both output NANDs were shrunk from nand2_4 to nand2_1. The rate
mux's legs were left far from its output NAND, and a tree of its own was
built between the rate mux and the scan mux.

Fixes
-----

Two changes are kept in the tree stage. The divider, its buffer and every mux
NAND are made fixed before the tree is built, so the RTL sizes (nand2_2 legs,
nand2_4 outputs) reach the layout and each mux stays in one place. The way
from the pin to the root then takes 1.88 ns in func_hd, where the unchanged
tree stage took 3.48 ns on this netlist and 1.92 ns in the first sign-off
run.

Each forwarded clock buffer is now hung on the net ahead of the leaf buffer
of its port's registers, beside that buffer. On the leaf net itself, rx_vclk
and tx_vclk arrived 0.44 and 0.52 ns after the register mean, which alone
made the vclk skew fail. They now arrive 0.07 and 0.19 ns after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Flow unchanged
     - Cells fixed first
     - Ports one level up
   * - func_3g insertion ss / tt / ff
     - 3.730 / 2.309 / 1.356
     - 4.924 / 3.004 / 1.769
     - 3.814 / 2.278 / 1.372
     - 3.795 / 2.278 / 1.365
   * - func_hd insertion ss / tt / ff
     - 4.742 / 2.798 / 1.668
     - 6.800 / 4.028 / 2.307
     - 4.770 / 2.761 / 1.677
     - 4.751 / 2.761 / 1.670
   * - vclk skew ss / tt / ff
     - 0.784 / 0.578 / 0.298
     - 0.771 / 0.588 / 0.295
     - 0.722 / 0.600 / 0.276
     - 0.387 / 0.398 / 0.144
   * - Mean arrival func_3g / func_hd (ss, sign-off)
     - 3.446 / 4.385
     - not run
     - 3.441 / 4.342
     - 3.438 / 4.339
   * - Setup WNS (ss, sign-off)
     - +0.823
     - -0.09 (flow)
     - +0.601
     - +0.897
   * - Hold WNS (sign-off, all modes)
     - +0.066
     - -0.32 (flow)
     - +0.038
     - +0.031

Insertion and skew are from the project's clock script on the extracted
layout, in ns. The skew counts every vclk register, the SRAM clock pins and
both forwarded clock ports, and is the same in both rates. Slack is from
sign-off's slack check, except in the unchanged column, where it is the
flow's report after routing. The last run passes sign-off's slack and clocks
checks, with its worst hold at scan_shift ff_n40C_1v95.

The 3.5 ns target is still missed at ss in both rates, by 0.30 ns in func_3g
and 1.25 ns in func_hd. It is met at tt and ff in both rates. With 1.88 ns up
to the root in func_hd, the tree would need to fit in about 1.6 ns, which
means at most four cell stages to any register, the clock gate included.

Tried and dropped
-----------------

These were tried on the tree stage alone, on one placement, with estimated
wires. The unchanged stage gave 5.00 / 7.05 ns there, and the stage with the
fixed cells 3.80 / 4.75 ns (func_3g / func_hd at ss).

.. list-table::
   :header-rows: 1

   * - Change
     - func_3g (ns)
     - func_hd (ns)
     - Note
   * - Divider, muxes and root moved to the spine, in line with the pin
     - 3.91
     - 6.37
     - 700 um from the input buffer to the divider
   * - Gate copies by the tree builder (-clone_clock_gates)
     - 4.18
     - 5.13
     - 47 copies
   * - Gates over 48 registers split into copies by location
     - 4.17
     - 5.12
     -
   * - Each gate drives its own clkbuf_16 leaves, left out of the tree
     - 4.25
     - 5.20
     -
   * - Own trunk: five region taps and one tap for the 38 gates
     - 4.83
     - 5.78
     - skew 1.50 ns, since the builder leaves the taps unbalanced
   * - -sink_clustering_size 64, -sink_clustering_max_diameter 300
     - 4.23
     - 5.18
     -
   * - -distance_between_buffers 1500
     - 3.80
     - 4.75
     - no change
   * - -max_slew 0.19 / 0.22 / 0.35
     - 3.99 / 3.94 / 3.54
     - 4.94 / 4.89 / 4.49
     - at 0.35 the register clock slew reaches 0.35 ns at ss, about 0.24 ns at tt by the
       ratio of the first sign-off run, against a limit of 150 ps

No non-default rule was tried on the clock nets. They are already routed on
met3 and met4, and wire delay is a few picoseconds on this path, so a wider
wire cannot recover a cell stage. A tree built by hand to the leaves, with
the gates hung one level above the leaf buffers, is the remaining step and
has not been tried.

Two other clock figures of the project's script were over their limits
before these changes and remain open. The high phase at rx_vclk and tx_vclk
in func_3g is 6.614, 6.556 and 6.695 ns at ss, tt and ff (6.709, 6.524 and
6.643 ns before), under the 6.7 ns target at every corner. The scan_clk skew
over all three trees in scan_shift is 1.69 ns at ss (2.13 ns before).
