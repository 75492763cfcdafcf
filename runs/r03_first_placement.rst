First placement of the real netlist
===================================

The flow placed the full netlist on the designed floorplan: die 3216.32 x
1460.64 um (2.20:1), core 3196.08 x 1438.88 um, six SRAMs in three columns,
45.1% utilization at the first global placement (standard cells with scan
flops, plus SRAMs, over the core). 7,409 flops were swapped to scan flops and
stitched into eight chains (six on vclk of 1,129 to 1,134 flops, one on aclk
of 344, one on hclk of 266). The equivalence check proved the stitched
netlist equal to the RTL. The whole flow to detailed placement took 17 s.

Timing at placement, func_3g, ideal clocks, estimated wires:

.. code-block:: text

   worst slack max -0.53
   tns max -1.58
   u_audio_resampler.u_interpolator.accumulator[43]$_DFF_P_/D   -0.53 (VIOLATED)
   min_delay/hold group gated clock
   u_clock_reset.u_vclk_mux.u_leg_a/B (sky130_fd_sc_hd__nand2_2)   -6.12 (VIOLATED)

Diagnosis
---------

The hold miss was false. The func_3g constraints stopped the live leg's
clock (ref_clk) at the idle leg of the rate mux instead of the idle clock
(ref_div2), so ref_div2 reached the vclk scan mux, whose leg enable is
launched by ref_clk: the timer checked a ref_clk launch against a ref_div2
edge. The setup miss is the interpolator's 44-bit accumulator, within the
stage's limit of 0.67 ns.

Fix
---

The stop names the idle clock, and the master is stopped at the vclk root.
See :doc:`r04_placement_constraints`.

Layout picture: doc/images/placed.png. The placer packs most logic into the
spine between the SRAM rows; the west and east bands hold little logic.
