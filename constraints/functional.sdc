# Cowrie-AED functional constraints, both rates

source /opt/signoff/sdc.tcl

# ref_clk pin and the divider
create_clock -name ref_clk -period 13.468 [get_ports ref_clk]
create_generated_clock -name ref_div2 -source [get_ports ref_clk] -divide_by 2 \
  [get_pins u_clock_reset.u_divider/Q]

# Stop the idle rate leg of the vclk mux. Case analysis on its enable would
# also remove the clock-gating checks on the legs, so the clock is stopped at
# the leg's NAND output instead and every enable stays timed.
set_sense -type clock -stop_propagation -clocks [get_clocks $rate_idle] \
  [get_pins $rate_stop_leg]

# vclk at the vclk mux output, from the live leg
create_generated_clock -name vclk -source $rate_source -master_clock $rate_master \
  -divide_by 1 -combinational [get_pins u_clock_reset.u_vclk_mux.u_out/Y]

# forwarded clocks of the PHY word interfaces
create_generated_clock -name rx_vclk -source [get_pins u_clock_reset.u_vclk_mux.u_out/Y] \
  -master_clock vclk -divide_by 1 [get_ports rx_vclk]
create_generated_clock -name tx_vclk -source [get_pins u_clock_reset.u_vclk_mux.u_out/Y] \
  -master_clock vclk -divide_by 1 [get_ports tx_vclk]

# audio, bus and test clocks
create_clock -name aclk -period 40.690 [get_ports aclk]
create_clock -name hclk -period 20.000 [get_ports hclk]

# scan_clk only clocks the scan legs' enable flops in functional modes
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# Stop scan_clk at each scan leg's NAND output, since test_mode keeps those
# legs closed in functional modes.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
  [get_pins {u_clock_reset.u_vclk_mux.u_leg_c/Y u_clock_reset.u_aclk_mux.u_leg_b/Y u_clock_reset.u_hclk_mux.u_leg_b/Y}]

# margins: 3% of each period for setup, 50 ps for hold
set_clock_uncertainty -setup 0.404 [get_clocks ref_clk]
set_clock_uncertainty -setup 0.808 [get_clocks ref_div2]
set_clock_uncertainty -setup $vclk_setup_margin [get_clocks {vclk rx_vclk tx_vclk}]
set_clock_uncertainty -setup 1.221 [get_clocks aclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -setup 1.221 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Pulse width at the SRAMs and the PHYs. The duty-cycle error of ref_clk at
# the pin comes off this margin.
set_min_pulse_width 6.7 [get_clocks {vclk rx_vclk tx_vclk}]

# Scan is off in functional modes: test_mode keeps every clock root on its
# functional leg and the resets live, scan_en keeps the flops on their D inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# video ports, at the pins of the forwarded clocks
set video_in [get_ports {rx_data[*] rx_valid rx_format[*]}]
set video_out [get_ports {tx_data[*] tx_valid tx_format[*]}]
set_input_delay -clock rx_vclk -max 6.0 $video_in
set_input_delay -clock rx_vclk -min 0.0 $video_in
set_output_delay -clock tx_vclk -max 5.4 $video_out
set_output_delay -clock tx_vclk -min 0.0 $video_out

# TDM ports, against the mean aclk arrival
set tdm_in [get_ports {tdm_din[*]}]
set tdm_out [get_ports {tdm_bclk tdm_fsync tdm_dout[*]}]
set outside [at_mean_arrival aclk]
set_input_delay {*}$outside -max 16.0 $tdm_in
set_input_delay {*}$outside -min 0.0 $tdm_in
set_output_delay {*}$outside -max 16.0 $tdm_out
set_output_delay {*}$outside -min 0.0 $tdm_out

# AHB-Lite ports and the south test pins, against the mean hclk arrival
set bus_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_out [get_ports {hreadyout hrdata[*] hresp irq}]
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 11.0 [concat $bus_in $test_in]
set_input_delay {*}$outside -min 0.0 [concat $bus_in $test_in]
set_output_delay {*}$outside -max 10.0 [concat $bus_out $test_out]
set_output_delay {*}$outside -min 0.0 [concat $bus_out $test_out]

# The resets are asserted asynchronously and released through synchronizers,
# so their paths get a bound instead of a clocked budget, and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {vrst_n arst_n}]
set_false_path -hold -from [get_ports {vrst_n arst_n}]

# Crossings between the unrelated clocks: vclk and its sources, aclk, hclk,
# and scan_clk at the scan muxes' enable synchronizers.
# Each crossing goes through a synchronizer, a Gray pointer or data held
# under a synchronized select; the bound keeps the skew between bits of a
# word under one period of the fastest clock.
set domains [list [get_clocks {ref_clk ref_div2 vclk rx_vclk tx_vclk}] [get_clocks aclk] \
               [get_clocks hclk] [get_clocks scan_clk]]
foreach from $domains {
  foreach to $domains {
    if {$from eq $to} continue
    set_max_delay 10.0 -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
  }
}

# The scan ports carry nothing in functional modes, yet stitched chains run
# from scan_in to flops of every domain and from their tails to scan_out.
# Those crossings keep a bound that leaves 9 ns of wire past the port budgets.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# hresetn also clears the other domains' sides of the hclk handshakes
# through their synchronizers. Its port budget already takes 11 ns, so those
# asynchronous paths get 5 ns more than the other crossings.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports hresetn] \
  -to [get_clocks {ref_clk ref_div2 vclk aclk}]
