# Routing

set multi_corner 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
set out_dir $::env(FLOW_OUT)
set step $::env(ROUTE_STEP)

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Set wire values and layers
# Signals and clocks stay on met1 to met4, since met5 belongs to the grid.
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists estimate_rules]} {
  estimate_like_extraction $estimate_rules
}

# Keep the vclk trunk on its layers
# The inverter levels' output nets are found again by their names. The root net, a few microns
# from the mux to the top beside it, is left to the router here.
if {[info exists vclk_trunk_layers]} {
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[regexp {^vclk_level[0-9]+_[0-9]+_out$} [$net getName]]} {
      lappend trunk_nets [$net getName]
    }
  }
  keep_net_layers $trunk_nets $vclk_trunk_layers
  puts "route: [llength $trunk_nets] vclk trunk nets kept on $vclk_trunk_layers"
}
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1

# Connect supply pins
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}

if {$step eq "global"} {
  # Leave room on the lower layers
  # met1 carries the rails and most pin access, met2 the pin escapes, so global routing
  # takes less of their tracks and the detailed router finds them free.
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Route globally
  global_route -congestion_report_file $out_dir/congestion.rpt -verbose

  # Repair antennas on the global routes
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
  detailed_placement

  # Repair slew behind the antenna repeaters
  # A repeater that splits a long net can leave its far part without a driver strong enough.
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design

  # Size the leaves for the 3G duty cycle again on the global routes
  # The tree stage sized them on estimated wires, which put a leaf's phase up to 20 ps off the
  # extracted layout's.
  if {[info exists vclk_phase_cells]} {
    source [file join [file dirname [info script]] clock_leaves.tcl]
    estimate_parasitics -global_routing
    size_leaves_for_phase [phase_leaves $block] route
  }
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  global_connect

  # Report timing on the global routes
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -min_pulse_width

  # Save the global routes
  write_db $out_dir/8_global.odb

  # Write the estimates of each corner
  # A layout whose settings give estimate_rules writes each corner's wires, estimated on the
  # global routes with that corner's extraction rules, so that the clock checks can judge the
  # tree before detailed routing.
  if {[info exists estimate_rules]} {
    write_def $out_dir/8_global.def
    foreach {corner rules} [list $slow_corner $slow_rc_rules $fast_corner $fast_rc_rules \
                              $typical_corner $typical_rc_rules] {
      estimate_like_extraction $rules
      estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
      file rename -force $out_dir/estimate_$slow_corner.spef $out_dir/8_global_$corner.spef
      file delete $out_dir/estimate_$fast_corner.spef
    }
  }
} else {
  # Route in detail
  detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

  # Fill the rows
  filler_placement $filler_cells
  global_connect

  # Check the wiring
  set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
  puts "route: $antenna_count antenna violations"
  check_placement

  # Save the routed layout
  # The netlist leaves out taps and fill, which have no logic.
  set final_dir $::env(FINAL_DIR)
  file mkdir $final_dir
  write_db $out_dir/9_routed.odb
  write_def $final_dir/$design.def
  set physical_cells [list $tap_master]
  foreach filler $filler_cells {
    lappend physical_cells $filler
  }
  write_verilog -remove_cells $physical_cells $final_dir/$design.v
}
