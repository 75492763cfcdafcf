Compact derivative: causes of the clock misses
==============================================

Release 2.0's derivative missed the HD insertion delay at ss (3.625 ns
against 3.5 ns) and the 3G phase at the registers (high 6.684 ns at ss, low
6.691 ns at tt and 6.692 ns at ff). This record splits both on release 2.0's
routed and extracted layout (commit 98f9216, the release run's DEF) beside
release 1.3.1's ECO 2 layout. No layout was made for it.

Insertion delay by stage
------------------------

``scripts/clock_path_stages.tcl`` walks the latest vclk register back to the
ref_clk pin in func_hd at ss. Cell delays are the arcs' nominal delays and
wire delays the difference of the derated arrivals, so the rows add up to
3.48 ns of the 3.625 ns that the clock figures check reports.

.. code-block:: text

   # derivative, latest sink u_audio_resampler.banks[1].words[1].word[11]
   stage    cell                             master     edge cell_ns wire_ns fanout hpwl_um dist_um
   pin      ref_clk                          port       rise   0.000   0.083      2    40.9    37.5
   divider  u_clock_reset.u_divider          dfxtp_4    rise   0.793   0.002      4    53.2    42.3
   mux      u_clock_reset.u_vclk_mux.u_leg_b nand2_4    fall   0.119   0.000      1     4.1     4.1
   mux      u_clock_reset.u_vclk_mux.u_join  nand2_4    rise   0.133   0.000      1     5.9     5.9
   mux      ...u_join_inv                    clkinv_4   fall   0.095   0.000      1    14.2    14.2
   mux      u_clock_reset.u_vclk_mux.u_out   nand2_4    rise   0.205   0.001      1     7.1     7.1
   level3   vclk_level3_0                    clkinv_16  fall   0.271   0.006      5    67.0    40.9
   level2   vclk_level2_3                    clkinv_16  rise   0.402   0.063      7   813.9   720.6
   level1   vclk_level1_17                   clkinv_16  fall   0.338   0.012      3   309.8   274.1
   level0   vclk_level0_41                   clkinv_16  rise   0.220   0.223      8   695.8   536.7
   leaf     ...u_word_gate.u_gate_copy1      sdlclkp_2  rise   0.515   0.000      3    52.4    38.4
   total                                                             3.480
   # block (ECO 2), latest sink u_embedder.u_packet_scheduler.delta_older[11]
   pin      ref_clk                          port       rise   0.000   0.064      2    29.4    23.1
   divider  u_clock_reset.u_divider          dfxtp_2    rise   0.732   0.000      4    26.7     8.7
   mux      (four cells)                                       0.561   0.002
   level3   vclk_level3_0                    clkinv_16  fall   0.210   0.002      3    19.2     8.2
   level2   vclk_level2_2                    clkinv_16  rise   0.263   0.021      4   637.3   252.6
   level1   vclk_level1_8                    clkinv_16  fall   0.391   0.047      5   680.9   680.9
   level0   vclk_level0_42                   clkinv_16  rise   0.350   0.020     13   521.6   469.6
   leaf     vclk_leaf_252                    clkbuf_16  rise   0.382   0.003     19    93.2    41.5
   total                                                             3.048

The level-0 net of the derivative's latest sink takes 0.223 ns in its wire.
``scripts/clock_wire_layers.py`` on the same DEF gives the tree's 99 inverter
nets 2,005 um on met1 and 5,146 um on met2, and 790 um of that net alone:

.. code-block:: text

   clock_wire_layers: 99 nets in cowrie_aed.def, um by layer: met1 2005, met2 5146, met3 35865, met4 27130
     vclk_level0_41_out       met1    312 met2    478 met3    569 met4     67
     vclk_level0_43_out       met1      0 met2    583 met3    722 met4    105
     vclk_level0_33_out       met1      0 met2    568 met3    497 met4    112
     vclk_level0_42_out       met1      7 met2    497 met3    688 met4      7

The router keeps clock nets on met3 and met4 only where they reach no
register or clock gate pin, so every level-0 net, which reaches gate copies,
was routed as a signal. The tree stage prices clock nets on met3 and met4
and did not see these wires.

3G phase by leaf cell
---------------------

``scripts/clock_stages.tcl`` at each corner and
``scripts/clock_phase_by_leaf.py`` on its rows, high-phase change in ps
against 6.734 ns over the 6,814 registers and 10 SRAM clock pins
(smallest, mean and largest sum):

.. code-block:: text

   corner leaf        sinks   min    mean    max
   ss     clkbuf_16    4799  -19.6   +7.0  +38.3
   ss     sdlclkp_4     997  -49.7  -22.6  +16.1
   ss     sdlclkp_2     519  -32.1   -7.5  +28.8
   ss     all          6824  -49.7   +1.1  +38.3
   tt     clkbuf_16    4799  -30.2  -11.9   +6.2
   tt     sdlclkp_4     997  -17.0   +0.5  +43.2
   tt     all          6824  -39.3  -10.0  +43.2
   ff     clkbuf_16    4799  -26.8  -13.1   +4.5
   ff     sdlclkp_4     997  -13.1   +1.5  +42.4
   ff     all          6824  -27.2  -10.5  +42.4

The mux takes 40 ps off the high phase at ss and 28 to 31 ps at tt and ff.
The mean lies within 11 ps of the centre at each corner, and the spread
(88, 82 and 70 ps) is over the 68 ps window. The gate copies sit about 30 ps
below the leaf buffers at ss and 12 to 15 ps above them at tt and ff.

Not checked
-----------

The stage table follows one sink at a time. Other late sinks were not split
here. The phase rows give each sink's sum by stage, not the input edge at
each leaf.
