# Synthesis of cowrie_aed

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Read libraries
# The SRAM views are the flow's run-time copies, without the 0.04 ns pin slew limit that no cell meets.
set sram sky130_sram_2kbyte_1rw1r_32x512_8
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(VIEWS_DIR)/${sram}_TT_1p8V_25C.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/$sram.lef

# Bar cells
# Scan flops are left to the scan step, which swaps every functional flop after the floorplan.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Keep every register of the RTL
# The structure check compares registers by name, so none may be dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name array bits as sign-off reads them
# Sign-off's RTL check reads the RTL with slang, which calls element 0 of a one-bit array
# head_replace[1], and pairs registers by name. A register that drives a port of its module
# then takes the port's name (u_vrst_sync.q).
read_rtl -top cowrie_aed -arrays bits $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
# The stage folder guides the equivalence check of every later netlist.
synthesize -stages $out_dir/stages

# Report and save
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/cowrie_aed.v
