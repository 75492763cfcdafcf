vclk tree built by script
=========================

The plan (section Clock tree and insertion delay) allows 3.5 ns from the
ref_clk pin to every vclk sink and 0.6 ns of skew in each domain and mode,
and in scan_shift scan_clk is one domain over the vclk, aclk and hclk trees.
The runs below went from synthesis to extraction with 4 threads, each in a
build folder of its own, and were judged with the project's clock script
(the clock figures) after the tree stage on estimated wires and after
routing on the extracted SPEF of ss and ff. tt has no extracted SPEF, so its
figures use estimated wires. No sign-off check was run.

Cause
-----

The record vclk insertion delay traced the miss to the stock tree builder.
It balances every vclk register against the deepest gated branch, the
interpolator's datapath gate with 273 registers under four levels of its
own, and pads every free branch with buffers to match, which gave nine cell
stages after the root. None of the builder's settings changed that count.

Fix
---

The tree stage now builds the vclk tree itself, in four cell stages below
the root for every sink. Sinks are grouped by location and load into
clkbuf_16 leaf buffers of at most 90 fF. Each clock gate is copied once for
every group of its registers of at most 40 fF, with the same enable and scan
enable, and the copy stands among its registers at the depth of a leaf
buffer. About 66 taps and 10 regions group the cells below them, and one
trunk buffer beside the root drives the regions. Region buffers stand beside
the trunk and carry the long wire, taps stand 30% of the way to their loads.
Early regions, taps and leaves are then made weaker or given a clock delay
buffer, within limits on their edges, and the stage stops when any vclk sink
lies at another depth:

.. code-block:: text

   cts: vclk root drives 5227 sinks and 38 clock gates
   cts: 443 leaf buffers and 318 clock gates at the lowest level
   cts: 66 tap buffers
   cts: 9 region buffers
   cts: 2 of 9 region buffers made weaker
   cts: 6 of 66 tap buffers made weaker
   cts: 188 of 222 early leaf buffers made weaker
   cts: all 6811 vclk sinks lie 4 cells below the root

The mux cells, the divider and the bare nets ahead of each root are found by
walking back from the root, so the same script serves the two-mux root and
the three-leg vclk mux. aclk and hclk are built by the tree builder from
their root nets alone, and their clock pins get a clkbuf_16 like ref_clk
and scan_clk. In shift, delay cells on the scan_clk input of the early
trees' scan legs, ahead of the muxes, centre the three trees at ss:

.. code-block:: text

   cts: vclk in shift from 2.420 to 2.932 ns at ss_100C_1v60
   cts: aclk in shift from 3.303 to 3.347 ns at ss_100C_1v60
   cts: hclk in shift from 1.783 to 1.791 ns at ss_100C_1v60
   cts: 2 delay cells ahead of u_clock_reset.u_vclk_mux.u_leg_c, vclk centred at 3.342 ns in shift
   cts: 0 delay cells ahead of u_clock_reset.u_aclk_mux.u_leg_b, aclk centred at 3.322 ns in shift
   cts: 3 delay cells ahead of u_clock_reset.u_hclk_mux.u_leg_b, hclk centred at 3.283 ns in shift

Results
-------

Figures of the new root (three-leg vclk mux) come from main at 01c80d2
(stock tree) and from this branch at c9fdb0f, both routed. Insertion is to
the latest register or SRAM clock pin, and skew counts both forwarded clock
ports, in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree, tree stage
     - Stock tree, routed
     - Scripted tree, tree stage
     - Scripted tree, routed
   * - func_3g insertion ss / tt / ff
     - 4.030 / 2.294 / 1.585
     - 3.804 / 2.294 / 1.413
     - 2.866 / 1.662 / 1.149
     - 2.641 / 1.663 / 0.984
   * - func_hd insertion ss / tt / ff
     - 5.014 / 2.793 / 1.907
     - 4.795 / 2.793 / 1.733
     - 3.853 / 2.163 / 1.471
     - 3.637 / 2.165 / 1.304
   * - vclk skew ss / tt / ff
     - 0.405 / 0.251 / 0.188
     - 0.373 / 0.251 / 0.141
     - 0.765 / 0.473 / 0.337
     - 0.547 / 0.475 / 0.197
   * - scan_clk skew over the three trees, ss / tt / ff
     - 2.456 / 1.435 / 1.002
     - 2.273 / 1.435 / 0.853
     - 0.765 / 0.473 / 0.337
     - 0.547 / 0.475 / 0.197
   * - Setup WNS func_3g / func_hd / scan_shift (ss)
     - +0.22 / +0.89 / +3.28
     - +0.25 / +0.83 / +3.17
     - +0.98 / +1.01 / +4.07
     - +0.69 / +0.89 / +4.05
   * - Hold WNS ss / ff (worst mode)
     - +0.16 / -0.05
     - +0.15 / -0.03
     - +0.41 / +0.15
     - +0.45 / +0.12
   * - Hold buffers, cells after routing
     - 535, -
     - -, 30,662
     - 236, -
     - -, 30,295

