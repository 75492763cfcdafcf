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
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Write the timing model
write_timing_model -library_name ${design}_${mode}_$view_corner -cell_name $design \
  $out_dir/${design}_${mode}_$view_corner.lib

# Write the constraints as read and the abstract once, at the slow corner
# The constraints are read again in full for this, driving cells included.
if {$view_corner eq $slow_corner} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out_dir/${design}_$mode.sdc
  if {$mode eq "func_3g"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  }
}
