# Cowrie-AED constraints, mode func_3g

# vclk runs on the ref_clk leg of the vclk mux
set rate_master     ref_clk
set rate_source     [get_ports ref_clk]
set rate_idle       ref_div2
set rate_stop_leg   u_clock_reset.u_vclk_mux.u_leg_b/Y
set vclk_setup_margin 0.404

source constraints/functional.sdc
