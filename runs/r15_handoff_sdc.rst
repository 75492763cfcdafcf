Hand-off constraints against sign-off's slack
=============================================

The release run (:doc:`r13_release_signoff`) left one miss in the hand-off
checks: scan_shift hold at ss_100C_1v60 read 0.3686 ns through the hand-off
SDC and SPEF against sign-off's 0.3310 ns, 37.6 ps apart against the 10 ps
tolerance. The layout was built again from commit ca1ec20 with
``make gds handoff TOOL_THREADS=4`` and timed by sign-off's slack check alone
(``signoff run signoff/cowrie_aed.toml --only slack -j 4``, 90 of 90 items).
It gave the release's figures (setup +1.2308 ns in func_3g at ss, hold
+0.0564 ns at ff and +0.3310 ns in scan_shift at ss), and ``make
handoff-sdc`` repeated the miss to the tenth of a picosecond. The GDS, LEF and
netlist of every later build below were the same files as in this first one.

Cause
-----

Sign-off's worst hold path in scan_shift at ss runs from rx_data[11] to
``u_video_front_end.stage1[14]``. Its input delay counts from the clock pin
of the scan_clk register nearest the mean scan_clk arrival. The two sides
took different registers, and they timed the path on different parasitics.

.. code-block:: text

   sign-off, own SDC and SPEF
     3.1129 ^ u_ahb_registers.read_phase$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
     3.1129 ^ input external delay
     0.3310   slack (MET)
   hand-off SDC on sign-off's SPEF
     3.1317 ^ u_ahb_registers.a_dropped_hold[4]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
     3.1317 ^ input external delay
     0.3499   slack (MET)

The hand-off constraints were written in the layout tool's session of the
model stage. There the mean clock arrival counts only the rising-edge
registers, 610 of them, and came to 3.304 ns. In OpenROAD, which sign-off
also runs, the mean counts 616 registers, the six falling-edge enable flops
of the clock muxes among them. scan_clk reaches these at 0.63 ns, ahead of
the trees, so the mean is 3.280 ns. The
layout tool's session therefore took a register on the aclk tree, whose
early arrival is 18.8 ps later than that of sign-off's register on the hclk
tree. The rest came from the SPEF. OpenROAD's extraction in the hand-off
netlist stage read the platform's technology LEF, which gives the vias no
resistance, while sign-off's extraction uses the kit's via resistances.
Timed on sign-off's own SPEF, the hand-off constraints still read 0.3499 ns
(+18.9 ps), so the SPEF was not the whole cause.

Fix
---

The hand-off netlist stage now gives each cut layer the kit's resistance
(mcon 9.30, via 4.50, via2 and via3 3.41, via4 0.38 ohm) before it extracts.
Its SPEF at ss and ff then equals sign-off's, line for line apart from the
date.

The hand-off constraints are now written by a stage of their own in
OpenROAD, with the final DEF and both hand-off SPEFs loaded. Written with ss
alone, they took sign-off's register at ss and matched its slack there
exactly, but scan_shift hold at ff read 30.1 ps high, because sign-off takes
another register at ff (``u_embed_fifo.u_read_pointer_sync.stage1[24]``).
With both corners loaded, the constraints take the register nearest the mean
at both (``u_embed_fifo.fifo_full``), which comes within 7.9 ps at ss and
0.2 ps at ff. OpenROAD's write_sdc leaves out ``set_disable_inferred_clock_gating``,
so the stage adds those lines back from the source constraints.

Results
-------

Hand-off slack against sign-off's (ps) at each step. The check's tolerance
is 10 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off (ns)
     - Release flow
     - Via resistances
     - And SDC at ss
     - And SDC at both corners
   * - func_3g ss setup
     - 1.2308
     - +1.3
     - -0.0
     - -0.0
     - -0.0
   * - func_3g ss hold
     - 0.4164
     - +1.3
     - -0.0
     - -0.0
     - -0.0
   * - func_3g ff setup
     - 3.5791
     - +6.6
     - -2.4
     - +0.8
     - +0.6
   * - func_3g ff hold
     - 0.1069
     - +8.3
     - -0.0
     - -0.0
     - -0.0
   * - func_hd ss setup
     - 1.3667
     - +0.9
     - -8.2
     - +0.0
     - -0.4
   * - func_hd ss hold
     - 0.4164
     - +1.3
     - -0.0
     - -0.0
     - -0.0
   * - func_hd ff setup
     - 3.5791
     - +6.6
     - -2.4
     - +0.8
     - +0.6
   * - func_hd ff hold
     - 0.1069
     - +8.3
     - -0.0
     - -0.0
     - -0.0
   * - scan_shift ss setup
     - 3.8285
     - -0.7
     - +0.0
     - +0.0
     - +0.0
   * - scan_shift ss hold
     - 0.3310
     - **+37.6**
     - **+18.9**
     - -0.0
     - -7.9
   * - scan_shift ff setup
     - 5.6009
     - +0.2
     - +0.0
     - +0.0
     - +0.0
   * - scan_shift ff hold
     - 0.0564
     - +0.5
     - -9.8
     - **+30.1**
     - -0.2

With the last step ``make handoff-checks`` passes:

.. code-block:: text

   check_sdc: scan_shift ss_100C_1v60  hold     0.3231    0.3310     -7.9 ps
   check_sdc: scan_shift ff_n40C_1v95  hold     0.0562    0.0564     -0.2 ps
   check_sdc: PASS
   check_liberty: scan_shift ss_100C_1v60      3.8285     0.3231        22.9455        0.3266     0.0128
   check_liberty: PASS
   handoff-checks: PASS

The models changed with the SPEF and stay within 34.3 ps of the flat port
slacks (func_hd at ss).

In the same sign-off run the pulse-width items all pass. Their smallest
slack is 5.506 ns, in func_3g at ss at the clock pin of
``u_embedder.u_hanc_accounting.records[0][45]`` (sedfxtp_1), because sign-off
holds each clock pin to its cell's Liberty minimum pulse width and not to the
constraints' 6.7 ns.

Not checked
-----------

Only sign-off's slack check ran, and of the project's own checks only the
hand-off checks. tt is not compared, since the hand-off views have no tt
corner. scan_shift hold at ss keeps 2.1 ps of the tolerance, so a later
layout can miss again if its registers near the mean arrival fall out less
evenly between the corners. The constraints stage warns once per session that
the SRAM's Liberty is read a second time, for the second corner.
