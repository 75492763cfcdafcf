# Flow settings

# Design and views
set design cowrie_aed
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $::env(VIEWS_DIR)/$sram_master.lef
set sram_lib $::env(VIEWS_DIR)/${sram_master}_TT_1p8V_25C.lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Floorplan
set core_utilization 0.45
set aspect_ratio 2.2
set core_margin 10.0

# Outline frozen at RTL freeze
# The die of 3215.86 x 1460.64 um was sized for core_utilization at the first placement of the
# frozen RTL. Later netlists keep it, so the core is given in sites and rows.
set frozen_core_sites 6947
set frozen_core_rows 529
set sram_channel_min 60.0
set sram_halo 5.0
set sram_band_north 100.0
set sram_band_south 100.0
set sram_top_grid 6.9
set sram_top_offset 0.8
set tap_distance 14

# Power grid
set power_net VPWR
set ground_net VGND

# Placement and routing
set signal_layers met1-met4
set clock_layers met3-met4
# Cells kept one site from their neighbours
# conb_1 and and2_0 beside some cells (o21ai_0, a311oi_1 and others) break the kit's npc.2 spacing.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set place_density 0.5
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# Input port buffers
# The buffer of each input port that matches input_buffers_at_pins stands at its pin after
# placement, so that the hand-off models take no wire of the core into the pin's load. The rx
# inputs' buffers otherwise stand up to 750 um into the core, among the front end's registers.
set input_buffers_at_pins {rx_*}

# Timing corners after placement
# Setup is repaired at the slow corner and hold at both. The SRAMs have a typical view only.
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_rc_rules $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set fast_rc_rules $rc_rules_dir/rules.openrcx.sky130A.min.calibre

# Typical corner of the clock figures
# It is extracted on the kit's nominal rules and is not repaired.
set typical_corner tt_025C_1v80
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set typical_rc_rules $rc_rules_dir/rules.openrcx.sky130A.nom.calibre

