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
# Note the source of each generated clock
# The forwarded clocks are measured from the clock port that they lead back to.
set clock_sources [dict create]
rename create_generated_clock sdc_create_generated_clock
proc create_generated_clock {args} {
  set name_index [lsearch -exact $args -name]
  set source_index [lsearch -exact $args -source]
  if {$name_index >= 0 && $source_index >= 0} {
    dict set ::clock_sources [lindex $args $name_index+1] [get_full_name [lindex $args $source_index+1]]
  }
  sdc_create_generated_clock {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_sense {}
rename sdc_set_sense set_sense
rename create_generated_clock {}
rename sdc_create_generated_clock create_generated_clock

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
# arc, so the nominal delays and slews from its clock port, as the timer sees them here, go to
# a side file for the script that completes the model. They are taken over slews at the clock
# port and loads on the output, as the writer's own arcs are, because the divider's delay grows
# with the slew of its clock edge and this session has no driving cell to give one.
unset_timing_derate
set port_slews {0 0.01 0.028173 0.07937 0.223607 0.629961 1.5}
set port_loads {0 0.01 0.03 0.1 0.3}
set forwarded [open $out_dir/${design}_${mode}_$view_corner.forwarded w]
foreach clock [all_clocks] {
  set port [get_ports -quiet [get_full_name [get_property $clock sources]]]
  if {[llength $port] == 0 || [get_property $port direction] ne "output"} {
    continue
  }
  set clock_name [get_full_name $clock]
  set half_period [expr {[get_property $clock period] / 2.0}]

  # Follow the generated clocks back to a clock port
  set source_name $clock_name
  set source ""
  while {[dict exists $clock_sources $source_name]} {
    set source [dict get $clock_sources $source_name]
    set source_name ""
    foreach other [all_clocks] {
      if {[get_full_name [get_property $other sources]] eq $source} {
        set source_name [get_full_name $other]
      }
    }
  }
  set source_port [get_ports -quiet $source]
  if {[llength $source_port] == 0 || [get_property $source_port direction] ne "input"} {
    error "handoff: $clock_name leads back to $source, not to a clock port"
  }

  # Time the port at each slew and load
  foreach slew $port_slews {
    set_input_transition $slew $source_port
    foreach load $port_loads {
      set_load $load $port
      sta::redirect_string_begin
      report_arrival -digits 6 $port
      set arrivals [sta::redirect_string_end]
      if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $arrivals -> rise_early rise_late]
          || ![regexp "\\($clock_name v\\) r \\S+ f (\\S+):(\\S+)" $arrivals -> fall_early fall_late]} {
        error "handoff: no arrival of $clock_name at its port"
      }
      puts $forwarded [format "%s %s %g %g %.6f %.6f %.6f %.6f %.6f %.6f" [get_full_name $port] \
        [get_full_name $source_port] $slew $load $rise_early $rise_late \
        [expr {$fall_early - $half_period}] [expr {$fall_late - $half_period}] \
        [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
  }
  puts "handoff: $clock_name measured from [get_full_name $source_port] at [llength $port_slews] slews and [llength $port_loads] loads"
}
close $forwarded

# Write the abstract once
if {$view_corner eq $slow_corner && $mode eq "func_3g"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
