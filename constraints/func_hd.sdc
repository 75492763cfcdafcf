# Cowrie-AED constraints, mode func_hd

# vclk runs on the ref_div2 leg of the rate mux
set rate_master     ref_div2
set rate_source     [get_pins u_clock_reset.u_ref_div2_buf/X]
set rate_idle       ref_clk
set rate_stop_leg   u_clock_reset.u_rate_mux.u_leg_a/Y
set vclk_setup_margin 0.808

source constraints/functional.sdc