# Clock tree
# Each root is the output NAND of a clock mux. The forwarded clocks' buffers hang off the vclk root.
# The divider drives the vclk mux's ref_div2 leg directly.
set clock_roots {
  vclk u_clock_reset.u_vclk_mux.u_out
  aclk u_clock_reset.u_aclk_mux.u_out
  hclk u_clock_reset.u_hclk_mux.u_out
}
set forwarded_clocks {
  rx_vclk u_clock_reset.u_rx_vclk_buf
  tx_vclk u_clock_reset.u_tx_vclk_buf
}
set clock_buffers {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set clock_max_skew 0.40

# vclk tree, built by the clock tree script
# Each leaf buffer and clock gate copy is given loads of at most leaf_load or gate_load fF,
# pins and estimated wire together, within leaf_span um of width and height, which keeps the
# edge at a register within 150 ps at tt. Each inverter above them takes at most vclk_level0_load fF
# at level 0 and vclk_inverter_load fF higher up. A leaf buffer under the load of an entry of
# vclk_leaf_sizes takes that smaller cell. The top stands beside the root, and the levels
# below it the shares of vclk_level_pull of the way from their driver to the centre of their loads.
# Inverters at level vclk_trim_level whose leaves come early are made weaker, down to the last
# cell of vclk_trim_cells, with their edge within vclk_trim_slew at ss.
set vclk_leaf_cell sky130_fd_sc_hd__clkbuf_16
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_wire_cap 0.215
set clock_wire_share 0.45
set leaf_load 130
set leaf_span 200
set gate_load 25
set vclk_leaf_sizes {sky130_fd_sc_hd__clkbuf_8 50 sky130_fd_sc_hd__clkbuf_4 25}
set vclk_inverter_cell sky130_fd_sc_hd__clkinv_16
set vclk_level0_load 340
set vclk_inverter_load 420
set vclk_top_cell sky130_fd_sc_hd__clkbuf_16

# One inverter takes the whole level below it as the top, once that gives the leaves the clock's
# own polarity and its estimated load is within vclk_top_load fF, so that the tree keeps four
# inverter levels. Without it, a level of two inverters needs a clock buffer above it, a stage
# of about 0.15 ns that the func_hd insertion target cannot take.
# The estimate takes the wire to the loads where they were built, but the level below the top
# then stands beside it at the root, so the top's own net stays short.
set vclk_top_load 3000
set vclk_level_pull {0.0 0.3 0.5}
set vclk_trim_level 0
set vclk_trim_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
set vclk_trim_guard 0.10
set vclk_trim_slew 0.26

# Level-0 inverters and leaves for the 3G phase
# ECO 1's lesson, that the 3G phase is set by the edges at the leaves, as rules of the tree. A
# level-0 inverter with half or more of its sinks behind clock gate copies takes a clkinv_8, whose
# slower edge lengthens the gate copies' high phase at ss, while its edge stays within 0.40 ns
# there. Each leaf buffer and gate copy then takes the cell that centres its own 3G high phase at
# ss, at the tree stage and again on the global routes, unless that would make it more than 30 ps
# later or its edge at ss slower than 0.20 ns.
set vclk_gate_inverter_cell sky130_fd_sc_hd__clkinv_8
set vclk_gate_share 0.5
set vclk_gate_slew 0.40
set vclk_phase_cells {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}
set vclk_phase_delay 0.03
set vclk_phase_slew 0.20

# The buffers of the forwarded clock ports stand among the leaves and are sized with them.
set vclk_phase_ports 1

# Leaves and the 3G clock path on the extracted layout
# The routing stage sizes the leaves on its global routes, whose estimate was up to 50 ps off the
# extraction, and a layout's whole phase distribution can still lie 10 ps off centre. After
# routing, the leaves are sized again on the slow corner's extraction. Then each branch and the
# 3G clock path below are timed at ss, tt and ff, one corner a session: a branch takes the pair
# of vclk_centre_pairs or the level-0 inverter of vclk_branch_cells that widens its smallest
# phase margin over the corners by more than vclk_pair_gain, and the buffer behind the ref_clk
# pin and the vclk mux's ref_clk leg take the cells of their lists that meet 6.7 ns with
# vclk_phase_margin at the most corners, with the longest shortest phase. A pair's unequal edges move its branch's high phase
# by -50 to +75 ps at ss and by less at tt and ff, a weaker level-0 inverter lengthens the high
# phase of the clock gate copies below it, and the clock path cells move every sink alike.
set vclk_centre_cells {
  ref_clk_pin {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_8
  }
  u_clock_reset.u_vclk_mux.u_leg_a {
    sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nand2_4 sky130_fd_sc_hd__nand2_8
  }
}
set vclk_centre_pairs {
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_4
}
set vclk_branch_cells {
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
}
set vclk_pair_gain 0.003
set vclk_phase_margin 0.002

# Early branches
# The block's branches beside the root come up to 0.7 ns ahead of the phase loop's gate copies
# at the far end. At the tree stage, and again after routing for a branch left without one,
# each level-0 inverter whose sinks come more than vclk_skew_goal ahead of the tree's latest at
# ss takes a pair of equal inverters of vclk_delay_pairs at its input, which delays both edges
# alike. No pair may take a branch's latest sink closer than vclk_delay_guard to the tree's
# latest. The phase margin that picks a pair is taken within vclk_phase_window of half the
# period at ss.
set vclk_skew_goal 0.50
set vclk_delay_pairs {
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_4
}
set vclk_delay_guard 0.02

# Trimmed inverters after routing
# An inverter that the tree stage made weaker and whose latest sink after routing comes within
# vclk_untrim_margin of the tree's latest at ss takes the full cell again.
set vclk_untrim_margin 0.05
set vclk_phase_window 0.034

# Cells of the clock path
# The divider and the vclk mux's ref_div2 leg and join carry only the HD and scan clocks, whose
# phases lie far above 6.7 ns, so they are sized for speed, which the func_hd insertion target
# needs.
set clock_path_sizes {
  u_clock_reset.u_divider sky130_fd_sc_hd__dfxtp_4
  u_clock_reset.u_vclk_mux.u_leg_b sky130_fd_sc_hd__nand2_4
  u_clock_reset.u_vclk_mux.u_join sky130_fd_sc_hd__nand2_4
  u_clock_reset.u_vclk_mux.u_join_inv sky130_fd_sc_hd__clkinv_4
}

# Registers on the bare nets ahead of the roots, behind one clkbuf_4 for each group of this load in fF
set register_group_load 40

# Scan legs of the trees that come early in shift, longest delay cell first
set scan_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkbuf_2
}
set scan_balance_tolerance 0.05
set hd_sdc constraints/func_hd.sdc
set shift_sdc constraints/scan_shift.sdc
set setup_margin 0.05
set hold_margin 0.15

# Routing
set routing_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_threads 8
set filler_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# Scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_stage {\.stage1(_reg)?\M}
# A chain ends on a register of its own domain's logic, never on a
# synchronizer or on a word that is held for another clock.
set scan_tail_avoid {\.stage[12](_reg)?\M|_hold(\[|\M)|_gray(\[|\M)|_toggle\M|_request\M|_acknowledge\M|running_rate|fill_bank|pp_rd_data|\.word(\[|\M)}
set scan_clock_port scan_clk
set scan_domains {vclk ref_clk aclk aclk hclk hclk}

# Settings of a derivative layout
# A derivative names its own settings file in FLOW_VARIANT, which overrides the settings above.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_VARIANT)
}
