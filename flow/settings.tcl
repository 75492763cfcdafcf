# Flow settings

# Design and views
set design cowrie_aed
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $::env(VIEWS_DIR)/$sram_master.lef
set sram_lib $::env(VIEWS_DIR)/${sram_master}_TT_1p8V_25C.lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Floorplan
set core_utilization 0.45
set aspect_ratio 2.2
set core_margin 10.0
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
set place_density 0.5

# Scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_stage {\.stage1(_reg)?\M}
set scan_clock_port scan_clk
set scan_domains {vclk ref_clk aclk aclk hclk hclk}
