# Placement

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)
set step $::env(PLACE_STEP)

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)

# Free the scan controls
# The constraints hold scan_en and test_mode by case analysis, which would leave both ports
# without a buffer and the scan enable of every flop on one net. Port buffers and repair run
# with them free, and timing is reported with their values back.
set held_controls {}
foreach port [list $scan_enable_port $scan_mode_port] {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne "X"} {
    lappend held_controls $port $value
    unset_case_analysis [get_ports $port]
  }
}

# Set wire values and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Keep tie cells apart from their neighbours
# conb_1 next to some cells (o21ai_0, and3_1) breaks the poly rule npc.2.
set_placement_padding -masters $padded_cells -left 1 -right 1

# The global step runs before the scan chains are stitched, the detail step after.
if {$step eq "global"} {
  # Buffer the ports
  buffer_ports

  # Place globally
  global_placement -density $place_density
  write_db $out_dir/4_global.odb
  write_def $out_dir/4_global.def
} else {
  # Place again with the chains
  global_placement -density $place_density -incremental

  # Repair slew, load and fanout
  estimate_parasitics -placement
  repair_design

  # Place legally
  detailed_placement
  check_placement -verbose

  # Report the placement
  foreach {port value} $held_controls {
    set_case_analysis $value [get_ports $port]
  }
  report_design_area
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout

  # Save the placement
  write_db $out_dir/6_placed.odb
  write_def $out_dir/6_placed.def
  write_verilog -remove_cells [list $tap_master] $out_dir/6_placed.v
}
