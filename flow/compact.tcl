# Settings of the compact derivative, cowrie_aed_compact
# The derivative is release 1.3.1's function on an outline of its own. These settings override
# the block's in flow/settings.tcl; everything not named here is the block's.

# Outline
# Standard cells with their scan twins and the six SRAMs fill 65% of the core at the first
# placement, in a 2.2:1 die from west to east. The core is given in sites and rows, sized from
# the derivative's first synthesis and then frozen.
set core_utilization 0.65
set frozen_core_sites 5788
set frozen_core_rows 440

# SRAM columns and rows
# The west band, the west column channel and the east column channel, in um; the east band
# takes the rest of the free width. The outer bands share what the channels leave in the ratio
# of the placed area of their units in release 1.3.1, and each channel carries the write ports'
# buses between the spine and the outer rows.
# The north band is two gcell rows higher than the first floorplan's, because DL0's write bus
# runs along it from the west channel to the din0 pins through the resampler's banks, and its
# horizontal wires overflowed every gcell row above DL0's west end.
set sram_column_gaps {211.0 70.0 70.0}
set sram_band_north 92.0
set sram_band_south 88.0

# Clock pin
# ref_clk enters in line with the channel east of DL1, since the vclk sinks' centre lies east of
# the die's middle (x = 1,433 um at the first placement). From there 99% of the sinks lie within
# 2,262 um of the pin, against 2,676 um from the channel west of DL1. The pins keep their order
# along the south edge: the test pins west of ref_clk, the AHB pins east of it.
set ref_clk_channel east

# vclk tree
# The leaves and the forwarded clock buffers take the block's phase sizes, with no sizes by load
# ahead of them. The forwarded clock buffers need it here, since the ref_clk pin's buffer that
# centres the registers put tx_vclk's low phase at ss 10 ps under 6.7 ns.
set vclk_leaf_sizes {}

# The level-0 inverters keep their cell over the gate copies. A clkinv_8 over 22 of them took
# the derivative's skew to 0.605 ns and its HD insertion to 3.59 ns at ss after routing
# (run record Release 2.2 layouts).
unset -nocomplain vclk_gate_inverter_cell

# A leaf ahead of the latest may come more than the block's 30 ps later, up to the latest leaf
# output, so that the gate copies whose phase is short at ss can take weaker cells.
set vclk_phase_guard 0.0

# vclk trunk
# The inverter levels' nets stay on met3 and met4, and the short root net too at the tree
# stage. The router takes a net that reaches a clock gate pin as a signal net, so release 2.0's
# level-0 nets ran up to 790 um on met1 and met2, and its latest sink lost 0.22 ns on one.
set vclk_trunk_layers met3-met4

# Estimates of the tree and routing stages
# Wire estimates take the slow corner's extraction rules, since the placement estimates put
# the latest sink 0.12 to 0.18 ns earlier than the extracted layout.
set estimate_rules $slow_rc_rules

# Loads of each inverter level in fF, from level 0 up
# Level 1 takes lighter groups than the block's, since the outer bands spread each group's loads
# further. Level 2 stands beside the top at the root, so its groups are made larger, which keeps
# the top's own load near the block's.
set vclk_level_loads {300 200 550}

# The inverters keep the sites that the tree gives them while the other cells are legalized.
# At 65% the legalizer moved level-0 and level-1 inverters up to 217 um from their points.
set vclk_hold_sites 1

# Each level stands half way from its driver to the centre of its loads below level 2, which
# stands beside the top at the root. Level 1 stands further out than in the block, which evens
# out the two long nets between level 2 and level 0.
set vclk_level_pull {0.0 0.5 0.5}

# Branches near the root take up to 1.5 times the load, and those at the farthest sinks 0.75
# times, since the root stands at the pin on the south edge, far from the north band's sinks.
set vclk_load_scale {1.5 0.75}

# Early branches near the root wait for the far ones at level 1, whose slower edge the level-0
# clkinv_16 sharpens again. Weaker inverters at level 0 left their leaves' 3G high phase up to
# 40 ps long at ss and made it depend more on the corner than a leaf's size takes back.
set vclk_trim_level 1
set vclk_trim_slew 0.50

# The spine's middle lies east of the ref_clk pin, so placement draws the vclk mux away from
# the divider at the pin. The mux stands at the pin instead, as the plan has it.
set vclk_root_pin ref_clk

# Hold margin of the repair after the tree
# In scan shift the rx_data inputs reach the front end's first stage, at the west band's far end
# from the root, and routing took up to 0.19 ns of their fast-corner hold margin after the tree.
set hold_margin 0.25

# The buffer behind the ref_clk pin carries the 3G leg alone, so its cell moves the 3G phase of
# every sink alike and leaves HD as it is. A buf_12 there adds about 19 ps to the high phase at
# ss against a clkbuf_8, and 9 ps against a clkbuf_16, which centres the registers at ss.
set ref_clk_buffer_cell sky130_fd_sc_hd__buf_12

# Read port mouths
# The read data, read address and read clock pins face the spine, where the interpolator's read
# logic packed 27 signal pins per 100 um2 in front of DE0, twice the spine's mean. Global
# placement holds the cells there to 40% over 40 um from the pins' row.
set sram_port_keepouts {
  {dout1* addr1* clk1} 40.0 40.0 40
}

# South band over the AHB registers, and the north band's west end
# The host interface's registers pack against their pins on the south edge, where global
# routing left single horizontal tracks short 25 um into the core. Global placement holds the
# cells of that band to 50%.
# The north band's west end, over DE0, is held to 30%, so that the resampler's banks, whose
# word gates are vclk sinks, stay in the band's middle beside the TDM pins. In the west end they
# stand up to 2,900 um from the root, and the tree built for them took the func_hd insertion to
# 3.68 ns at ss.
set place_keepouts {
  {1550.0 10.0 1850.0 60.0 50}
  {10.0 1110.0 700.0 1208.0 30}
}

# Routing
# Global routing keeps less of each layer free than the block's flow does: a quarter of met1
# rather than 45%, a fifth of met2 and little of met3 and met4. The horizontal wires cross the
# via stacks of the met4 straps every 40.48 um, where nearly all of the overflow lay. The
# detailed router still routes it without a violation.
set routing_adjustments {met1 0.25 met2 0.20 met3 0.05 met4 0.0}
