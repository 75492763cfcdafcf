# Cowrie-AED constraints, mode scan_shift

source /opt/signoff/sdc.tcl

# The functional clocks still run the clock muxes' enable flops, which are
# not on a chain.
create_clock -name ref_clk -period 13.468 [get_ports ref_clk]
create_generated_clock -name ref_div2 -source [get_ports ref_clk] -divide_by 2 \
  [get_pins u_clock_reset.u_divider/Q]
create_clock -name aclk -period 40.690 [get_ports aclk]
create_clock -name hclk -period 20.000 [get_ports hclk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# Every root is on scan_clk, so the functional clocks stop at the scan
# muxes' functional legs.
set_sense -type clock -stop_propagation -clocks [get_clocks {ref_clk ref_div2}] \
  [get_pins {u_clock_reset.u_vclk_mux.u_leg_a/Y u_clock_reset.u_vclk_mux.u_leg_b/Y}]
set_sense -type clock -stop_propagation -clocks [get_clocks aclk] \
  [get_pins u_clock_reset.u_aclk_mux.u_leg_a/Y]
set_sense -type clock -stop_propagation -clocks [get_clocks hclk] \
  [get_pins u_clock_reset.u_hclk_mux.u_leg_a/Y]

# vclk and the forwarded clocks carry scan_clk
create_generated_clock -name vclk -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -combinational [get_pins u_clock_reset.u_vclk_mux.u_out/Y]
create_generated_clock -name rx_vclk -source [get_pins u_clock_reset.u_vclk_mux.u_out/Y] \
  -master_clock vclk -divide_by 1 [get_ports rx_vclk]
create_generated_clock -name tx_vclk -source [get_pins u_clock_reset.u_vclk_mux.u_out/Y] \
  -master_clock vclk -divide_by 1 [get_ports tx_vclk]

# margins: 3% of each period for setup, 50 ps for hold
set_clock_uncertainty -setup 0.404 [get_clocks ref_clk]
set_clock_uncertainty -setup 0.808 [get_clocks ref_div2]
set_clock_uncertainty -setup 1.221 [get_clocks aclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -setup 1.200 [get_clocks {scan_clk vclk rx_vclk tx_vclk}]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Pulse width at the SRAMs and the PHYs, as in the functional modes
set_min_pulse_width 6.7 [get_clocks {vclk rx_vclk tx_vclk}]

# Shift: test_mode holds the roots on scan_clk and the resets inactive,
# scan_en puts every chain in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# every data port against the mean scan_clk arrival
set data_in [get_ports {vrst_n rx_data[*] rx_valid rx_format[*] arst_n tdm_din[*] hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready test_mode scan_en scan_in[*]}]
set data_out [get_ports {tx_data[*] tx_valid tx_format[*] tdm_bclk tdm_fsync tdm_dout[*] hreadyout hrdata[*] hresp irq scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 11.0 $data_in
set_input_delay {*}$outside -min 0.0 $data_in
set_output_delay {*}$outside -max 10.0 $data_out
set_output_delay {*}$outside -min 0.0 $data_out

# Crossings at the clock muxes' enable synchronizers, between scan_clk and
# the functional clocks. The bound keeps them under one scan_clk period.
set functional_clocks [get_clocks {ref_clk ref_div2 aclk hclk}]
set shift_clocks [get_clocks {scan_clk vclk rx_vclk tx_vclk}]
foreach {from to} [list $functional_clocks $shift_clocks $shift_clocks $functional_clocks] {
  set_max_delay 10.0 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}