Slack is from the flow's own timing reports, TNS 0.000 in every mode. The
routed layout has no router DRC and 22 tracks of overflow on 21 gcell
edges, none short. At routing no vclk, SRAM or register clock pin has an
edge over 150 ps at tt (wires from the ss extraction), against six before.

On the two-mux root, before the merge, the same tree took the routed
insertion at ss from 3.977 to 2.988 ns in func_3g and from 4.931 to 3.943 ns
in func_hd (d7680f2 against 48b1e57), with vclk skew 0.501 ns and scan_clk
skew 0.501 / 0.370 / 0.180 ns (1.997 / 1.346 / 0.743 before).

HD still misses at ss
---------------------

func_hd misses 3.5 ns at ss by 0.14 ns. It is met at tt and ff, and func_3g
meets it at every corner. The latest sink's way in func_hd at ss, routed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Delay (ns)
     - Arrival (ns)
   * - Pin
     - clkbuf_16
     - 0.306
     - 0.306
   * - Divider
     - dfxtp_2
     - 0.776
     - 1.081
   * - Mux leg, join, inverter, root
     - NAND2, NAND2, clkinv_2, NAND2
     - 0.477
     - 1.558
   * - Trunk
     - clkbuf_16
     - 0.309
     - 1.867
   * - Region
     - clkbuf_16
     - 0.420
     - 2.288
   * - Tap
     - clkbuf_16
     - 0.693
     - 2.980
   * - Leaf, to EM1's clk1
     - clkbuf_16
     - 0.657
     - 3.637

The cells up to the root leave 1.94 ns for the tree, which takes 2.08 ns.
The region and tap stages carry the wire to the east band, about 2.4 mm
from the root, and the tap's slow edge also slows the leaf. Sweeps of the
group limits and of the buffers' places between their driver and their loads
kept the tree between 2.08 and 2.6 ns on estimated wires.

Tried and dropped
-----------------

These were tried on the tree stage alone with the layout tool's estimates,
most on the two-mux root.

* Clock inverters for the region and tap levels, so that their unequal
  edges cancel: the inverters' inputs load the trunk up to five times as
  much, and the tree took 2.28 ns and more against 2.13.
* A fifth level between regions and trunk: 2.45 to 2.71 ns.
* Regions split by the length of their wire from the root as well as by
  their loads: 2.08 to 2.22 ns with skew 0.48 to 0.57 ns, against 2.11 and
  0.54 ns.
* Taps beside their leaves with regions carrying the whole wire: 2.43 ns.
* The builder for the levels above hand-built leaves and gate copies: it
  traced through them to the registers and built 13 to 17 levels.
* The vclk mux, divider and clock_reset cells moved into the spine: the tree
  took 0.15 ns less, but the way to the root 0.76 ns more, as the cells left
  behind loaded the moved nets.
* A copy of the tap for each forwarded clock port: rx_vclk then came
  0.12 ns before the earliest register.
* Leaf buffers made weaker without a window: 445 of 464 changed, the taps
  lost load and the skew grew.

What stays open
---------------

* func_hd insertion at ss, 3.637 ns against 3.5 ns, in the plan's list.
* At the tree stage the clock figures read a vclk and scan_clk skew of
  0.765 ns at ss, over 0.6 ns. Those figures take every clock wire at met3's
  values, which over-reads the long region and tap nets. The flow's own
  report on the layout tool's estimate gives 0.485 ns for the registers, and
  the routed layout reads 0.547 ns. Over the layouts made while this tree was tuned, the routed skew
  at ss ranged from 0.50 to 0.63 ns, so the margin is thin.
* The 3G high phase at the registers and SRAMs is shorter than with the
  stock tree: 6.539 against 6.590 ns at ss and 6.613 against 6.629 ns at
  tt (clock edges table, worst phase), longer at ff. It is under 6.7 ns in
  both. Every clkbuf stage on a long net delays the rising edge more than
  the falling one, 80 ps at a loaded tap at ss.
* The clock gate copies are new cells in the final netlist. The flow's
  equivalence target proves the netlist before the tree, so the copies are
  unchecked until sign-off's checks of the final netlist run.
* The floorplan section of the plan places the clock root at the die centre.
  The layout keeps it beside the ref_clk pin on the south edge.
