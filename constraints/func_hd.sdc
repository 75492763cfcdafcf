# Cowrie-AED constraints, mode func_hd

# vclk runs on the ref_div2 leg of the vclk mux
set rate_master     ref_div2
set rate_source     [get_pins u_clock_reset.u_divider/Q]
set rate_idle       ref_clk
set rate_stop_leg   u_clock_reset.u_vclk_mux.u_leg_a/Y
set vclk_setup_margin 0.808

source constraints/functional.sdc
