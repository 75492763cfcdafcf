# Cowrie-AED constraints shared by every mode

# on-chip variation, and more on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.500 [current_design]

# Each clock mux's output gates join clock legs. Once a leg's clock is
# stopped, its leg output looks like an enable of another clock there, so
# the timer would check a clock against a clock. The real gating checks are
# at the leg NANDs, where each enable meets its own clock.
set_disable_inferred_clock_gating [get_cells {u_clock_reset.u_vclk_mux.u_join u_clock_reset.u_vclk_mux.u_out u_clock_reset.u_aclk_mux.u_out u_clock_reset.u_hclk_mux.u_out}]
