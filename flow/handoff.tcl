# Hand-off views of one corner and mode

set view_corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)
set mode [file rootname [file tail $::env(FLOW_SDC)]]

read_db $::env(FLOW_INPUT)
read_spef $::env(FLOW_SPEF_DIR)/${design}_$view_corner.spef

# Read the constraints without driving cells
# A driving cell on the clock ports would count into every arc of the model, and the chip
# gives its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# Note the clock mux legs that the mode stops a clock at
# The model writer follows a clock through such a leg, so in HD the forwarded clocks took
# the early delay of the closed ref_clk leg. Each stopped leg is disabled for the model.
set stopped_legs {}
rename set_sense sdc_set_sense
proc set_sense {args} {
  if {"-stop_propagation" in $args} {
    lappend ::stopped_legs [lindex $args end]
  }
  sdc_set_sense {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_sense {}
rename sdc_set_sense set_sense

# Write the timing model
foreach leg $stopped_legs {
  set_disable_timing [get_cells -of_objects $leg]
}
write_timing_model -library_name ${design}_${mode}_$view_corner -cell_name $design \
  $out_dir/${design}_${mode}_$view_corner.lib
foreach leg $stopped_legs {
  unset_disable_timing [get_cells -of_objects $leg]
}

# Measure the clocks that leave on output ports
# Where such a clock passes a register (the HD divider), the model writer gives its port no
# arc, so the nominal delay and slew from its source, as the timer sees them here, go to a
# side file for the script that completes the model.
unset_timing_derate
set forwarded [open $out_dir/${design}_${mode}_$view_corner.forwarded w]
foreach clock [all_clocks] {
  set port [get_ports -quiet [get_full_name [get_property $clock sources]]]
  if {[llength $port] == 0 || [get_property $port direction] ne "output"} {
    continue
  }
  set clock_name [get_full_name $clock]
  sta::redirect_string_begin
  report_arrival -digits 6 $port
  set arrivals [sta::redirect_string_end]
  set half_period [expr {[get_property $clock period] / 2.0}]
  if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $arrivals -> rise_early rise_late]
      || ![regexp "\\($clock_name v\\) r \\S+ f (\\S+):(\\S+)" $arrivals -> fall_early fall_late]} {
    error "handoff: no arrival of $clock_name at its port"
  }
  puts $forwarded [format "%s %.6f %.6f %.6f %.6f %.6f %.6f" [get_full_name $port] \
    $rise_early $rise_late [expr {$fall_early - $half_period}] [expr {$fall_late - $half_period}] \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}
close $forwarded

# Write the abstract once
if {$view_corner eq $slow_corner && $mode eq "func_3g"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
